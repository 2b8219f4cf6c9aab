#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

# Instance name prefixes that the layout steps give their cells.
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clone|delaybuf)")),
    ("hold repair", re.compile(r"^hold\d")),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|gate_clone|sizeup)")),
    ("electrical repair", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire|pin_register_buffer)\d")),
    ("port buffers", re.compile(r"^(input|output)\d|^scan_out_(buffer|gate)")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
]
LEFT_OUT = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")


def scan_enable_tree(design):
    """Buffers reached from the scan_en port through buffers alone."""
    loads = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            loads.setdefault(net, []).append((owner, pin))
    outputs = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            if owner != "PIN" and pin in ("X", "Y"):
                outputs[owner] = net
    found = set()
    nets = [design.pins["scan_en"]["net"].replace("\\", "")] if "scan_en" in design.pins else []
    while nets:
        net = nets.pop()
        for owner, pin in loads.get(net, []):
            if owner == "PIN" or owner in found:
                continue
            master = design.components.get(owner, {}).get("master", "")
            if BUFFER.match(master) and owner in outputs:
                found.add(owner)
                nets.append(outputs[owner])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = defread.read(args.def_file)
    if not design.components:
        sys.exit(f"no components in {args.def_file}")
    scan_tree = scan_enable_tree(design)
    counts = Counter()
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith("RM_IHPSG13_") or LEFT_OUT.match(name) or master.startswith("sg13g2_fill") \
                or master.startswith("sg13g2_decap"):
            continue
        if name in scan_tree:
            kind = "scan enable tree"
        elif master.startswith("sg13g2_tie"):
            kind = "tie cells"
        else:
            kind = next((label for label, pattern in ADDED if pattern.match(name)), "synthesized logic")
        counts[kind] += 1

    order = ["synthesized logic", "tie cells", "scan enable tree", "port buffers", "electrical repair",
             "timing repair", "clock tree", "hold repair", "antenna diodes"]
    with open(args.report, "w") as report:
        report.write(f"standard cells of {args.def_file}, fill and SRAMs left out\n\n")
        for kind in order:
            report.write(f"{kind:<20} {counts[kind]:>7,}\n")
        report.write(f"{'total':<20} {sum(counts.values()):>7,}\n")


if __name__ == "__main__":
    main()
