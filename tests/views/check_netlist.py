#!/usr/bin/env python3
import argparse
import re
from collections import Counter

from layout import finish

FILL = re.compile(r"^sg13g2_fill_\d+$")


class CheckError(Exception):
    pass


def plain(name):
    """A name without Verilog, DEF or SPEF escapes."""
    return name.replace("\\", "").strip()


# VERILOG
def read_verilog(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    ports, nets, instances, pins = {}, set(), {}, Counter()
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement, re.S)
        if declared:
            kind, high, low, name = declared.groups()
            name = plain(name)
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            nets.update(bits)
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
                    pins[bit] += 1
            continue
        if statement.startswith("assign "):
            raise CheckError(f"{path}: an assign statement, which this reader does not take: {statement[:80]}")
        found = re.match(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise CheckError(f"{path}: unread statement: {statement[:100]}")
        cell, name, body = found.groups()
        instances[plain(name)] = cell
        for connection in re.findall(r"\.\s*\w+\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            members = connection.strip("{} \n").split(",") if connection.startswith("{") else [connection]
            for member in members:
                if member.strip():
                    pins[plain(member)] += 1
    return ports, nets, instances, pins


# DEF
def read_def(path):
    text = open(path).read()
    section = lambda name: re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S).group(1)
    instances = {}
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M):
        if not FILL.match(cell):
            instances[plain(name)] = cell
    ports = {}
    for name, direction, use in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(?:\s+\+\s+SPECIAL)?\s+\+\s+DIRECTION\s+(\w+)(?:\s+\+\s+USE\s+(\w+))?",
                                           section("PINS"), re.M):
        if use not in ("POWER", "GROUND"):
            ports[plain(name)] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
    nets = {plain(name) for name in re.findall(r"^\s*-\s+(\S+)", section("NETS"), re.M)}
    return ports, nets, instances


# SPEF
def spef_nets(path):
    names, nets = {}, set()
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                found = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if found:
                    names[found.group(1)] = found.group(2)
                    continue
                if line.strip() and not line.startswith("*"):
                    raise CheckError(f"{path}: unread name map line: {line.strip()[:80]}")
                if line.startswith("*") and not re.match(r"^\*\d", line):
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise CheckError(f"{path}: unread line: {line.strip()}")
                name = fields[1]
                if name.startswith("*"):
                    if name[1:] not in names:
                        raise CheckError(f"{path}: D_NET {name} is not in the name map")
                    name = names[name[1:]]
                nets.add(plain(name))
    if not nets:
        raise CheckError(f"{path}: no D_NET")
    return nets


def compare(kind, have, want, failures, lines, limit=5):
    missing, extra = sorted(set(want) - set(have)), sorted(set(have) - set(want))
    lines.append(f"{kind}: {len(have)} in the hand-off netlist, {len(want)} in the reference; "
                 f"{len(missing)} missing, {len(extra)} extra")
    failures += [f"{kind}: {name} is in the reference and not in the hand-off netlist" for name in missing[:limit]]
    failures += [f"{kind}: {name} is in the hand-off netlist and not in the reference" for name in extra[:limit]]
    if len(missing) + len(extra) > 2 * limit:
        failures.append(f"{kind}: {len(missing) + len(extra)} differences in all")


def check(args, lines):
    failures = []
    ports, nets, instances, pins = read_verilog(args.netlist, args.top)
    if args.reference:
        lines.append(f"reference: the netlist that sign-off compared, {args.reference}")
        ref_ports, ref_nets, ref_instances, _ = read_verilog(args.reference, args.top)
    else:
        lines.append(f"reference: the routed DEF {args.def_file} (no sign-off netlist found), fill cells left out")
        ref_ports, ref_nets, ref_instances = read_def(args.def_file)
    compare("ports", ports, ref_ports, failures, lines)
    for name in sorted(set(ports) & set(ref_ports)):
        if ports[name] != ref_ports[name]:
            failures.append(f"port {name}: {ports[name]} in the hand-off netlist, {ref_ports[name]} in the reference")
    compare("instances", instances, ref_instances, failures, lines)
    cells = [name for name in sorted(set(instances) & set(ref_instances)) if instances[name] != ref_instances[name]]
    failures += [f"instance {name}: {instances[name]} in the hand-off netlist, {ref_instances[name]} in the reference" for name in cells[:5]]
    compare("nets", nets, ref_nets, failures, lines)

    joined = {net for net in nets if pins[net] >= 2}
    single = sorted(net for net in nets if pins[net] < 2)
    lines.append(f"nets joining two or more pins: {len(joined)}; with one pin or none: {len(single)} ({' '.join(single[:4])}{' ...' if len(single) > 4 else ''})")
    for path in args.spef:
        named = spef_nets(path)
        missing = sorted(joined - named)
        lines.append(f"{path}: {len(named)} nets, {len(missing)} of the netlist's joined nets missing")
        failures += [f"{path}: no parasitics for net {net}" for net in missing[:5]]
        if len(missing) > 5:
            failures.append(f"{path}: {len(missing) - 5} more nets missing")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = [f"netlist and parasitics check: {args.netlist}"]
    try:
        failures = check(args, lines)
    except (CheckError, OSError, ValueError, KeyError, AttributeError) as error:
        failures = [f"cannot run: {type(error).__name__}: {error}"]
    finish("netlist and parasitics check", lines, failures, args.report)


if __name__ == "__main__":
    main()
