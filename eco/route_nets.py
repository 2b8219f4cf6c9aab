#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from rules_check import def_vias, read_technology, spacing_for  # noqa: E402

TOKEN = re.compile(r"\(|\)|[^\s()]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")

# The router reads a special wire with no shape type as if it ran on by half
# its width at both ends, so the held wires carry one.
HELD_SHAPE = "COREWIRE"


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# DEF TEXT
class DefText:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:200]), re.M).group(1))
        self.special = self.section("SPECIALNETS")
        self.nets = self.section("NETS")
        self.blocks = {}
        self.order = []
        index = self.nets[0] + 1
        while index < self.nets[1]:
            if not self.lines[index].strip():
                index += 1
                continue
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= self.nets[1]:
                    raise Failure(f"{path}: net at line {first + 1} has no closing semicolon")
            name = plain(self.lines[first].split()[1])
            self.blocks[name] = (first, index)
            self.order.append(name)
            index += 1

    def section(self, name):
        start = end = None
        for index, line in enumerate(self.lines):
            if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
                start = index
            elif start is not None and line.startswith(f"END {name}"):
                end = index
                break
        if start is None or end is None:
            raise Failure(f"{self.path}: no {name} section")
        return start, end

    def block(self, name):
        first, last = self.blocks[name]
        return self.lines[first:last + 1]


def split_block(lines):
    """Header lines (name, connections, attributes) and wiring lines of a net."""
    for index, line in enumerate(lines):
        match = WIRING.search(line)
        if match:
            if line[:match.start()].strip():
                raise Failure(f"wiring starts within a line: {line.strip()[:80]}")
            return lines[:index], lines[index:]
    return lines, []


def header_text(header):
    text = "\n".join(header).rstrip()
    return text[:-1].rstrip() if text.endswith(";") else text


def header_info(header):
    text = header_text(header)
    name = text.split()[1]
    body = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
    members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
    rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", body)
    use = re.search(r"\+\s+USE\s+(\S+)", body)
    return {
        "name": name,
        "members": members,
        "rule": rule.group(1) if rule else None,
        "use": use.group(1) if use else None,
    }


# WIRING
def parse_wiring(lines):
    """Statements of regular wiring: layer, taper, and the points, vias and patches in order."""
    tokens = TOKEN.findall("\n".join(lines))
    statements = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            break
        if token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 2
        elif token == "NEW":
            position += 1
        elif token == "+":
            raise Failure(f"unsupported net attribute after wiring: + {tokens[position + 1]}")
        else:
            raise Failure(f"unexpected token in wiring: {token}")
        statement = {"layer": tokens[position], "taper": None, "items": []}
        position += 1
        while tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[position] == "TAPER":
                statement["taper"] = ""
                position += 1
            elif tokens[position] == "TAPERRULE":
                statement["taper"] = tokens[position + 1]
                position += 2
            else:
                raise Failure("STYLE (non-orthogonal) wiring is not supported")
        last = (None, None)
        while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
            token = tokens[position]
            if token == "(":
                closing = tokens.index(")", position)
                values = tokens[position + 1:closing]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                statement["items"].append(("point", x, y, extension))
                last = (x, y)
                position = closing + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                statement["items"].append(("rect", *values))
                position += 7
            elif token == "VIRTUAL":
                x = last[0] if tokens[position + 2] == "*" else int(tokens[position + 2])
                y = last[1] if tokens[position + 3] == "*" else int(tokens[position + 3])
                statement["items"].append(("virtual", x, y, None))
                last = (x, y)
                position += 5
            elif token == "MASK":
                raise Failure("MASK in wiring is not supported")
            else:
                orient = None
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                    orient = tokens[position + 1]
                    position += 1
                if orient not in (None, "N"):
                    raise Failure(f"via {token} with orientation {orient} is not supported")
                statement["items"].append(("via", token))
                position += 1
        statements.append(statement)
    return statements


