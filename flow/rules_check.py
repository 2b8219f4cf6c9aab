#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

import defread
from lef import read_all

# MANUFACTURABILITY RULES
CLOCK_LAYERS = ("Metal4", "Metal5")
CLOCK_FACTOR = 2.0          # width and spacing over the layer's default
PIN_ACCESS = 2.0            # um around a pin or cell within which lower layers may serve
PADDED_PIN_COUNT = 6
PADDING_SITES = 1
RESERVED_LAYER = "Metal5"
RESERVED_PERIOD = 4

TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SPACING_BIN = 5.0           # um, side of the index squares for the clock spacing


# TECHNOLOGY FROM THE KIT
def read_technology(paths):
    """Default width, spacing table and via shapes of each layer, from the technology LEF."""
    layers, vias = {}, {}
    for path in paths:
        text = re.sub(r"#.*", "", open(path).read())
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
            if table:
                runs = [float(value) for value in table.group(1).split()]
                rows = [[float(value) for value in row.split()] for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2))]
                spacing = {"runs": runs, "rows": [(row[0], row[1:]) for row in rows]}
            else:
                plain = float(re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M).group(1))
                spacing = {"runs": [0.0], "rows": [(0.0, [plain])]}
            layers[name] = {"width": width, "spacing": spacing}
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            shapes = defaultdict(list)
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                    shapes[layer].append(tuple(float(value) for value in rect))
            vias[name] = dict(shapes)
    return layers, vias


def spacing_for(layer, width, run):
    rows = layer["spacing"]["rows"]
    row = [values for least, values in rows if width >= least - 1e-9][-1]
    column = max(index for index, least in enumerate(layer["spacing"]["runs"]) if run >= least - 1e-9)
    return row[column]


def macro_shapes(paths, layer_names):
    """Pin and obstruction rectangles of each macro on the given layers: master -> [(pin or None, layer, box)]."""
    macros = {}
    for path in paths:
        text = re.sub(r"#.*", "", open(path).read())
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            if not any(layer in body for layer in layer_names):
                continue
            shapes = []
            groups = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            groups += [(None, obs) for obs in re.findall(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)]
            for pin, group in groups:
                layer = None
                for statement in group.split(";"):
                    words = statement.split()
                    while words[:1] in (["PORT"], ["END"]):
                        words.pop(0)
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] in (["RECT"], ["POLYGON"]) and layer in layer_names:
                        values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                        if words[1:2] == ["MASK"]:
                            values = values[1:]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((pin, layer, (min(xs), min(ys), max(xs), max(ys))))
            if shapes:
                macros[name] = shapes
    return macros


def oriented(box, orient, origin, width, height):
    """A box of a macro placed at the origin with the orientation."""
    x1, y1, x2, y2 = box
    corners = {
        "N": (x1, y1, x2, y2), "S": (width - x2, height - y2, width - x1, height - y1),
        "FN": (width - x2, y1, width - x1, y2), "FS": (x1, height - y2, x2, height - y1),
        "W": (height - y2, x1, height - y1, x2), "E": (y1, width - x2, y2, width - x1),
        "FW": (height - y2, width - x2, height - y1, width - x1), "FE": (y1, x1, y2, x2),
    }[orient]
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


