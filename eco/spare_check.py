#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import defread  # noqa: E402
from lef import read_all  # noqa: E402

TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
LEAF = re.compile(r"^clknet_leaf_")


def main():
    parser = argparse.ArgumentParser(description="Spare map against a layout, and the distance from each cell to a full island")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="file for the spares that are no longer free")
    parser.add_argument("--by-island", action="store_true",
                        help="list the spares used and still free in each island that a change used")
    parser.add_argument("--left", help="file for the spare map of the spares and ties still free")
    parser.add_argument("--fail-beyond", action="store_true",
                        help="fail when any cell lies beyond the bound (a layout whose islands were designed in)")
    args = parser.parse_args()

    design = defread.read(args.def_path)
    library = read_all(args.lef)
    errors = []
    spares = {}
    for line in open(args.map):
        if line.startswith("#") or not line.strip():
            continue
        name, master, island, x, y, orient = line.split()
        spares[name] = (master, int(island), float(x), float(y), orient)
        component = design.components.get(name)
        if component is None:
            errors.append(f"{name} is in the map but not in the layout")
        elif component["master"] != master or abs(component["x"] - float(x)) > 0.005 or abs(component["y"] - float(y)) > 0.005:
            errors.append(f"{name} is a {component['master']} at ({component['x']:.2f}, {component['y']:.2f}), "
                          f"the map gives a {master} at ({float(x):.2f}, {float(y):.2f})")

    # FREE SPARES
    # A spare is free when each of its inputs is on a tie, a flop's clock on a
    # clock leaf net instead, and no output drives a load.
    pins_of = defaultdict(dict)
    for net, pins in design.nets.items():
        for owner, pin in pins:
            pins_of[owner][pin] = net
    driver_of = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            if owner != "PIN" and owner in design.components:
                macro = library.macros.get(design.components[owner]["master"])
                if macro and macro.pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                    driver_of[net] = owner
    free = {}
    for name, (master, island, x, y, orient) in spares.items():
        if TIE.match(master) or name not in design.components:
            continue
        macro = library.macros[master]
        tied = all(TIE.match(design.components.get(driver_of.get(pins_of[name].get(pin)), {}).get("master", ""))
                   or (pin == "CLK" and LEAF.match(pins_of[name].get(pin) or ""))
                   for pin in macro.signal_pins() if macro.pins[pin][0] == "INPUT")
        open_outputs = all(pin not in pins_of[name] or len(design.nets[pins_of[name][pin]]) == 1
                           for pin in macro.signal_pins() if macro.pins[pin][0] == "OUTPUT")
        if tied and open_outputs:
            free[name] = (island, x + macro.width / 2, y + macro.height / 2)

    # DISTANCE TO A FULL ISLAND
    kinds = sorted({name.split("_", 2)[2] for name in spares if not TIE.match(spares[name][0])})
    members = defaultdict(dict)
    for name, (island, x, y) in free.items():
        members[island][name.split("_", 2)[2]] = (x, y)
    full = [island for island, types in members.items() if set(types) == set(kinds)]
    cells = numpy.array([(component["x"] + library.macros[component["master"]].width / 2,
                          component["y"] + library.macros[component["master"]].height / 2)
                         for name, component in design.components.items()
                         if name not in spares and component["x"] is not None and component["master"] in library.macros
                         and library.macros[component["master"]].cell_class.startswith("CORE")
                         and "SPACER" not in library.macros[component["master"]].cell_class])
    nearest = numpy.full(len(cells), numpy.inf)
    for island in full:
        positions = numpy.array(list(members[island].values()))
        nearest = numpy.minimum(nearest, numpy.abs(cells[:, None, :] - positions[None, :, :]).sum(axis=2).max(axis=1))
    worst = int(nearest.argmax()) if len(cells) else 0
    beyond = int((nearest > args.bound).sum())
    if not full:
        errors.append("no island holds every type free")
    if args.fail_beyond and beyond:
        errors.append(f"{beyond} cells lie beyond {args.bound:g} um of a full island")

    by_master = defaultdict(int)
    for master, *_ in spares.values():
        by_master[master] += 1
    lines = [f"spares in the map: {len(spares)}, free: {len(free)}, islands with every type free: {len(full)} of "
             f"{len({island for _, island, _, _, _ in spares.values()})}",
             f"largest distance from a cell to a full island: {nearest[worst]:.1f} um at "
             f"({cells[worst][0]:.1f}, {cells[worst][1]:.1f}); {beyond} of {len(cells)} cells beyond {args.bound:g} um"]
    lines += [f"  {master:24} {count:5}" for master, count in sorted(by_master.items())]
    if args.by_island:
        used = defaultdict(list)
        for name, (master, island, *_) in spares.items():
            if name not in free and not TIE.match(master):
                used[island].append(name.split("_", 2)[2])
        lines.append(f"islands used: {len(used)}")
        for island in sorted(used):
            left = sorted(kind for name, (master, other, *_) in spares.items() if other == island and name in free
                          for kind in [name.split("_", 2)[2]])
            lines.append(f"  island {island:3}  used {', '.join(sorted(used[island])):40} free {', '.join(left) or 'none'}")
    lines += [f"error: {error}" for error in errors]
    if args.left:
        with open(args.left, "w") as handle:
            handle.write("# Generated by eco/spare_check.py: the spare map's cells still free in the layout, and its ties.\n")
            handle.write("# name, master, island, x and y of the lower left corner (um), orientation\n")
            for name, (master, island, x, y, orient) in spares.items():
                if name in free or TIE.match(master):
                    handle.write(f"{name} {master} {island} {x:.3f} {y:.3f} {orient}\n")
    if args.used:
        with open(args.used, "w") as handle:
            handle.write("".join(f"{name} {spares[name][0]}\n" for name in sorted(spares)
                                 if name not in free and not TIE.match(spares[name][0])))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