class Technology:
    def __init__(self, lef_paths, design):
        layers, technology_vias = read_technology(lef_paths[:1])
        units = design.units
        self.units = units
        self.widths = {name: round(layer["width"] * units) for name, layer in layers.items()}
        self.spacings = {name: round(spacing_for(layer, layer["width"], 0) * units) for name, layer in layers.items()}
        self.routing = list(layers)
        self.horizontal = set()
        text = re.sub(r"#.*", "", open(lef_paths[0]).read())
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            if re.search(r"DIRECTION\s+HORIZONTAL", body):
                self.horizontal.add(name)
        vias = def_vias("\n".join(design.lines), units, technology_vias)
        self.vias = {
            name: {layer: [tuple(round(value * units) for value in rect) for rect in rects] for layer, rects in shapes.items()}
            for name, shapes in vias.items()
        }
        self.rules = defaultdict(dict)
        self.rule_spacings = defaultdict(dict)
        section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", "\n".join(design.lines[:design.special[0]]),
                            re.M | re.S)
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S) if section else []:
            for layer, width, spacing in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", body):
                self.rules[name][layer] = int(width)
                if spacing:
                    self.rule_spacings[name][layer] = int(spacing)

    def via_layers(self, name):
        if name not in self.vias:
            raise Failure(f"via {name} is defined neither in the technology LEF nor in the DEF")
        return [layer for layer in self.vias[name] if layer in self.widths]

    def layer_range(self, text):
        bottom, top = text.split("-")
        if bottom not in self.routing or top not in self.routing:
            raise Failure(f"layer range {text} names no routing layers of the technology LEF")
        return self.routing[self.routing.index(bottom):self.routing.index(top) + 1]

    def via_shapes(self, vias):
        return [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
                for name, x, y, _ in vias for layer, rects in self.vias[name].items() for rect in rects]

    def keep_out(self, rule):
        """By layer, how far beyond its metal a wire of the rule must keep other nets, past the layer's own spacing."""
        return {layer: spacing - self.spacings[layer] for layer, spacing in self.rule_spacings.get(rule, {}).items()
                if spacing > self.spacings.get(layer, spacing)}

    def width(self, layer, rule, taper):
        if taper == "":
            return self.widths[layer]
        rule = taper or rule
        return self.rules.get(rule, {}).get(layer, self.widths[layer]) if rule else self.widths[layer]


def wiring_shapes(statements, rule, technology):
    """Metal boxes and placed vias of regular wiring, in database units."""
    boxes, vias = [], []
    for statement in statements:
        layer = statement["layer"]
        last = None
        for item in statement["items"]:
            kind = item[0]
            if kind in ("point", "virtual"):
                x, y, extension = item[1:]
                if kind == "point" and last is not None:
                    width = technology.width(layer, rule, statement["taper"])
                    boxes.append((layer, segment_box(last, (x, y, extension), width, layer in technology.horizontal)))
                last = (x, y, extension)
            elif kind == "rect":
                dx1, dy1, dx2, dy2 = item[1:]
                boxes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            elif kind == "via":
                name = item[1]
                vias.append((name, last[0], last[1], layer))
                others = [other for other in technology.via_layers(name) if other != layer]
                if len(others) != 1:
                    raise Failure(f"via {name} does not continue the path from {layer}")
                layer = others[0]
    return boxes, vias


def segment_box(start, end, width, horizontal):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2 and (x1 != x2 or horizontal):
        if x1 > x2:
            x1, e1, x2, e2 = x2, e2, x1, e1
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, e1, y2, e2 = y2, e2, y1, e1
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise Failure(f"diagonal wire ({x1} {y1}) ({x2} {y2})")


