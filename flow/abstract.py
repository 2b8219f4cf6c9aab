#!/usr/bin/env python3
import argparse
import re
import sys

import defread
from rules_check import RESERVED_LAYER, RESERVED_PERIOD, def_rules, def_vias, net_routes, read_technology

CLOSED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"abstract: {message}")


# ROUTED DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(v) for v in re.search(
        r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups())
    tracks = [(int(start), int(count), int(step)) for start, count, step in re.findall(
        rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {RESERVED_LAYER} ;", text, re.M)]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    pins = {}
    for item in section.group(2).split(";"):
        if not item.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not head:
            fail(f"unread pin entry in {path}: {item.strip()[:80]}")
        name = head.group(1).replace("\\", "")
        shapes = []
        # Each PORT holds its layers' rectangles and one placement.
        for port in re.split(r"\+\s+PORT\b", item)[1:] if "+ PORT" in item else [item]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                fail(f"pin {name} has a port without a placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1 = ORIENT[orient](int(box[0]), int(box[1]))
                x2, y2 = ORIENT[orient](int(box[2]), int(box[3]))
                shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
        if not shapes:
            fail(f"pin {name} has no shape")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pins[name] = {"shapes": sorted(shapes), "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL"}
    if len(pins) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and {len(pins)} were read")
    return units, die, tracks, pins


# THE ROUTER'S ABSTRACT
def read_written(path, units):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no MACRO")
    blocks = {}
    for match in re.finditer(r"^(  PIN\s+(\S+)\s*\n.*?^  END\s+\2\s*\n)", macro.group(2), re.M | re.S):
        block = match.group(1)
        shapes, layer = [], None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(v) * units) for v in found.groups())))
        blocks[match.group(2)] = (block, sorted(shapes))
    return blocks


# RECTANGLES
def subtract(box, holes):
    """Disjoint rectangles covering box less the holes, in horizontal slabs merged upward."""
    x1, y1, x2, y2 = box
    holes = [(max(h[0], x1), max(h[1], y1), min(h[2], x2), min(h[3], y2)) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    ys = sorted({y1, y2} | {h[1] for h in holes} | {h[3] for h in holes})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high)
        spans, start = [], x1
        for left, right in cuts:
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < x2:
            spans.append((start, x2))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(left, low, right, high) for low, high, spans in slabs for left, right in spans]


def gutter(box, die, space):
    """The pin, and its layer's spacing each side of it, from the die edge to the pin's inner end."""
    x1, y1, x2, y2 = box
    if y1 == die[1]:
        return (x1 - space, die[1], x2 + space, y2)
    if y2 == die[3]:
        return (x1 - space, y1, x2 + space, die[3])
    if x1 == die[0]:
        return (die[0], y1 - space, x2, y2 + space)
    if x2 == die[2]:
        return (x1, y1 - space, die[2], y2 + space)
    return None


# Metal of a pin's own net inside its gutter (a jog, a via's enclosure) joins
# the pin's shapes, or it would lie under neither a pin nor an obstruction.
def pin_net_metal(def_file, tech, pins, die, space, units):
    """{pin: [(layer, box)]}: the pin net's own wires, patches and via enclosures on the pin's layer
    that reach into the pin's gutter, cut to the gutter and less the pin itself."""
    text = open(def_file).read()
    design = defread.read(def_file)
    routes = net_routes(text, units)
    rules = def_rules(text, units)
    layers, technology_vias = read_technology([tech])
    vias = def_vias(text, units, technology_vias)
    dbu = lambda box: tuple(round(v * units) for v in box)
    extras = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        net = design.pins[name]["net"].replace("\\", "")
        wiring = routes.get(net)
        if wiring is None:
            fail(f"pin {name}: net {net} has no wiring in the DEF")
        rule = rules.get(wiring["rule"], {}) if wiring["rule"] else {}
        for layer, box in pin["shapes"]:
            cut = gutter(box, die, space[layer])
            metal = []
            for wire_layer, centre, taper in wiring["segments"]:
                if wire_layer == layer:
                    width = layers[layer]["width"] if taper or layer not in rule else rule[layer][0]
                    half = width / 2
                    metal.append(dbu((centre[0] - half, centre[1] - half, centre[2] + half, centre[3] + half)))
            metal += [dbu(patch) for patch_layer, patch, _ in wiring["patches"] if patch_layer == layer]
            for via, x, y, _ in wiring["vias"]:
                metal += [dbu((x + r[0], y + r[1], x + r[2], y + r[3])) for r in vias.get(via, {}).get(layer, [])]
            for piece in metal:
                clipped = (max(piece[0], cut[0]), max(piece[1], cut[1]), min(piece[2], cut[2]), min(piece[3], cut[3]))
                if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
                    continue
                if box[0] <= clipped[0] and box[1] <= clipped[1] and clipped[2] <= box[2] and clipped[3] <= box[3]:
                    continue
                extras.setdefault(name, []).append((layer, clipped))
    return extras