# DESIGN
def def_vias(text, units, technology_vias):
    """Shapes of the vias that the DEF generates from via rules, by layer, in um."""
    vias = dict(technology_vias)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        if not name:
            continue
        values = lambda key, count: [int(value) / units for value in re.search(
            rf"\+\s+{key}" + r"\s+(-?\d+)" * count, item).groups()]
        if "+ VIARULE" in item:
            cut_x, cut_y = values("CUTSIZE", 2)
            bottom, cut, top = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item).groups()
            space_x, space_y = values("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
            rows, columns = (int(value) for value in re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", item).groups())
            offset = values("OFFSET", 4) if "+ OFFSET" in item else [0, 0, 0, 0]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            vias[name.group(1)] = {
                bottom: [(-half_x - bottom_x + offset[0], -half_y - bottom_y + offset[1],
                          half_x + bottom_x + offset[0], half_y + bottom_y + offset[1])],
                top: [(-half_x - top_x + offset[2], -half_y - top_y + offset[3],
                       half_x + top_x + offset[2], half_y + top_y + offset[3])],
            }
        else:
            shapes = defaultdict(list)
            for layer, *rect in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                shapes[layer].append(tuple(int(value) / units for value in rect))
            vias[name.group(1)] = dict(shapes)
    return vias


def net_routes(text, units):
    """Each net's rule and wiring: segments (layer, box, taper), patches and vias (name, x, y, taper)."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for block in re.split(r"\n(?=\s*- )", section):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", block)
        wiring = {"rule": rule.group(1) if rule else None, "segments": [], "patches": [], "vias": [], "routed": False}
        routing = re.search(r"\+\s+ROUTED\s+(.*)", block, re.S)
        if routing:
            wiring["routed"] = True
            for chunk in re.split(r"\bNEW\b", routing.group(1)):
                tokens = re.findall(r"\(|\)|[^\s()]+", chunk.split(" + ")[0].rstrip(" ;\n"))
                if not tokens:
                    continue
                layer = tokens[0]
                taper = False
                position = 1
                while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    taper = taper or tokens[position].startswith("TAPER")
                    position += 2 if tokens[position] in ("TAPERRULE", "STYLE", "MASK") else 1
                last = None
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        closing = tokens.index(")", position)
                        values = tokens[position + 1:closing]
                        x = last[0] if values[0] == "*" else int(values[0]) / units
                        y = last[1] if values[1] == "*" else int(values[1]) / units
                        if last is not None:
                            wiring["segments"].append((layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)), taper))
                        last = (x, y)
                        position = closing + 1
                    elif token == "RECT":
                        values = [int(value) / units for value in tokens[position + 2:position + 6]]
                        wiring["patches"].append((layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]), taper))
                        position += 7
                    elif token == "VIRTUAL":
                        position += 5
                    elif token == "MASK":
                        position += 2
                    else:
                        wiring["vias"].append((token, last[0], last[1], taper))
                        position += 1
        nets[name] = wiring
    return nets


def def_rules(text, units):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S) if section else []:
        rules[name] = {}
        for layer, width, spacing in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", body):
            rules[name][layer] = (int(width) / units, int(spacing) / units if spacing else None)
    return rules


def port_shapes(text, units):
    """Shapes of the block's ports, by port: (net, layer, box) in um."""
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    shapes = []
    for item in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not match or not place:
            continue
        origin = (int(place.group(1)) / units, int(place.group(2)) / units)
        for layer, *values in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            x1, y1, x2, y2 = (int(value) / units for value in values)
            # A port's shape is given about its origin, so it turns about that point.
            turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
                      "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (-y2, -x2, -y1, -x1),
                      "FE": (y1, x1, y2, x2)}[place.group(3)]
            shapes.append((match.group(1).replace("\\", ""), layer,
                           (origin[0] + turned[0], origin[1] + turned[1], origin[0] + turned[2], origin[1] + turned[3])))
    return shapes


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, zones):
    return any(zone[0] <= box[0] + 1e-6 and zone[1] <= box[1] + 1e-6 and box[2] <= zone[2] + 1e-6 and box[3] <= zone[3] + 1e-6
               for zone in zones)


def wire_box(layer_width, box):
    half = layer_width / 2
    return (box[0] - half, box[1] - half, box[2] + half, box[3] + half)


def subtract(box, cover):
    """The parts of box outside cover."""
    if cover[0] >= box[2] or cover[2] <= box[0] or cover[1] >= box[3] or cover[3] <= box[1]:
        return [box]
    parts = []
    if cover[0] > box[0]:
        parts.append((box[0], box[1], cover[0], box[3]))
    if cover[2] < box[2]:
        parts.append((cover[2], box[1], box[2], box[3]))
    low, high = max(box[0], cover[0]), min(box[2], cover[2])
    if cover[1] > box[1]:
        parts.append((low, box[1], high, cover[1]))
    if cover[3] < box[3]:
        parts.append((low, cover[3], high, box[3]))
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def covered(box, covers):
    left = [box]
    for cover in covers:
        left = [part for piece in left for part in subtract(piece, cover)]
        if not left:
            return True
    return False


