#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from layout import Abstract, Cover, Routed, ViewError, finish  # noqa: E402
from rules_check import RESERVED_LAYER, RESERVED_PERIOD, read_technology  # noqa: E402

CHIP_LAYER = "TopMetal2"


def edge_of(box, die):
    edges = [name for name, hit in (("south", box[1] == die[1]), ("north", box[3] == die[3]),
                                    ("west", box[0] == die[0]), ("east", box[2] == die[2])) if hit]
    return edges[0] if len(edges) == 1 else None


def check(args, lines):
    failures = []
    routed = Routed(args.def_file, tech_path=args.tech)
    units, die = routed.units, routed.die
    lef = Abstract(args.lef, units)
    shift = lambda box: (box[0] - die[0] + lef.origin[0], box[1] - die[1] + lef.origin[1],
                         box[2] - die[0] + lef.origin[0], box[3] - die[1] + lef.origin[1])

    # SIZE
    size = (die[2] - die[0], die[3] - die[1])
    lines.append(f"macro {lef.name}: size {lef.size[0] / units} x {lef.size[1] / units} um, die {size[0] / units} x {size[1] / units} um")
    if lef.name != args.top:
        failures.append(f"the macro is {lef.name}, not {args.top}")
    if lef.size != size:
        failures.append(f"LEF size {lef.size} differs from the die {size} (dbu)")

    # PINS
    only_def = sorted(set(routed.pins) - set(lef.pins))
    only_lef = sorted(set(lef.pins) - set(routed.pins))
    for name in only_def[:10]:
        failures.append(f"pin {name} is in the DEF and not in the LEF")
    for name in only_lef[:10]:
        failures.append(f"pin {name} is in the LEF and not in the DEF")
    edges = Counter()
    extra_shapes = {}
    for name in sorted(set(routed.pins) & set(lef.pins)):
        want, have = routed.pins[name], lef.pins[name]
        if want["direction"] != have["direction"]:
            failures.append(f"pin {name}: direction {have['direction']} in the LEF, {want['direction']} in the DEF")
        if want["use"] != have["use"] and not (want["use"] == "SIGNAL" and have["use"] == "CLOCK"):
            failures.append(f"pin {name}: use {have['use']} in the LEF, {want['use']} in the DEF")
        shapes = sorted((layer, shift(box)) for layer, box in want["shapes"])
        missing = [shape for shape in shapes if shape not in have["shapes"]]
        if missing:
            failures.append(f"pin {name}: the DEF's shapes {missing[:2]} are not among the LEF's {have['shapes'][:3]}")
        extra_shapes[name] = [shape for shape in have["shapes"] if shape not in shapes]
        if want["use"] in ("POWER", "GROUND"):
            edges[("supply straps", want["shapes"][0][0])] += 1
            continue
        for layer, box in want["shapes"]:
            edge = edge_of(box, die)
            if edge is None:
                failures.append(f"pin {name}: {layer} shape {box} is on no single edge of the die")
            edges[(edge, layer)] += 1
    lines.append(f"pins: {len(routed.pins)} in the DEF, {len(lef.pins)} in the LEF; by edge and layer: "
                 + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items(), key=str)))

    # COVER
    covers = {}
    for layer in routed.tech.routing:
        boxes = list(lef.obstructions.get(layer, [])) + [box for pin in lef.pins.values() for l, box in pin["shapes"] if l == layer]
        covers[layer] = Cover(boxes)
    checked, uncovered = Counter(), defaultdict(list)
    chip_shapes = []
    shapes = routed.shapes()
    # A LEF pin shape beyond the DEF's pin must be metal of the pin's own net.
    pin_nets = {routed.pins[name]["net"].replace("\\", ""): name for name, extra in extra_shapes.items() if extra}
    net_metal = defaultdict(list)
    for layer, box, owner in shapes:
        if owner in pin_nets or owner.startswith("pin "):
            net_metal[(pin_nets.get(owner, owner[4:]) if owner in pin_nets else owner[4:], layer)].append(shift(box))
    extra_count = 0
    for name, extra in extra_shapes.items():
        for layer, box in extra:
            extra_count += 1
            if Cover(net_metal[(name, layer)]).uncovered(box):
                failures.append(f"pin {name}: LEF shape {layer} {box} is not metal of the pin's net in the DEF")
    lines.append(f"pin shapes beyond the DEF's pins: {extra_count}, each checked to be routed metal of the pin's own net")
    for layer, box, owner in shapes:
        if layer not in routed.tech.routing:
            continue
        if layer == CHIP_LAYER:
            chip_shapes.append((owner, box))
            continue
        checked[layer] += 1
        left = covers[layer].uncovered(shift(box))
        if left:
            uncovered[layer].append((owner, box, left[0]))
    for layer in routed.tech.routing:
        if layer == CHIP_LAYER:
            continue
        lines.append(f"{layer}: {checked[layer]} routed shapes, {len(uncovered[layer])} not under an obstruction or pin; "
                     f"LEF obstructions {len(lef.obstructions.get(layer, []))}")
        for owner, box, piece in uncovered[layer][:5]:
            failures.append(f"{layer}: {owner} shape ({', '.join(f'{v / units:g}' for v in box)}) lies outside the LEF's "
                            f"obstructions and pins at ({', '.join(f'{v / units:g}' for v in piece)})")
        if len(uncovered[layer]) > 5:
            failures.append(f"{layer}: {len(uncovered[layer]) - 5} more shapes outside the obstructions and pins")
    if sum(checked.values()) == 0:
        failures.append("no routed shape was read from the DEF")
    for owner, box in chip_shapes[:5]:
        failures.append(f"{CHIP_LAYER}: the DEF has a shape of {owner} at {box}")
    lef_chip = len(lef.obstructions.get(CHIP_LAYER, [])) + sum(1 for pin in lef.pins.values() for l, _ in pin["shapes"] if l == CHIP_LAYER)
    if lef_chip:
        failures.append(f"{CHIP_LAYER}: the LEF has {lef_chip} shapes")
    lines.append(f"{CHIP_LAYER}: {len(chip_shapes)} shapes in the DEF, {lef_chip} in the LEF")

    # RESERVED TRACKS
    layers, _ = read_technology([args.tech])
    grids = [(start, count, step) for axis, start, count, step in routed.tracks[RESERVED_LAYER] if axis == "Y"]
    if not grids:
        failures.append(f"the DEF has no horizontal {RESERVED_LAYER} tracks")
        return failures
    start, count, step = grids[0]
    width = round(layers[RESERVED_LAYER]["width"] * units)
    space = round(max(max(values) for least, values in layers[RESERVED_LAYER]["spacing"]["rows"]
                      if least <= layers[RESERVED_LAYER]["width"] + 1e-9) * units)
    reserved = [start + index * step for index in range(0, count, RESERVED_PERIOD)]
    blocked = []
    clearance = None
    cover = covers[RESERVED_LAYER]
    for track in reserved:
        band = shift((die[0], track - width // 2 - space, die[2], track + width // 2 + space))
        hits = cover.touches(band)
        if hits:
            blocked.append((track, hits[0]))
        centre = track - die[1] + lef.origin[1]
        for other in cover.candidates((band[0], band[1] - step, band[2], band[3] + step)):
            gap = min(abs(other[1] - centre), abs(other[3] - centre)) - width // 2
            if not (other[1] < centre < other[3]):
                clearance = gap if clearance is None else min(clearance, gap)
    lines.append(f"{RESERVED_LAYER}: {len(reserved)} reserved tracks (every {RESERVED_PERIOD}th from {start / units:g} um, "
                 f"pitch {step * RESERVED_PERIOD / units:g} um), {len(blocked)} blocked in the LEF; nearest obstruction "
                 f"{(clearance or 0) / units:g} um from a default wire's edge (spacing {space / units:g} um)")
    for track, hit in blocked[:5]:
        failures.append(f"{RESERVED_LAYER}: the reserved track at y {track / units:g} um meets the LEF shape "
                        f"({', '.join(f'{v / units:g}' for v in hit)}) within a wire and its spacing")
    if len(blocked) > 5:
        failures.append(f"{RESERVED_LAYER}: {len(blocked) - 5} more reserved tracks blocked")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = [f"abstract check: {args.lef} against {args.def_file}"]
    try:
        failures = check(args, lines)
    except (ViewError, OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        failures = [f"cannot run: {type(error).__name__}: {error}"]
    finish("abstract check", lines, failures, args.report)


if __name__ == "__main__":
    main()