def special_paths(layer, box):
    """Special-wire paths, without end extension, whose union is the box."""
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        spans = [(y1, y2)] if (y2 - y1) % 2 == 0 else [(y1, y2 - 1), (y1 + 1, y2)]
        return [(layer, high - low, (x1, (low + high) // 2), (x2, (low + high) // 2)) for low, high in spans]
    spans = [(x1, x2)] if (x2 - x1) % 2 == 0 else [(x1, x2 - 1), (x1 + 1, x2)]
    return [(layer, high - low, ((low + high) // 2, y1), ((low + high) // 2, y2)) for low, high in spans]


def held_net(header, wiring, technology):
    """A net that is not routed, written as a special net with the same metal, and that metal.

    The router keeps only the layer's own spacing from a special net, so the
    wires of a non-default rule with a wider spacing (the clock trunks) are
    written grown by the difference on each side, together with their vias'
    metal on those layers. Tapered wiring keeps its own size."""
    info = header_info(header)
    members = " ".join(f"( {owner} {pin} )" for owner, pin in info["members"])
    lines = [f"    - {info['name']} {members}" + (f" + USE {info['use']}" if info["use"] else "")]
    shapes = []
    if wiring:
        keep_out = technology.keep_out(info["rule"]) if info["rule"] else {}
        boxes, vias, written = [], [], []
        for statement in parse_wiring(wiring):
            statement_boxes, statement_vias = wiring_shapes([statement], info["rule"], technology)
            boxes += statement_boxes
            vias += statement_vias
            margins = {} if statement["taper"] is not None else keep_out
            for layer, box in statement_boxes:
                margin = margins.get(layer, 0)
                written.append((layer, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
            for layer, box in technology.via_shapes(statement_vias):
                margin = margins.get(layer, 0)
                if margin:
                    written.append((layer, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
        statements = []
        for layer, box in written:
            for path_layer, width, start, end in special_paths(layer, box):
                statements.append(f"{path_layer} {width} + SHAPE {HELD_SHAPE} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        for name, x, y, layer in vias:
            statements.append(f"{layer} 0 + SHAPE {HELD_SHAPE} ( {x} {y} ) {name}")
        for index, statement in enumerate(statements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement)
        shapes = boxes + technology.via_shapes(vias)
    lines[-1] += " ;"
    return lines, shapes


# PIN SHAPES
def read_macros(paths):
    """Size and signal pin shapes of every macro, by layer, in microns."""
    macros = {}
    for path in paths:
        text = re.sub(r"#.*", "", open(path).read())
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                shapes, layer = [], None
                for statement in pin_body.split(";"):
                    words = statement.split()
                    while words[:1] in (["PORT"], ["END"]):
                        words.pop(0)
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] in (["RECT"], ["POLYGON"]):
                        # A polygon counts as its bounding box, which can hide an open.
                        if words[1:2] == ["MASK"]:
                            del words[1:3]
                        values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pins[pin] = shapes
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(box, orient, origin, width, height):
    x1, y1, x2, y2 = box
    px, py = origin
    transforms = {
        "N": lambda x, y: (px + x, py + y),
        "S": lambda x, y: (px + width - x, py + height - y),
        "FN": lambda x, y: (px + width - x, py + y),
        "FS": lambda x, y: (px + x, py + height - y),
        "W": lambda x, y: (px + height - y, py + x),
        "E": lambda x, y: (px + y, py + width - x),
        "FW": lambda x, y: (px + height - y, py + width - x),
        "FE": lambda x, y: (px + y, py + x),
    }
    (ax, ay), (bx, by) = transforms[orient](x1, y1), transforms[orient](x2, y2)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Pins:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.units = design.units
        self.components = {}
        self.ports = {}

    def load(self, owners, ports):
        text = "\n".join(self.design.lines[:self.design.special[0]])
        components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for item in components.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
            if match and plain(match.group(1)) in owners:
                self.components[plain(match.group(1))] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
        for item in (section.group(1).split(";") if section else []):
            match = re.match(r"\s*-\s+(\S+)", item)
            if not match or plain(match.group(1)) not in ports:
                continue
            place_match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            boxes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            shapes = []
            if place_match:
                origin = (int(place_match.group(1)), int(place_match.group(2)))
                for layer, *values in boxes:
                    x1, y1, x2, y2 = (int(value) for value in values)
                    rotated = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
                               "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (-y2, -x2, -y1, -x1),
                               "FE": (y1, x1, y2, x2)}[place_match.group(3)]
                    shapes.append((layer, (origin[0] + rotated[0], origin[1] + rotated[1], origin[0] + rotated[2], origin[1] + rotated[3])))
            self.ports[plain(match.group(1))] = shapes

    def shapes(self, owner, pin):
        if owner == "PIN":
            return self.ports.get(plain(pin), [])
        master, origin, orient = self.components[plain(owner)]
        width, height, pins = self.macros[master]
        units = self.units
        return [(layer, place(tuple(round(value * units) for value in box), orient, origin, round(width * units), round(height * units)))
                for layer, box in pins.get(plain(pin), [])]


# CONNECTIVITY
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def open_pins(members, boxes, vias, pins, technology):
    """Pins of a net that its wiring leaves apart from the rest, and pieces of wiring that touch nothing."""
    nodes = []
    for layer, box in boxes:
        nodes.append(("wire", [(layer, box)]))
    for name, x, y, _ in vias:
        nodes.append(("via", [(layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                              for layer, rects in technology.vias[name].items() for r in rects]))
    for owner, pin in members:
        shapes = pins.shapes(owner, pin)
        if not shapes:
            raise Failure(f"no shapes found for pin {owner}/{pin}")
        nodes.append((f"{plain(owner)}/{plain(pin)}", shapes))
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, (_, shapes) in enumerate(nodes):
        for layer, box in shapes:
            by_layer[layer].append((box, index))
    for items in by_layer.values():
        items.sort()
        for position, (box, index) in enumerate(items):
            for other_box, other in items[position + 1:]:
                if other_box[0] > box[2]:
                    break
                if touches(box, other_box):
                    parent[root(index)] = root(other)
    groups = defaultdict(list)
    for index, (kind, _) in enumerate(nodes):
        groups[root(index)].append(kind)
    if len(groups) <= 1:
        return []
    largest = max(groups.values(), key=lambda kinds: sum(kind not in ("wire", "via") for kind in kinds))
    apart = []
    for kinds in groups.values():
        if kinds is largest:
            continue
        pins_apart = [kind for kind in kinds if kind not in ("wire", "via")]
        apart += pins_apart or [f"{len(kinds)} loose wire or via shapes"]
    return apart


# NET LISTS
def read_names(path):
    if not path:
        return []
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.append(plain(line.split()[0]))
    return names


# SCRATCH LAYOUT
class Job:
    def __init__(self, routed, rerouted, extended):
        self.routed = routed
        self.rerouted = rerouted
        self.extended = extended
        self.fresh = routed + rerouted
        self.listed = routed + rerouted + extended


def pin_targets(design, job, macros):
    """Shapes of every pin on the listed nets."""
    pins = Pins(design, macros)
    members = {}
    owners, ports = set(), set()
    for name in job.listed:
        members[name] = header_info(split_block(design.block(name))[0])["members"]
        for owner, pin in members[name]:
            (ports.add(plain(pin)) if owner == "PIN" else owners.add(plain(owner)))
    pins.load(owners, ports)
    return [(f"{plain(owner)}/{plain(pin)}", layer, box) for name in job.listed for owner, pin in members[name]
            for layer, box in pins.shapes(owner, pin)]


def write_scratch(design, job, technology, path, targets, margin):
    """Write the scratch DEF, and list the held metal that covers a listed pin on its layer or the one above."""
    lines = design.lines
    special_start, special_end = design.special
    nets_start, nets_end = design.nets
    listed = set(job.listed)
    held = [name for name in design.order if name not in listed]
    above = {layer: technology.routing[index:index + 2] for index, layer in enumerate(technology.routing)}
    buckets = defaultdict(list)
    for pin, layer, box in targets:
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for near in above.get(layer, []):
            buckets[(near, box[0] // 10000, box[1] // 10000)].append((pin, grown))
    covers = defaultdict(set)
    old_count = int(re.match(r"SPECIALNETS\s+(\d+)", lines[special_start]).group(1))
    out = lines[:special_start]
    out.append(f"SPECIALNETS {old_count + len(held)} ;")
    out += lines[special_start + 1:special_end]
    for name in held:
        header, wiring = split_block(design.block(name))
        net_lines, shapes = held_net(header, wiring, technology)
        out += net_lines
        for layer, box in shapes:
            for column in range((box[0] - margin) // 10000 - 1, (box[2] + margin) // 10000 + 1):
                for row in range((box[1] - margin) // 10000 - 1, (box[3] + margin) // 10000 + 1):
                    for pin, grown in buckets.get((layer, column, row), []):
                        if touches(box, grown):
                            covers[pin].add(f"{layer} of {name}")
    out.append(lines[special_end])
    out += lines[special_end + 1:nets_start]
    out.append(f"NETS {len(job.listed)} ;")
    for name in design.order:
        if name in job.extended:
            out += design.block(name)
        elif name in listed:
            header, _ = split_block(design.block(name))
            out.append(header_text(header) + " ;")
    out += lines[nets_end:]
    with open(path, "w") as file:
        file.write("\n".join(out))
    return len(held), covers


def closed_shapes(block, technology, closed):
    """Metal boxes and via pads of a net's wiring on the closed layers."""
    header, wiring = split_block(block)
    boxes, vias = wiring_shapes(parse_wiring(wiring), header_info(header)["rule"], technology)
    return {(layer,) + tuple(box) for layer, box in boxes + technology.via_shapes(vias) if layer in closed}


def wiring_layers(wiring, technology, wires_only=False):
    """Layers of the wiring: all of them, or only those of wires between points."""
    layers = set()
    for statement in parse_wiring(wiring):
        layer = statement["layer"]
        points = 0
        for item in statement["items"]:
            if item[0] == "via":
                layers.update(() if wires_only else technology.via_layers(item[1]))
                layer = [other for other in technology.via_layers(item[1]) if other != layer][0]
                points = 1
            elif item[0] == "point":
                points += 1
                if points > 1 or not wires_only:
                    layers.add(layer)
            elif not wires_only:
                layers.add(layer)
    return layers


def outside_range(wiring, technology, allowed):
    """Layers of wiring outside the range; vias and patches may reach one layer lower, into pins."""
    bottom = technology.routing.index(allowed[0])
    reach = set(technology.routing[max(0, bottom - 1):technology.routing.index(allowed[-1]) + 1])
    return (wiring_layers(wiring, technology, wires_only=True) - set(allowed)) | (wiring_layers(wiring, technology) - reach)


# SPLICE
def statement_texts(wiring):
    """Each wiring statement as text without its ROUTED or NEW keyword."""
    text = " ".join(line.strip() for line in wiring).rstrip(";").strip()
    text = re.sub(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", text)
    return [re.sub(r"\s+", " ", part).strip() for part in re.split(r"\s+NEW\s+", text) if part.strip()]


def subtract(box, cutter):
    """Parts of a box outside the cutter."""
    if not (cutter[0] < box[2] and box[0] < cutter[2] and cutter[1] < box[3] and box[1] < cutter[3]):
        return [box]
    parts = []
    if box[0] < cutter[0]:
        parts.append((box[0], box[1], cutter[0], box[3]))
    if cutter[2] < box[2]:
        parts.append((cutter[2], box[1], box[2], box[3]))
    middle = (max(box[0], cutter[0]), min(box[2], cutter[2]))
    if box[1] < cutter[1]:
        parts.append((middle[0], box[1], middle[1], cutter[1]))
    if cutter[3] < box[3]:
        parts.append((middle[0], cutter[3], middle[1], box[3]))
    return parts


def covered(boxes, vias, cover_boxes, cover_vias):
    """Whether the metal of the first wiring lies within that of the second, via for via."""
    by_layer = defaultdict(list)
    for layer, box in cover_boxes:
        by_layer[layer].append(box)
    for layer, box in boxes:
        left = [box]
        for cutter in by_layer[layer]:
            left = [part for piece in left for part in subtract(piece, cutter)]
            if not left:
                break
        if left:
            return False
    placed = {(name, x, y) for name, x, y, _ in cover_vias}
    return all((name, x, y) in placed for name, x, y, _ in vias)


def added_statements(old_wiring, new_wiring, rule, technology, name):
    """Statements of the new wiring that add metal to the old, which must lie within the new.

    The router splits an old segment where a new branch joins it, so the old
    wiring is compared as metal and the new statements that lie within it are
    dropped. A minimum-area patch of the old wiring that the router leaves out,
    where a new wire now lands, stays in the spliced net with the rest."""
    old_boxes, old_vias = wiring_shapes(parse_wiring(old_wiring), rule, technology)
    new_boxes, new_vias = wiring_shapes(parse_wiring(new_wiring), rule, technology)
    wires = [statement for statement in statement_texts(old_wiring)
             if [item[0] for part in parse_wiring([f"+ ROUTED {statement}"]) for item in part["items"]] != ["point", "rect"]]
    wire_boxes, wire_vias = wiring_shapes(parse_wiring([f"+ ROUTED {' NEW '.join(wires)}"]), rule, technology) \
        if wires else ([], [])
    if not covered(wire_boxes, wire_vias, new_boxes, new_vias):
        raise Failure(f"{name}: the router moved or cut the old wiring")
    added = []
    for statement in statement_texts(new_wiring):
        boxes, vias = wiring_shapes(parse_wiring([f"+ ROUTED {statement}"]), rule, technology)
        if not covered(boxes, vias, old_boxes, old_vias):
            added.append(statement)
    if not added:
        raise Failure(f"{name}: the router added no wiring")
    return added


def splice(design, scratch, job, technology, allowed):
    """The patched DEF's lines with the new wiring of the listed nets put in."""
    replaced = {}
    for name in job.listed:
        if name not in scratch.blocks:
            raise Failure(f"{name} is missing from the routed scratch layout")
        _, new_wiring = split_block(scratch.block(name))
        if not new_wiring:
            raise Failure(f"{name} was left unrouted")
        outside = outside_range(new_wiring, technology, allowed)
        if outside:
            raise Failure(f"{name} has new wiring on {' '.join(sorted(outside))}, outside the layer range")
        header, old_wiring = split_block(design.block(name))
        if name in job.fresh:
            block = header[:-1] + [header_text(header[-1:])] + new_wiring
        else:
            added = added_statements(old_wiring, new_wiring, header_info(header)["rule"], technology, name)
            indent = re.match(r"\s*", old_wiring[-1]).group(0)
            block = header + old_wiring[:-1] + [old_wiring[-1].rstrip()[:-1].rstrip()]
            block += [f"{indent}NEW {statement}" for statement in added]
            block[-1] += " ;"
        replaced[name] = block
    out = []
    index = 0
    starts = {design.blocks[name][0]: name for name in replaced}
    while index < len(design.lines):
        if index in starts:
            name = starts[index]
            out += replaced[name]
            index = design.blocks[name][1] + 1
        else:
            out.append(design.lines[index])
            index += 1
    return out


# CHECKS
def masked(design, names):
    """The DEF's lines with the blocks of the named nets each reduced to one marker line."""
    starts = {design.blocks[name][0]: name for name in names if name in design.blocks}
    out = []
    index = 0
    while index < len(design.lines):
        if index in starts:
            out.append(f"<net {starts[index]}>")
            index = design.blocks[starts[index]][1] + 1
        else:
            out.append(design.lines[index])
            index += 1
    return out


def compare_with_patched(design, output, job):
    """Every line of the output but the listed nets' equals the patched DEF's."""
    problems = []
    expected, found = masked(design, job.listed), masked(output, job.listed)
    if expected != found:
        diff = list(difflib.unified_diff(expected, found, "patched", "output", n=0, lineterm=""))[2:]
        gone = sum(1 for line in diff if line.startswith("-"))
        new = sum(1 for line in diff if line.startswith("+"))
        problems.append(f"outside the listed nets, {gone} lines of the patched DEF are changed or gone and {new} lines are new, "
                        "first:\n  " + "\n  ".join(diff[:6]))
    for name in job.listed:
        if name not in output.blocks:
            problems.append(f"{name} is missing from the output")
            continue
        old_header, old_wiring = split_block(design.block(name))
        new_header, new_wiring = split_block(output.block(name))
        if header_text(old_header) != header_text(new_header):
            problems.append(f"{name}: connections or attributes differ from the patched DEF")
        if name in job.extended:
            missing = set(statement_texts(old_wiring)) - set(statement_texts(new_wiring))
            if missing:
                problems.append(f"{name}: {len(missing)} statements of the old wiring are gone")
        elif name in job.routed and old_wiring:
            problems.append(f"{name} has wiring in the patched DEF")
    return problems


def compare_with_reference(reference, output, listed):
    """Every net of the reference that is not listed has exactly its old text, and the power grid is unchanged."""
    problems = []
    same = 0
    for name in reference.order:
        if name in listed:
            continue
        if name not in output.blocks:
            problems.append(f"{name} is missing from the output")
        elif reference.block(name) != output.block(name):
            problems.append(f"{name} differs from the reference")
        else:
            same += 1
    first, last = reference.special
    out_first, out_last = output.special
    if reference.lines[first:last + 1] != output.lines[out_first:out_last + 1]:
        problems.append("the special nets differ from the reference")
    return problems, same


def check_output(design, output, job, technology, macros, reference=None, trimmed=()):
    problems = compare_with_patched(design, output, job)
    pins = Pins(output, macros)
    infos = {}
    owners, ports = set(), set()
    for name in job.listed:
        if name not in output.blocks:
            continue
        header, wiring = split_block(output.block(name))
        infos[name] = (header_info(header), wiring)
        for owner, pin in infos[name][0]["members"]:
            (ports.add(plain(pin)) if owner == "PIN" else owners.add(plain(owner)))
    pins.load(owners, ports)
    for name, (info, wiring) in infos.items():
        if not wiring:
            problems.append(f"{name} is unrouted")
            continue
        boxes, vias = wiring_shapes(parse_wiring(wiring), info["rule"], technology)
        apart = open_pins(info["members"], boxes, vias, pins, technology)
        if apart:
            problems.append(f"{name} is open: {', '.join(apart[:6])} apart from the rest")
    same = None
    if reference is not None:
        more, same = compare_with_reference(reference, output, set(job.listed) | set(trimmed))
        problems += more[:20] + ([f"... and {len(more) - 20} more"] if len(more) > 20 else [])
    return problems, same


def special_nets(design):
    """Each special net's text as words, by name."""
    first, last = design.special
    text = "\n".join(design.lines[first + 1:last])
    return {block.split(None, 1)[0]: block.split() for block in re.split(r"^\s*-\s+", text, flags=re.M) if block.strip()}


def grown_nets(design, job, technology):
    """Held nets whose wiring the scratch layout writes grown by their rule's extra spacing."""
    listed = set(job.listed)
    names = set()
    for name in design.order:
        if name not in listed:
            rule = header_info(split_block(design.block(name))[0])["rule"]
            if rule and technology.keep_out(rule):
                names.add(name)
    return names


def counted_violations(path, grown):
    """Markers of the router's DRC report, and those that involve anything but grown held nets.

    The grown trunks come closer to each other, and to their own metal across
    a jog, than their real metal does, so the router marks them. Neither side
    is routed, so those markers say nothing of the routed nets."""
    if not os.path.exists(path):
        raise Failure(f"the router wrote no DRC report ({path})")
    markers = open(path).read().split("violation type:")[1:]
    counted = 0
    for marker in markers:
        sources = re.search(r"srcs:([^\n]*)", marker)
        words = sources.group(1).split() if sources else []
        if not words or any(not word.startswith("net:") or plain(word[4:]) not in grown for word in words):
            counted += 1
    return len(markers), counted


def router_summary(path):
    if not os.path.exists(path):
        raise Failure(f"the router wrote no summary ({path})")
    summary = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            summary[words[0]] = int(words[1])
    for key in ("violations", "antennas", "cells_before", "cells_after"):
        if key not in summary:
            raise Failure(f"{path} has no {key} count")
    return summary


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--nets", help="new or changed nets, without wiring in the patched DEF, one a line")
    parser.add_argument("--reroute", help="nets whose wiring is dropped and routed anew, within the layer range")
    parser.add_argument("--extend", help="nets whose wiring stays and is only added to")
    parser.add_argument("--layers", default="Metal1-Metal4")
    parser.add_argument("--new-layers", help="layer range of the wiring that the router adds, where the range above "
                        "only keeps existing wiring")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--router", help="command that runs a layout script, the script's path appended")
    parser.add_argument("--stage", choices=("all", "prepare", "route", "splice", "check"), default="all")
    parser.add_argument("--reference", help="earlier DEF whose nets, but the listed ones, the output must hold unchanged")
    parser.add_argument("--trimmed", help="nets whose wiring the patched DEF cuts back: held as they stand, and left out of "
                        "the comparison with the reference")
    parser.add_argument("--cover-margin", type=int, default=200, help="distance in DEF units within which held metal covers a pin")
    args = parser.parse_args()

    try:
        job = Job(read_names(args.nets), read_names(args.reroute), read_names(args.extend))
        if not job.listed:
            raise Failure("no nets to route")
        if len(set(job.listed)) != len(job.listed):
            raise Failure("a net is listed twice")
        os.makedirs(args.work, exist_ok=True)
        scratch_path = os.path.join(args.work, "scratch.def")
        routed_path = os.path.join(args.work, "scratch_routed.def")
        names_path = os.path.join(args.work, "nets.txt")
        started = time.time()
        design = DefText(args.def_file)
        missing = [name for name in job.listed if name not in design.blocks]
        if missing:
            raise Failure(f"{len(missing)} listed nets are not in {args.def_file}: {' '.join(missing[:5])}")
        technology = Technology(args.lef, design)
        allowed = technology.layer_range(args.layers)
        macros = read_macros(args.lef[1:])

        if args.stage in ("all", "prepare"):
            for name in job.routed:
                if split_block(design.block(name))[1]:
                    raise Failure(f"{name} still has wiring in {args.def_file}")
            for name in job.rerouted:
                outside = outside_range(split_block(design.block(name))[1], technology, allowed)
                if outside:
                    raise Failure(f"{name} has wiring on {' '.join(sorted(outside))}, outside {args.layers}")
            targets = pin_targets(design, job, macros)
            held, covers = write_scratch(design, job, technology, scratch_path, targets, args.cover_margin)
            print(f"scratch layout: {held} nets held as special wiring, {len(job.fresh)} to route, {len(job.extended)} to extend "
                  f"({time.time() - started:.1f} s)")
            for pin in sorted(covers):
                print(f"warning: held metal covers pin {pin}: {', '.join(sorted(covers[pin])[:4])}")
            with open(names_path, "w") as file:
                file.write("\n".join(job.listed) + "\n")
            for stale in ("route.summary", "scratch_routed.def", "drc.rpt", "antenna.rpt"):
                if os.path.exists(os.path.join(args.work, stale)):
                    os.remove(os.path.join(args.work, stale))

        if args.stage in ("all", "route"):
            if not args.router:
                raise Failure("--router is needed to run the router")
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_nets.tcl")
            environment = dict(os.environ, ROUTE_LEFS=" ".join(args.lef), ROUTE_DEF=scratch_path, ROUTE_LAYERS=args.layers,
                               ROUTE_DIR=args.work, ROUTE_NETS=names_path, ROUTE_OUT=routed_path)
            closed = []
            if args.new_layers:
                closed = [layer for layer in allowed if layer not in technology.layer_range(args.new_layers)]
                environment["ROUTE_CLOSED"] = " ".join(closed)
            # The detailed router leaves its guides where it must, so new wiring
            # that it puts on a closed layer is blocked there and the nets are
            # routed again, for up to three rounds.
            blocked_path = os.path.join(args.work, "closed_blocked.txt")
            blocked = []
            for attempt in range(1, 4):
                with open(blocked_path, "w") as file:
                    file.writelines(f"{layer} {x1} {y1} {x2} {y2}\n" for layer, x1, y1, x2, y2 in blocked)
                environment["ROUTE_CLOSED_BOXES"] = blocked_path
                log = os.path.join(args.work, "route.log")
                begun = time.time()
                with open(log, "w") as file:
                    status = subprocess.call(shlex.split(args.router) + [script], env=environment, stdout=file, stderr=subprocess.STDOUT)
                print(f"router: exit {status} after {time.time() - begun:.1f} s, log {log}")
                if status != 0:
                    sys.stdout.write("".join(open(log).readlines()[-20:]))
                    raise Failure("the router failed")
                if not closed:
                    break
                routed_scratch = DefText(routed_path)
                gained = []
                for name in job.listed:
                    added = closed_shapes(routed_scratch.block(name), technology, closed) - \
                        closed_shapes(design.block(name), technology, closed)
                    gained += [(layer, x1 - 100, y1 - 100, x2 + 100, y2 + 100) for layer, x1, y1, x2, y2 in sorted(added)]
                    if added:
                        print(f"router: {name} gained {len(added)} shapes on {' '.join(closed)}, blocked for the next round")
                if not gained or attempt == 3:
                    break
                blocked += gained

        if args.stage in ("all", "splice"):
            summary = router_summary(os.path.join(args.work, "route.summary"))
            if summary["cells_after"] != summary["cells_before"]:
                raise Failure(f"the router changed the cell count from {summary['cells_before']} to {summary['cells_after']}")
            if summary["violations"]:
                drc_path = os.path.join(args.work, "drc.rpt")
                markers, counted = counted_violations(drc_path, grown_nets(design, job, technology))
                if markers != summary["violations"] or counted:
                    raise Failure(f"the router left {summary['violations']} DRC violations, {counted} of them on routed nets "
                                  f"or other shapes, see {drc_path}")
                print(f"router: {markers} DRC markers lie only between grown held nets of a non-default rule, not counted")
            if summary["antennas"]:
                raise Failure(f"{summary['antennas']} antenna violations on the routed nets, see {args.work}/antenna.rpt")
            scratch = DefText(routed_path)
            if special_nets(DefText(scratch_path)) != special_nets(scratch):
                raise Failure("the router changed held wiring in the scratch layout")
            # The output gets its name only once it passes the checks, so that
            # make never takes a failed splice for a finished one.
            checked = args.out + ".new"
            with open(checked, "w") as file:
                file.write("\n".join(splice(design, scratch, job, technology, allowed)))
            print(f"spliced the wiring of {len(job.listed)} nets into {checked}")
        else:
            checked = args.out

        if args.stage in ("all", "splice", "check"):
            output = DefText(checked)
            reference = DefText(args.reference) if args.reference else None
            problems, same = check_output(design, output, job, technology, macros, reference, read_names(args.trimmed))
            if args.new_layers:
                fresh = set(technology.layer_range(args.new_layers))
                for name in job.listed:
                    before = wiring_layers(split_block(design.block(name))[1], technology)
                    added = wiring_layers(split_block(output.block(name))[1], technology) - before - fresh
                    if added:
                        problems.append(f"{name} gained wiring on {' '.join(sorted(added))}, outside {args.new_layers}")
            for problem in problems:
                print(f"error: {problem}")
            if problems:
                raise Failure(f"{len(problems)} problems in {checked}")
            print(f"check: every line outside the {len(job.listed)} listed nets equals {args.def_file}, "
                  f"and each listed net connects all its pins")
            if reference is not None:
                print(f"check: {same} nets and the special nets are unchanged from {args.reference}")
            if checked != args.out:
                os.replace(checked, args.out)
                print(f"wrote {args.out}")
        print(f"done in {time.time() - started:.1f} s")
    except Failure as failure:
        print(f"route_nets: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