# RULE 1: CLOCK NETS
def clock_nets(design, library, clock_ports):
    """Trunk and branch nets: those of the clock networks that drive a cell of a tree."""
    members = design.nets
    net_of = {}
    for net, pins in members.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    queue = [design.pins[port]["net"] for port in clock_ports if port in design.pins]
    seen, trunks = set(), []
    while queue:
        net = queue.pop()
        if net in seen or net not in members:
            continue
        seen.add(net)
        trunk = False
        for owner, pin in members[net]:
            if owner == "PIN":
                continue
            master = library.macros[design.components[owner]["master"]]
            if master.pins.get(pin, ("INPUT",))[0] != "INPUT":
                continue
            if TREE_CELL.match(master.name):
                trunk = True
                queue += [net_of[(owner, out)] for out, (direction, _) in master.pins.items()
                          if direction == "OUTPUT" and (owner, out) in net_of]
            elif CLOCK_GATE.match(master.name) and pin == "CLK":
                queue += [net_of[(owner, "GCLK")]] if (owner, "GCLK") in net_of else []
        if trunk:
            trunks.append(net)
    return trunks, seen


def check_clock_rule(design, library, layers, routes, rules, vias, clock_ports, departures, departed):
    """Layers, widths and tapers of the trunks, and their shapes outside pin access on the rule's layers."""
    trunks, network = clock_nets(design, library, clock_ports)
    measured = []
    if not trunks:
        departures.append(("clock", "no trunk or branch net found from the clock ports " + " ".join(clock_ports)))
        return 0, 0, measured
    for name in trunks:
        wiring = routes.get(name)
        if wiring is None or not wiring["routed"]:
            departures.append(("clock", f"{name} is not routed"))
            continue
        rule = rules.get(wiring["rule"]) if wiring["rule"] else None
        if rule is None:
            departures.append(("clock", f"{name} has no non-default rule"))
            continue
        for layer in CLOCK_LAYERS:
            width, spacing = rule.get(layer, (0, None))
            least_spacing = spacing_for(layers[layer], layers[layer]["width"], 0)
            if width < CLOCK_FACTOR * layers[layer]["width"] - 1e-6 or (spacing or 0) < CLOCK_FACTOR * least_spacing - 1e-6:
                departures.append(("clock", f"{name}: rule {wiring['rule']} gives {layer} width {width} and spacing {spacing}"))
        zones = []
        for owner, pin in design.nets[name]:
            if owner == "PIN":
                port = design.pins[pin]
                zones.append(grow((port["x"], port["y"], port["x"], port["y"]), PIN_ACCESS + 1.0))
            else:
                component = design.components[owner]
                zones.append(grow(placed_box(component, library.macros[component["master"]]), PIN_ACCESS))
        # Shapes at the rule's width
        shapes = [(layer, wire_box(rule[layer][0], box)) for layer, box, taper in wiring["segments"]
                  if layer in CLOCK_LAYERS and layer in rule and not taper]
        shapes += [(layer, box) for layer, box, taper in wiring["patches"] if layer in CLOCK_LAYERS and not taper]
        shapes += [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])) for via, x, y, taper in wiring["vias"]
                   if not taper for layer, rects in vias.get(via, {}).items() if layer in CLOCK_LAYERS for rect in rects]

        # Layers and tapers
        # The router writes a short tapered piece where a wide wire meets a
        # via off its centre line. A tapered piece that lies wholly inside the
        # net's own wide wires and via pads adds no metal, so it is not counted.
        pads = [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])) for via, x, y, taper in wiring["vias"]
                for layer, rects in vias.get(via, {}).items() if layer in CLOCK_LAYERS for rect in rects]
        for index, (layer, box, taper) in enumerate(wiring["segments"] + wiring["patches"]):
            if (layer not in CLOCK_LAYERS or taper) and not inside(box, zones):
                metal = wire_box(layers[layer]["width"], box) if index < len(wiring["segments"]) else box
                if layer in CLOCK_LAYERS and covered(metal, [shape for on, shape in shapes + pads if on == layer]):
                    continue
                reason = "tapered to default width" if layer in CLOCK_LAYERS else f"on {layer}"
                departures.append(("clock", f"{name}: {box[2] - box[0] + box[3] - box[1]:.2f} um {reason} at "
                                            f"({box[0]:.2f}, {box[1]:.2f}), beyond pin access"))
                departed.append((name, layer, metal))

        # Shapes held to the rule's spacing
        # A tapered wire outside pin access is a departure already, so only
        # the wires at the rule's width are measured.
        for layer, box in shapes:
            if not inside(box, zones):
                spacing = rule.get(layer, (0, None))[1] or CLOCK_FACTOR * spacing_for(layers[layer], layers[layer]["width"], 0)
                measured.append((name, layer, box, spacing))
    return len(trunks), len(network), measured