def add_shapes(block, shapes, die, units):
    """The router's PIN block with more rectangles on the layer of its port."""
    if not shapes:
        return block
    out, layer = [], None
    rows = block.split("\n")
    for index, row in enumerate(rows):
        out.append(row)
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", row)
        if found:
            layer = found.group(1)
        following = rows[index + 1] if index + 1 < len(rows) else ""
        if re.match(r"\s*RECT\b", row) and not re.match(r"\s*RECT\b", following):
            indent = row[:len(row) - len(row.lstrip())]
            for shape_layer, box in sorted(set(shapes)):
                if shape_layer == layer:
                    out.append(indent + "RECT  " + " ".join(um(v - o, units) for v, o in zip(box, (die[0], die[1], die[0], die[1]))) + " ;")
            shapes = [item for item in shapes if item[0] != layer]
    if shapes:
        fail(f"no port layer for {shapes[:2]} in {rows[0].strip()}")
    return "\n".join(out)


def um(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--abstract", required=True, help="the router's abstract, for the pins")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, tracks, pins = read_def(args.def_file)
    layers, _ = read_technology([args.tech])
    written = read_written(args.abstract, units)

    # Pins: the router's blocks, each checked shape for shape against the DEF.
    if set(written) != set(pins):
        fail(f"pins only in the DEF: {sorted(set(pins) - set(written))[:5]}, "
             f"only in the router's abstract: {sorted(set(written) - set(pins))[:5]}")
    for name, pin in pins.items():
        shifted = sorted((layer, (b[0] - die[0], b[1] - die[1], b[2] - die[0], b[3] - die[1])) for layer, b in pin["shapes"])
        if written[name][1] != shifted:
            fail(f"pin {name}: the router's abstract has {written[name][1][:2]}, the DEF {shifted[:2]}")

    space = {name: round(max(max(values) for width, values in layers[name]["spacing"]["rows"]
                             if width <= layers[name]["width"] + 1e-9) * units) for name in CLOSED_LAYERS}
    holes = {name: [] for name in CLOSED_LAYERS}
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if layer not in CLOSED_LAYERS:
                continue
            cut = gutter(box, die, space[layer])
            if cut is None:
                fail(f"pin {name} on {layer} touches no edge of the die")
            holes[layer].append(cut)

    # Reserved tracks: one in RESERVED_PERIOD of the first horizontal grid, as the rules block them.
    if not tracks:
        fail(f"no horizontal {RESERVED_LAYER} tracks in the DEF")
    start, count, step = tracks[0]
    half = round(layers[RESERVED_LAYER]["width"] * units / 2)
    reserved = [start + index * step for index in range(0, count, RESERVED_PERIOD)]
    for track in reserved:
        band = (die[0], track - half - space[RESERVED_LAYER], die[2], track + half + space[RESERVED_LAYER])
        for name, pin in pins.items():
            for layer, box in pin["shapes"]:
                if layer == RESERVED_LAYER and box[1] < band[3] and box[3] > band[1]:
                    fail(f"pin {name} lies in the open band of the reserved track at {um(track, units)}")
        holes[RESERVED_LAYER].append(band)

    # Metal of each pin's own net inside its gutters becomes part of the pin.
    extras = pin_net_metal(args.def_file, args.tech, pins, die, space, units)

    lines = [
        f"# Abstract of {args.top} from {args.def_file}: pins from the router's abstract, obstructions by flow/abstract.py.",
        f"# {RESERVED_LAYER} stays open on {len(reserved)} reserved tracks (every {RESERVED_PERIOD}th from "
        f"{um(start, units)} um, pitch {um(step * RESERVED_PERIOD, units)} um), each with its default spacing.",
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
        "UNITS", f"    DATABASE MICRONS {units} ;", "END UNITS", "",
        f"MACRO {args.top}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {args.top} 0 0 ;",
        f"  SIZE {um(die[2] - die[0], units)} BY {um(die[3] - die[1], units)} ;",
    ]
    for name in sorted(pins):
        lines.append(add_shapes(written[name][0].rstrip("\n"), extras.get(name, []), die, units))
    lines.append("  OBS")
    origin = (die[0], die[1], die[0], die[1])
    counts = {}
    for layer in CLOSED_LAYERS:
        boxes = subtract(die, holes[layer])
        counts[layer] = len(boxes)
        drw = f" DESIGNRULEWIDTH {um(round(layers[layer]['width'] * units), units)}" if layer == RESERVED_LAYER else ""
        lines.append(f"    LAYER {layer}{drw} ;")
        for box in boxes:
            lines.append("      RECT " + " ".join(um(v - o, units) for v, o in zip(box, origin)) + " ;")
    lines += ["  END", f"END {args.top}", "", "END LIBRARY", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"abstract: {args.out}: {len(pins)} pins, obstructions " + ", ".join(f"{k} {v}" for k, v in counts.items())
          + f", {len(reserved)} reserved {RESERVED_LAYER} tracks open")


if __name__ == "__main__":
    main()
