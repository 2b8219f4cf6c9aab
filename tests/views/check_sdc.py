#!/usr/bin/env python3
import argparse
import re

from layout import finish

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_max_fanout", "set_max_transition", "set_max_capacitance", "set_driving_cell",
    "set_load", "set_input_transition", "set_disable_timing", "set_dont_touch",
}


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def check_mode(mode, handoff, source, failures, lines):
    counts = {}
    clocks, cases, derates = {}, {}, []
    for number, line in statements(handoff):
        command = line.split()[0]
        counts[command] = counts.get(command, 0) + 1
        if command not in COMMANDS:
            failures.append(f"{handoff}:{number}: {command} is not a plain SDC command")
        # Outside braces no variable, and no bracket but the object queries.
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare or "::env" in line:
            failures.append(f"{handoff}:{number}: a variable: {line[:100]}")
        for call in re.findall(r"\[(\w+)", bare):
            if call not in ("get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "list", "current_design", "get_lib_cells"):
                failures.append(f"{handoff}:{number}: [{call} ...] is not an object query")
        if command == "create_clock":
            found = re.search(r"-name (\S+) -period ([\d.]+)", line)
            clocks[found.group(1)] = float(found.group(2))
        elif command == "set_case_analysis":
            value, port = re.search(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", line).groups()
            cases[port] = value
        elif command == "set_timing_derate":
            derates.append(" ".join(line.split()[1:]))
    # The source: its periods and case values, read from its literal lines.
    text = open(source).read()
    variables = dict(re.findall(r"^set (\w+) ([\d.]+)\s*$", text, re.M))
    for port, value in [(port, value) for value, port in re.findall(r"set_case_analysis (\S+) \[get_ports (\S+)\]", text)]:
        if cases.get(port) != value:
            failures.append(f"{mode}: {port} is held at {cases.get(port)} in the hand-off and at {value} in {source}")
    for name in ("core_clk", "ring_clk"):
        period = variables.get(name.split("_")[0] + "_period")
        if period is not None and abs(clocks.get(name, -1) - float(period)) > 1e-6:
            failures.append(f"{mode}: {name} period {clocks.get(name)} in the hand-off, {period} in {source}")
    if not clocks:
        failures.append(f"{mode}: no clock")
    lines.append(f"{mode}: {sum(counts.values())} commands ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}); "
                 f"clocks {', '.join(f'{k} {v:g} ns' for k, v in sorted(clocks.items()))}; held {cases}; derates {derates}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "HANDOFF", "SOURCE"))
    parser.add_argument("--report")
    args = parser.parse_args()
    failures, lines = [], ["hand-off constraints check"]
    try:
        for mode, handoff, source in args.mode:
            check_mode(mode, handoff, source, failures, lines)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
    finish("hand-off constraints check", lines, failures, args.report, shown=20)


if __name__ == "__main__":
    main()