def layer_shapes(design, library, layers, routes, rules, vias, ports, cells, layer_names):
    """Every shape on the layers, with the net that owns it: wires, vias, special wiring, ports and cell geometry."""
    for name, wiring in routes.items():
        rule = rules.get(wiring["rule"], {}) if wiring["rule"] else {}
        for layer, box, taper in wiring["segments"]:
            if layer in layer_names:
                width = layers[layer]["width"] if taper or layer not in rule else rule[layer][0]
                yield name, layer, wire_box(width, box)
        for layer, box, taper in wiring["patches"]:
            if layer in layer_names:
                yield name, layer, box
        for via, x, y, taper in wiring["vias"]:
            for layer, rects in vias.get(via, {}).items():
                if layer in layer_names:
                    for rect in rects:
                        yield name, layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])

    # Special wires carry a shape type, so their ends are flush with the points.
    for name, wires in design.special.items():
        for layer, width, points, via in wires:
            if via:
                x, y = points[-1]
                for via_layer, rects in vias.get(via, {}).items():
                    if via_layer in layer_names:
                        for rect in rects:
                            yield name, via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            if layer in layer_names and width > 0:
                half = width / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if y1 == y2:
                        yield name, layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        yield name, layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))

    for net, layer, box in ports:
        if layer in layer_names:
            yield net, layer, box

    net_of = {member: net for net, members in design.nets.items() for member in members}
    for owner, component in design.components.items():
        shapes = cells.get(component["master"])
        if not shapes or component["x"] is None:
            continue
        macro = library.macros[component["master"]]
        for pin, layer, box in shapes:
            net = net_of.get((owner, pin), f"{owner}/{pin}") if pin else f"obstruction of {owner}"
            yield net, layer, oriented(box, component["orient"], (component["x"], component["y"]), macro.width, macro.height)


