#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

HOLD_CELL = re.compile(r"^hold\d")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SRAM_PINS = [
    ("SRAM address", re.compile(r"^A_ADDR")),
    ("SRAM data", re.compile(r"^A_DIN")),
    ("SRAM bit mask", re.compile(r"^A_BM")),
    ("SRAM enables", re.compile(r"^A_(MEN|WEN|REN)$")),
]
ORDER = ["SRAM address", "SRAM data", "SRAM bit mask", "SRAM enables", "SRAM other", "scan shift paths",
         "register to register", "clock gate enables", "register resets", "output ports", "other"]


def endpoint_class(design, owner, pin):
    if owner == "PIN":
        return "output ports"
    master = design.components[owner]["master"]
    if master.startswith("RM_"):
        return next((label for label, pattern in SRAM_PINS if pattern.match(pin)), "SRAM other")
    if re.match(r"^sg13g2_s?df", master):
        return {"SCD": "scan shift paths", "D": "register to register", "RESET_B": "register resets"}.get(pin, "other")
    if "gcp" in master and pin == "GATE":
        return "clock gate enables"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = defread.read(args.def_file)
    if not design.components:
        sys.exit(f"no components in {args.def_file}")
    output_net = {}
    loads = defaultdict(list)
    for net, members in design.nets.items():
        for owner, pin in members:
            if owner == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((owner, pin))
            elif pin in OUTPUTS:
                output_net[owner] = net
            else:
                loads[net].append((owner, pin))

    # Each hold cell counts once, for the endpoints that its output reaches
    # through further hold cells and buffers. A cell that reaches ends of
    # several classes counts for the first class of the table's order.
    counts = Counter()
    unresolved = []
    for name in design.components:
        if not HOLD_CELL.match(name):
            continue
        classes = set()
        stack = [name]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for owner, pin in loads.get(output_net.get(inst), []):
                if owner != "PIN" and BUFFER.match(design.components[owner]["master"]) and owner in output_net:
                    stack.append(owner)
                else:
                    classes.add(endpoint_class(design, owner, pin))
        if not classes:
            unresolved.append(name)
            continue
        counts[min(classes, key=ORDER.index)] += 1

    with open(args.report, "w") as report:
        report.write(f"hold cells of {args.def_file} by the class of endpoint they serve\n\n")
        for kind in ORDER:
            report.write(f"{kind:<24} {counts[kind]:>6,}\n")
        report.write(f"{'total':<24} {sum(counts.values()):>6,}\n")
        if unresolved:
            report.write(f"\n{len(unresolved)} hold cells reach no endpoint: {' '.join(sorted(unresolved)[:10])}\n")
    if unresolved:
        sys.exit(f"{len(unresolved)} hold cells reach no endpoint, see {args.report}")


if __name__ == "__main__":
    main()
