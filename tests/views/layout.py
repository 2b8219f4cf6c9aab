import re
import sys
from collections import defaultdict

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# A reader stops on anything it does not understand, so that no check passes
# on a part it did not read.
class ViewError(Exception):
    pass


# VERDICT
# Every check ends the same way: its lines, the failures shown (at most the
# first shown), the verdict, the report file and the exit status.
def finish(title, lines, failures, report, shown=None):
    lines = lines + [f"FAIL: {line}" for line in failures[:shown]]
    lines.append(f"{title}: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if report:
        with open(report, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


def to_dbu(value, units):
    return int(round(float(value) * units))


# TECHNOLOGY LEF
class Technology:
    def __init__(self, path, units):
        text = strip_comments(open(path).read())
        self.routing = []            # routing layers, bottom up
        self.cuts = []
        self.width = {}              # routing layer -> default width, dbu
        self.vias = {}               # via -> {layer: [box]}, dbu
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if kind and kind.group(1) == "ROUTING":
                self.routing.append(name)
                self.width[name] = to_dbu(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1), units)
            elif kind and kind.group(1) == "CUT":
                self.cuts.append(name)
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            self.vias[name] = shapes_by_layer(body, units)
        if not self.routing or not self.vias:
            raise ViewError(f"{path}: no routing layers or no vias read")


def shapes_by_layer(body, units):
    shapes, layer = defaultdict(list), None
    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith(("RESISTANCE", "FOREIGN")):
            continue
        found = re.match(r"LAYER\s+(\S+)\s*;$", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$", line)
        if found and layer:
            shapes[layer].append(tuple(to_dbu(v, units) for v in found.groups()))
            continue
        raise ViewError(f"unread line in a via or pin: {line}")
    return dict(shapes)


# LEF ABSTRACT
class Abstract:
    """One MACRO: size, origin, pins (direction, use, shapes) and obstructions, in dbu."""

    def __init__(self, path, units):
        text = strip_comments(open(path).read())
        macros = re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S)
        if len(macros) != 1:
            raise ViewError(f"{path} holds {len(macros)} macros, not one")
        self.name, body = macros[0]
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise ViewError(f"{path}: no SIZE")
        self.size = (to_dbu(size.group(1), units), to_dbu(size.group(2), units))
        origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
        self.origin = (to_dbu(origin.group(1), units), to_dbu(origin.group(2), units)) if origin else (0, 0)
        self.pins = {}
        for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
            use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
            shapes = []
            for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin, re.M | re.S):
                for layer, boxes in shapes_by_layer(port, units).items():
                    shapes += [(layer, box) for box in boxes]
            if not shapes:
                raise ViewError(f"{path}: pin {name} has no shape")
            self.pins[name] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
        self.obstructions = defaultdict(list)
        self.design_rule_width = {}
        obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        layer = None
        for line in (obs.group(1).splitlines() if obs else []):
            line = line.strip()
            if not line:
                continue
            found = re.match(r"LAYER\s+(\S+)(?:\s+DESIGNRULEWIDTH\s+([\d.]+))?\s*;$", line)
            if found:
                layer = found.group(1)
                if found.group(2):
                    self.design_rule_width[layer] = to_dbu(found.group(2), units)
                continue
            found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$", line)
            if found and layer:
                self.obstructions[layer].append(tuple(to_dbu(v, units) for v in found.groups()))
                continue
            raise ViewError(f"{path}: unread line in OBS: {line}")