def check_clock_spacing(measured, others, departures):
    """Distance from each measured clock shape to the shapes of every other net on its layer."""
    if not measured:
        return 0
    reach = max(spacing for *_, spacing in measured)
    bins = defaultdict(list)
    for index, (_, layer, box, _) in enumerate(measured):
        for column in range(math.floor(box[0] / SPACING_BIN), math.floor(box[2] / SPACING_BIN) + 1):
            for row in range(math.floor(box[1] / SPACING_BIN), math.floor(box[3] / SPACING_BIN) + 1):
                bins[(layer, column, row)].append(index)

    closest = {}
    for other, layer, box in others:
        seen = set()
        for column in range(math.floor((box[0] - reach) / SPACING_BIN), math.floor((box[2] + reach) / SPACING_BIN) + 1):
            for row in range(math.floor((box[1] - reach) / SPACING_BIN), math.floor((box[3] + reach) / SPACING_BIN) + 1):
                for index in bins.get((layer, column, row), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    name, _, clock_box, spacing = measured[index]
                    if name == other:
                        continue
                    gap_x = max(clock_box[0] - box[2], box[0] - clock_box[2], 0.0)
                    gap_y = max(clock_box[1] - box[3], box[1] - clock_box[3], 0.0)
                    distance = math.hypot(gap_x, gap_y)
                    if distance >= spacing - 1e-6:
                        continue
                    x = (max(clock_box[0], box[0]) + min(clock_box[2], box[2])) / 2
                    y = (max(clock_box[1], box[1]) + min(clock_box[3], box[3])) / 2
                    key = (index, other)
                    if key not in closest or distance < closest[key][0]:
                        closest[key] = (distance, x, y)

    # Two trunks close to each other are seen from both sides, so a pair
    # with the same gap is reported once.
    reported = set()
    for (index, other), (distance, x, y) in sorted(closest.items(), key=lambda item: item[1]):
        name, layer, _, spacing = measured[index]
        key = (min(name, other), max(name, other), layer, round(x, 3), round(y, 3))
        if key in reported:
            continue
        reported.add(key)
        departures.append(("spacing", f"{name}: {layer} {distance:.3f} um from {other} at ({x:.2f}, {y:.2f}), "
                                      f"rule spacing {spacing:.2f} um"))
    return len(measured)


# RULE 2: PADDING
def check_padding(design, library, departures):
    site = library.sites["CoreSite"][0]
    rows = defaultdict(list)
    padded = 0
    for name, component in design.components.items():
        macro = library.macros.get(component["master"])
        if component["x"] is None or macro is None or not macro.cell_class.startswith("CORE"):
            continue
        if "SPACER" in macro.cell_class:
            continue
        box = placed_box(component, macro)
        is_padded = len(macro.signal_pins()) >= PADDED_PIN_COUNT
        padded += is_padded
        rows[round(box[1], 3)].append((box[0], box[2], name, is_padded))
    for cells in rows.values():
        cells.sort()
        for index, (x1, x2, name, is_padded) in enumerate(cells):
            if not is_padded:
                continue
            if index > 0 and x1 - cells[index - 1][1] < PADDING_SITES * site - 1e-6:
                departures.append(("padding", f"{name} abuts {cells[index - 1][2]} on its left"))
            if index + 1 < len(cells) and cells[index + 1][0] - x2 < PADDING_SITES * site - 1e-6:
                departures.append(("padding", f"{name} abuts {cells[index + 1][2]} on its right"))
    return padded


# RULE 3: RESERVED METAL5 TRACKS
def check_reserved_tracks(design, layers, routes, rules, vias, departures):
    layer = layers[RESERVED_LAYER]
    grids = [(start, count, step) for axis, start, count, step in design.tracks[RESERVED_LAYER] if axis == "Y"]
    if not grids:
        departures.append(("tracks", f"{RESERVED_LAYER} has no horizontal tracks"))
        return 0, 0
    start, count, step = grids[0]
    reserved = [start + index * step for index in range(0, count, RESERVED_PERIOD)]
    half = layer["width"] / 2

    # Each reserved track carries a blockage across the die.
    die = design.die
    blocked = {round((b["box"][1] + b["box"][3]) / 2, 3) for b in design.blockages
               if b["kind"] == "layer" and b["layer"] == RESERVED_LAYER
               and b["box"][0] <= die[0] + 1e-6 and b["box"][2] >= die[2] - 1e-6}
    for track in reserved:
        if round(track, 3) not in blocked:
            departures.append(("tracks", f"the reserved track at y {track:.3f} has no blockage across the die"))

    # No Metal5 shape comes within spacing of a reserved track.
    shapes = []
    for name, wiring in routes.items():
        rule = wiring["rule"]
        for wire_layer, box, taper in wiring["segments"]:
            if wire_layer == RESERVED_LAYER:
                width = layer["width"] if taper or rule not in rules else rules[rule].get(wire_layer, (layer["width"],))[0]
                shapes.append((name, wire_box(width, box)))
        for wire_layer, box, taper in wiring["patches"]:
            if wire_layer == RESERVED_LAYER:
                shapes.append((name, box))
        for via, x, y, taper in wiring["vias"]:
            for rect in vias.get(via, {}).get(RESERVED_LAYER, []):
                shapes.append((name, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    for net, wires in design.special.items():
        for wire_layer, width, points, via in wires:
            if via:
                for rect in vias.get(via, {}).get(RESERVED_LAYER, []):
                    x, y = points[-1]
                    shapes.append((net, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
            if wire_layer == RESERVED_LAYER and width > 0 and len(points) > 1:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes.append((net, wire_box(width, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))))
    for name, pin in design.pins.items():
        if pin["layer"] == RESERVED_LAYER:
            shapes.append((name, (pin["x"] - half, pin["y"] - half, pin["x"] + half, pin["y"] + half)))

    ordered = sorted(reserved)
    for name, box in shapes:
        width = min(box[2] - box[0], box[3] - box[1])
        run = box[2] - box[0]
        keep = spacing_for(layer, max(width, layer["width"]), run)
        low = bisect.bisect_left(ordered, box[1] - half - keep)
        for track in ordered[low:]:
            if track - half - keep >= box[3] - 1e-6:
                break
            if box[1] < track + half + keep - 1e-6 and track - half - keep < box[3] - 1e-6:
                departures.append(("tracks", f"{name}: {RESERVED_LAYER} shape ({box[0]:.2f}, {box[1]:.2f}) to "
                                             f"({box[2]:.2f}, {box[3]:.2f}) is within {keep} um of the reserved track at y {track:.3f}"))
    return len(reserved), count



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--departed", help="write the net, layer and box of each trunk shape off the rule's layers or width")
    args = parser.parse_args()

    library = read_all(args.lef)
    layers, technology_vias = read_technology(args.lef[:1])
    design = defread.read(args.def_file)
    text = open(args.def_file).read()
    routes = net_routes(text, design.units)
    rules = def_rules(text, design.units)
    vias = def_vias(text, design.units, technology_vias)
    clock_ports = sorted({port for path in args.sdc for port in
                          re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", open(path).read())})

    departures, departed = [], []
    trunks, network, measured = check_clock_rule(design, library, layers, routes, rules, vias, clock_ports, departures,
                                                 departed)
    others = layer_shapes(design, library, layers, routes, rules, vias, port_shapes(text, design.units),
                          macro_shapes(args.lef[1:], CLOCK_LAYERS), CLOCK_LAYERS)
    clock_shapes = check_clock_spacing(measured, others, departures)
    padded = check_padding(design, library, departures)
    reserved, tracks = check_reserved_tracks(design, layers, routes, rules, vias, departures)

    counts = defaultdict(int)
    for kind, _ in departures:
        counts[kind] += 1
    lines = [
        f"manufacturability check of {args.def_file}",
        f"kit: {args.lef[0]}",
        "",
        "rule                                                          checked   departures",
        f"clock trunks on {' and '.join(CLOCK_LAYERS)} at {CLOCK_FACTOR:g}x width and spacing      {trunks:>7}   {counts['clock']:>10}",
        f"clock trunk shapes at the rule's spacing from other nets        {clock_shapes:>7}   {counts['spacing']:>10}",
        f"one site each side of cells with {PADDED_PIN_COUNT} or more signal pins         {padded:>7}   {counts['padding']:>10}",
        f"{RESERVED_LAYER} free of one track in {RESERVED_PERIOD} ({reserved} of {tracks} tracks)"
        f"{' ' * max(1, 31 - len(str(reserved)) - len(str(tracks)))}{reserved:>7}   {counts['tracks']:>10}",
        "",
        f"clock ports {', '.join(clock_ports)}: {network} clock nets, {trunks} of them from the root through the last cluster buffers",
    ]
    shown = len(lines)
    lines += [
        "",
        f"The spacing of a trunk is measured from each of its wire, patch and via shapes on {' and '.join(CLOCK_LAYERS)} at the",
        "rule's width that lies outside pin access, to every shape of another net on the same layer (wires, vias,",
        "special wiring, ports, and cell pins and obstructions). The distance is edge to edge between rectangles, and",
        "euclidean between the nearest corners where the rectangles do not face each other. It must reach the",
        "distance that the net's non-default rule gives for the layer. Each trunk shape is reported once per other",
        "net, at the middle of the nearest gap. A tapered piece that lies wholly inside the net's own wires at the",
        "rule's width and via pads adds no metal and is not counted.",
        "",
    ]
    lines += [f"{kind}: {text}" for kind, text in departures]
    lines.append(f"result: {'FAIL' if departures else 'PASS'}, {len(departures)} departures")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.departed:
        with open(args.departed, "w") as out:
            out.writelines(f"{name} {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n" for name, layer, box in departed)
    print("\n".join(lines[:shown] + lines[-1:]))
    sys.exit(1 if departures else 0)


if __name__ == "__main__":
    main()
