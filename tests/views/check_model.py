#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


# WRAPPER NETLIST
def wrapper(args):
    text = open(args.netlist).read()
    module = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    header = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", module.group(2), re.M):
        ports[name] = (direction, bits.strip())
    if sorted(header) != sorted(ports):
        raise CheckError(f"the header of {args.top} and its port declarations differ")
    lines = [f"// Wrapper for the timing model check: {args.top} as one cell.",
             f"module {args.top}_wrapper ({', '.join(header)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for name, (direction, bits) in ports.items()]
    lines.append(f"  {args.top} u_block ({', '.join(f'.{name}({name})' for name in header)});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {args.out}, {len(ports)} ports")


# SDC AT THE WRAPPER
def read_session(path):
    data = {"ports": {}, "clocks": [], "references": {}, "insertion": {}, "slews": {}}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("session "):
        raise CheckError(f"{path} is not a timing session's output")
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "port" and len(fields) == 5 and fields[4] == "none":
            data["ports"][(fields[1], fields[3])] = None
        elif fields[0] == "port" and len(fields) == 7:
            data["ports"][(fields[1], fields[3])] = tuple(float(v) for v in fields[4:7])
            data.setdefault("direction", {})[fields[1]] = fields[2]
        elif fields[0] == "clock" and len(fields) == 2:
            data["clocks"].append(fields[1])
        elif fields[0] == "reference" and len(fields) == 5:
            data["references"][fields[2]] = (fields[1], float(fields[3]), float(fields[4]))
        elif fields[0] == "insertion" and len(fields) == 5:
            data["insertion"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
        elif fields[0] == "clock_pin_slew" and len(fields) == 3:
            data["slews"][fields[1]] = float(fields[2])
        else:
            raise CheckError(f"{path}: unread line: {line}")
    if not data["ports"]:
        raise CheckError(f"{path}: no port timed")
    return data


# A -reference_pin names a register inside the block, which the model does not
# have, so it becomes that pin's clock arrival from the flat session: late for
# an input's -max and an output's -min, early for the others.
def resolve(args):
    flat = read_session(args.flat)
    out, count = [], 0
    for line in open(args.sdc).read().splitlines():
        if "-reference_pin" in line:
            found = re.match(r"^(set_input_delay|set_output_delay) ([-\d.e]+) (.*?)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$", line)
            if not found:
                raise CheckError(f"unread reference pin in: {line}")
            command, value, before, pin, after = found.groups()
            if pin not in flat["references"]:
                raise CheckError(f"the flat session measured no arrival at {pin}")
            _, early, late = flat["references"][pin]
            side = re.findall(r"-(max|min)\b", before + after)
            if len(side) != 1:
                raise CheckError(f"neither or both of -max and -min in: {line}")
            if command == "set_input_delay":
                value = float(value) + (late if side[0] == "max" else early)
            else:
                value = float(value) - (early if side[0] == "max" else late)
            line = f"{command} {value:.6f} {before}{after}"
            count += 1
        out.append(line)
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"resolve: {args.out}, {count} delays given their reference pin's arrival")


# LIBERTY
def liberty_clock_tree(path):
    """{clock pin: {'min'|'max': (index, rise values)}} from the model's clock tree path arcs."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]+)"\)', body)
        templates[name] = [float(v) for v in index.group(1).split(",")] if index else None
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for kind in ("min", "max"):
            arc = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", body)
            if arc:
                found.setdefault(pin, {})[kind] = (templates.get(arc.group(1)), [float(v) for v in arc.group(2).split(",")])
    return found


def interpolate(index, values, x):
    if index is None or len(values) == 1:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x <= x1 or (x1, y1) == (index[-1], values[-1]):
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


# COMPARISON
def exempt_ports(sdc_path):
    """Ports that only a set_max_delay -ignore_clock_latency -from them bounds."""
    text = open(sdc_path).read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            source = re.search(r"-from (.*?)(?: -to |\s[\d.]+\s*$)", line)
            if source:
                ports |= set(re.findall(r"get_ports \{([^}]+)\}", source.group(1)))
    return ports


def differences(flat, model, ports):
    rows = []
    for key in sorted(flat["ports"]):
        port, side = key
        if port not in ports:
            continue
        if key not in model["ports"]:
            raise CheckError(f"the model session has no port {port}")
        a, b = flat["ports"][key], model["ports"][key]
        if a is None or b is None:
            rows.append((port, side, a, b, None if (a is None and b is None) else float("inf")))
            continue
        # The credit adds to the required time of setup and is written negative for hold.
        credit = a[1] if side == "max" else -a[1]
        rows.append((port, side, a, b, b[0] - (a[0] - credit)))
    return rows


# The flat path's common-path credit is taken out before judging, since a
# model's clock arrives at one pin and cannot give back the tree that the
# reference register shares with the launching one.
def compare(args):
    ideal_flat, ideal_model = (read_session(path) for path in args.ideal)
    driven_flat, driven_model = (read_session(path) for path in args.drivers)
    exempt = exempt_ports(args.sdc)
    ports = {port for port, _ in ideal_flat["ports"]}
    if ports != {port for port, _ in ideal_model["ports"]}:
        raise CheckError("the flat and model sessions time different ports")
    judged = ports - exempt
    failures, lines = [], [f"timing model check, corner {args.corner}: {args.lib}",
                           f"tolerance {args.tolerance * 1000:.0f} ps on model slack against flat slack less the flat path's common-path credit",
                           ""]

    rows = differences(ideal_flat, ideal_model, judged)
    compared = [row for row in rows if row[4] is not None]
    if not compared:
        raise CheckError("no port has a slack to compare")
    for side in ("max", "min"):
        these = [row for row in compared if row[1] == side and row[4] != float("inf")]
        worst = max(these, key=lambda row: abs(row[4]))
        credit = max(these, key=lambda row: abs(row[2][1]))
        lines.append(f"{'setup' if side == 'max' else 'hold'}: {len(these)} ports, worst difference {worst[4] * 1000:+.1f} ps at "
                     f"{worst[0]} (flat {worst[2][0]:.3f} ns, credit {abs(worst[2][1]) * 1000:.1f} ps, model {worst[3][0]:.3f} ns); "
                     f"largest credit {abs(credit[2][1]) * 1000:.1f} ps at {credit[0]}")
    for port, side, a, b, diff in compared:
        if diff == float("inf"):
            failures.append(f"{port} {side}: flat {'none' if a is None else f'{a[0]:.3f}'}, model {'none' if b is None else f'{b[0]:.3f}'}")
        elif abs(diff) > args.tolerance:
            failures.append(f"{port} {side}: model slack {b[0]:.3f} ns, flat {a[0]:.3f} ns less credit {abs(a[1]):.3f} ns, "
                            f"difference {diff * 1000:+.1f} ps")
    unconstrained = sorted({row[0] for row in rows if row[4] is None})
    lines.append(f"judged ports: {len(judged)}; untimed in both: {len(unconstrained)} {' '.join(unconstrained[:8])}")

    lines.append("")
    lines.append("reported, not judged:")
    driven = [row for row in differences(driven_flat, driven_model, judged) if row[4] not in (None, float("inf"))]
    for side in ("max", "min"):
        these = sorted((row for row in driven if row[1] == side), key=lambda row: -abs(row[4]))
        raw = max(these, key=lambda row: abs(row[3][0] - row[2][0]))
        lines.append(f"  with the input drivers, {'setup' if side == 'max' else 'hold'}: worst difference after the credit "
                     f"{these[0][4] * 1000:+.1f} ps at {these[0][0]}; worst raw difference (model - flat) "
                     f"{(raw[3][0] - raw[2][0]) * 1000:+.1f} ps at {raw[0]}")
    for port in sorted(exempt & ports):
        for side in ("max", "min"):
            a, b = ideal_flat["ports"].get((port, side)), ideal_model["ports"].get((port, side))
            lines.append(f"  {port} {side} (bounded by -ignore_clock_latency): flat "
                         f"{'none' if a is None else f'{a[0]:.3f}'} ns, model {'none' if b is None else f'{b[0]:.3f}'} ns")

    # Clock insertion carried by the model, at the transition the wrapper gives its clock pins.
    tree = liberty_clock_tree(args.lib)
    if not tree:
        failures.append(f"{args.lib} has no clock tree path arcs")
    for clock, (sinks, early, late) in sorted(driven_flat["insertion"].items()):
        # The clocks enter at ports of their own names.
        if clock in tree and clock in driven_model["slews"] and "min" in tree[clock] and "max" in tree[clock]:
            slew = driven_model["slews"][clock]
            low, high = interpolate(*tree[clock]["min"], slew), interpolate(*tree[clock]["max"], slew)
            lines.append(f"  clock {clock}: model clock tree path {low:.3f} (min) to {high:.3f} ns (max) at the {slew * 1000:.0f} ps "
                         f"transition of its pin; flat register arrivals {early:.3f} (earliest, early) to {late:.3f} ns "
                         f"(latest, late) over {sinks} pins")
        else:
            failures.append(f"clock {clock}: no clock tree path arcs at a pin {clock} of the model, or no transition there")
    for port in args.record_ports:
        for side in ("max", "min"):
            a, b = driven_flat["ports"].get((port, side)), driven_model["ports"].get((port, side))
            if a is None or b is None:
                failures.append(f"no {side} path to {port} to read the clock to output from")
                continue
            lines.append(f"  {port} {side}: clock to output {b[2]:.3f} ns through the model, {a[2]:.3f} ns flat")

    lines += [f"FAIL: {line}" for line in failures[:30]]
    if len(failures) > 30:
        lines.append(f"FAIL: {len(failures) - 30} more")
    lines.append(f"timing model check {args.corner}: {'FAIL' if failures else 'PASS'}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("wrapper")
    one.add_argument("--netlist", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--out", required=True)
    two = sub.add_parser("resolve")
    two.add_argument("--sdc", required=True)
    two.add_argument("--flat", required=True)
    two.add_argument("--out", required=True)
    three = sub.add_parser("compare")
    three.add_argument("--corner", required=True)
    three.add_argument("--lib", required=True)
    three.add_argument("--sdc", required=True, help="the model's SDC, for the exceptions")
    three.add_argument("--ideal", nargs=2, required=True, metavar=("FLAT", "MODEL"))
    three.add_argument("--drivers", nargs=2, required=True, metavar=("FLAT", "MODEL"))
    three.add_argument("--tolerance", type=float, required=True, help="ns")
    three.add_argument("--record-ports", nargs="+", default=["rec_tvalid"])
    three.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            wrapper(args)
        elif args.command == "resolve":
            resolve(args)
        else:
            failures, lines = compare(args)
            with open(args.report, "w") as out:
                out.write("\n".join(lines) + "\n")
            print("\n".join(lines))
            sys.exit(1 if failures else 0)
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"timing model check: FAIL: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