# ROUTED DEF
class Routed:
    def __init__(self, path, technology=None, tech_path=None):
        text = open(path).read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not die:
            raise ViewError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(v) for v in die.groups())
        self.text = text
        self.tracks = defaultdict(list)
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            self.tracks[layer].append((axis, int(start), int(count), int(step)))
        self.tech = technology or Technology(tech_path, self.units)
        self.pins = self._pins()

    def section(self, name):
        found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", self.text, re.M | re.S)
        return (int(found.group(1)), found.group(2)) if found else (0, "")

    def _pins(self):
        count, body = self.section("PINS")
        pins = {}
        for item in body.split(";"):
            if not item.strip():
                continue
            head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            if not head:
                raise ViewError(f"unread pin: {item.strip()[:80]}")
            name = head.group(1).replace("\\", "")
            shapes = []
            for port in (re.split(r"\+\s+PORT\b", item)[1:] if "+ PORT" in item else [item]):
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                boxes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not place or not boxes or re.search(r"\+\s+(POLYGON|VIA)\b", port):
                    raise ViewError(f"pin {name}: a port this reader does not take")
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *box in boxes:
                    x1, y1 = ORIENT[orient](int(box[0]), int(box[1]))
                    x2, y2 = ORIENT[orient](int(box[2]), int(box[3]))
                    shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
            use = re.search(r"\+\s+USE\s+(\w+)", item)
            pins[name] = {"net": head.group(2), "direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
        if len(pins) != count:
            raise ViewError(f"PINS declares {count}, {len(pins)} read")
        return pins

    def def_vias(self):
        vias = dict(self.tech.vias)
        count, body = self.section("VIAS")
        read = 0
        for item in body.split(";"):
            name = re.match(r"\s*-\s+(\S+)", item)
            if not name:
                if item.strip():
                    raise ViewError(f"unread via: {item.strip()[:80]}")
                continue
            read += 1
            values = lambda key, n: [int(v) for v in re.search(rf"\+\s+{key}" + r"\s+(-?\d+)" * n, item).groups()]
            if "+ VIARULE" in item:
                cut_x, cut_y = values("CUTSIZE", 2)
                bottom, cut, top = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item).groups()
                space_x, space_y = values("CUTSPACING", 2)
                bx, by, tx, ty = values("ENCLOSURE", 4)
                rows, cols = values("ROWCOL", 2)
                off = values("OFFSET", 4) if "+ OFFSET" in item else [0, 0, 0, 0]
                if "+ ORIGIN" in item or "+ PATTERN" in item:
                    raise ViewError(f"via {name.group(1)}: ORIGIN or PATTERN not taken")
                hx = (cols * cut_x + (cols - 1) * space_x) // 2
                hy = (rows * cut_y + (rows - 1) * space_y) // 2
                vias[name.group(1)] = {
                    bottom: [(-hx - bx + off[0], -hy - by + off[1], hx + bx + off[0], hy + by + off[1])],
                    top: [(-hx - tx + off[2], -hy - ty + off[3], hx + tx + off[2], hy + ty + off[3])],
                }
            else:
                shapes = defaultdict(list)
                rects = re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                if not rects or "POLYGON" in item:
                    raise ViewError(f"via {name.group(1)}: no RECT or a POLYGON")
                for layer, *box in rects:
                    shapes[layer].append(tuple(int(v) for v in box))
                vias[name.group(1)] = dict(shapes)
        if read != count:
            raise ViewError(f"VIAS declares {count}, {read} read")
        return vias

    def rules(self):
        rules = {}
        _, body = self.section("NONDEFAULTRULES")
        for name, rest in re.findall(r"-\s+(\S+)(.*?);", body, re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rest)}
        return rules

    def shapes(self):
        """Every routed metal and cut shape: (layer, box, owner), from NETS, SPECIALNETS and PINS."""
        vias = self.def_vias()
        rules = self.rules()
        found = []
        for name, pin in self.pins.items():
            found += [(layer, box, "pin " + name) for layer, box in pin["shapes"]]
        for special in (False, True):
            declared, body = self.section("SPECIALNETS" if special else "NETS")
            statements = [s for s in body.split(";") if s.strip()]
            if len(statements) != declared:
                raise ViewError(f"{'SPECIALNETS' if special else 'NETS'} declares {declared}, {len(statements)} read")
            for statement in statements:
                head = re.match(r"\s*-\s+(\S+)", statement)
                net = head.group(1).replace("\\", "")
                rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
                widths = rules.get(rule.group(1), {}) if rule else {}
                wiring = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[1:]
                for block in wiring:
                    block = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET|ORIGINAL|PATTERN|ESTCAP)\b", block)[0]
                    for segment in re.split(r"\bNEW\b", block):
                        found += self._segment(segment, net, special, widths, vias)
        return found

    def _segment(self, segment, net, special, widths, vias):
        tokens = re.findall(r"\(|\)|[^\s()]+", segment)
        if not tokens:
            return []
        layer = tokens[0]
        if layer not in self.tech.width:
            raise ViewError(f"net {net}: unknown layer {layer}")
        position = 1
        width = self.tech.width[layer] if not special else None
        if special:
            width = int(tokens[1])
            position = 2
        elif layer in widths:
            width = widths[layer]
        shapes, last, previous = [], None, None
        while position < len(tokens):
            token = tokens[position]
            if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif token == "TAPER":
                width = self.tech.width[layer]
                position += 1
            elif token in ("TAPERRULE", "MASK", "STYLE"):
                if token == "TAPERRULE":
                    width = widths.get(layer, self.tech.width[layer]) if tokens[position + 1] != "DEFAULT" else self.tech.width[layer]
                position += 2
            elif token == "(":
                closing = tokens.index(")", position)
                values = tokens[position + 1:closing]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                # Regular wires end half a width past their points, special wires at them.
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if last is not None and width:
                    half = width // 2
                    # Each end grows by its own point's extension.
                    (low, low_ext), (high, high_ext) = sorted([(last, previous), ((x, y), extension)])
                    if low[0] == high[0]:
                        shapes.append((layer, (low[0] - half, low[1] - low_ext, high[0] + half, high[1] + high_ext)))
                    elif low[1] == high[1]:
                        shapes.append((layer, (low[0] - low_ext, low[1] - half, high[0] + high_ext, high[1] + half)))
                    else:
                        raise ViewError(f"net {net}: diagonal wire")
                last, previous = (x, y), extension
                position = closing + 1
            elif token == "RECT":
                values = [int(v) for v in tokens[position + 2:position + 6]]
                if tokens[position + 1] != "(" or tokens[position + 6] != ")" or last is None:
                    raise ViewError(f"net {net}: unread RECT")
                shapes.append((layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
                position += 7
            elif token == "VIRTUAL":
                closing = tokens.index(")", position)
                values = tokens[position + 2:closing]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                position = closing + 1
            elif token in vias:
                if last is None:
                    raise ViewError(f"net {net}: via {token} before any point")
                columns = rows = 1
                step_x = step_y = 0
                if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                    columns, rows, step_x, step_y = (int(tokens[position + i]) for i in (2, 4, 6, 7))
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        x, y = last[0] + column * step_x, last[1] + row * step_y
                        for via_layer, boxes in vias[token].items():
                            shapes += [(via_layer, (x + b[0], y + b[1], x + b[2], y + b[3])) for b in boxes]
                position += 1
            else:
                raise ViewError(f"net {net}: unread token {token!r} in {segment.strip()[:100]}")
        return [(layer_name, box, net) for layer_name, box in shapes]


# RECTANGLE UNIONS
class Cover:
    """Rectangles of one layer, bucketed for lookup; tells what part of a box none of them covers."""

    def __init__(self, boxes, bucket=20000):
        self.bucket = bucket
        self.grid = defaultdict(list)
        for box in boxes:
            for i in range(box[0] // bucket, box[2] // bucket + 1):
                for j in range(box[1] // bucket, box[3] // bucket + 1):
                    self.grid[(i, j)].append(box)

    def candidates(self, box):
        seen = {}
        for i in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for j in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                for other in self.grid.get((i, j), ()):
                    seen[other] = True
        return list(seen)

    def uncovered(self, box):
        left = [box]
        for other in self.candidates(box):
            pieces = []
            for piece in left:
                pieces += minus(piece, other)
            left = pieces
            if not left:
                break
        return left

    def touches(self, box):
        return [o for o in self.candidates(box) if o[0] < box[2] and box[0] < o[2] and o[1] < box[3] and box[1] < o[3]]


def minus(box, other):
    if other[0] >= box[2] or other[2] <= box[0] or other[1] >= box[3] or other[3] <= box[1]:
        return [box]
    pieces = []
    x1, y1, x2, y2 = box
    if other[1] > y1:
        pieces.append((x1, y1, x2, other[1]))
    if other[3] < y2:
        pieces.append((x1, other[3], x2, y2))
    low, high = max(y1, other[1]), min(y2, other[3])
    if other[0] > x1:
        pieces.append((x1, low, other[0], high))
    if other[2] < x2:
        pieces.append((other[2], low, x2, high))
    return pieces
