#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import defread  # noqa: E402
from lef import read_all  # noqa: E402
from rules_check import PADDED_PIN_COUNT, def_vias, net_routes, read_technology, wire_box  # noqa: E402

# ISLAND CONTENTS
# The widest cell goes in first, ties last, so that the ties sit among the
# cells whose inputs they drive.
ISLAND = [
    ("flop", "sg13g2_sdfrbpq_1"),
    ("xnor", "sg13g2_xnor2_1"),
    ("a22oi", "sg13g2_a22oi_1"),
    ("o21ai", "sg13g2_o21ai_1"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("buf", "sg13g2_buf_2"),
    ("nand2a", "sg13g2_nand2_1"),
    ("nand2b", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("inv", "sg13g2_inv_1"),
]
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_FANOUT = 8

# Every input is held low, and the high tie keeps room for a constant that an
# ECO changes to 1. The flop is held in reset, so that it reads 0. Its clock
# goes on the nearest register leaf with room within LEAF_REACH um, since
# sign-off's frozen clock tree took tied ones for added flops; a longer branch
# broke the clock slew limit (150.64 ps at typical), so a flop with no such
# leaf keeps its clock on the high tie.
HIGH_INPUTS = set()
LEAF_REACH = 40.0
CLOCK_PIN = ("flop", "CLK")
LEAF_NET = re.compile(r"^clknet_leaf_")
REGISTER = re.compile(r"^sg13g2_s?df")

SITE = 0.48
ROW_HEIGHT = 3.78
METAL1_MARGIN = 0.2
PIN_MARGIN = 0.2
MOVES = (0, 20, 40, 60, 90, 120)
LATTICE_MOVES = (0, 20)
BLOCKED_REACH = 30.0
BUCKET = 10.0


class Rows:
    def __init__(self, design, library):
        self.rows = {}
        for x, y, count, step in design.rows:
            row = self.rows.setdefault(round(y, 3), {"spans": [], "cells": [], "fillers": []})
            row["spans"].append((x, x + count * step))
        for row in self.rows.values():
            row["spans"].sort()
            row["x0"] = row["spans"][0][0]

        # Hard placement blockages, such as the SRAMs' halos, cut the rows
        # that they overlap even in part.
        for blockage in design.blockages:
            if blockage["kind"] != "placement" or blockage["soft"]:
                continue
            x1, y1, x2, y2 = blockage["box"]
            for y, row in self.rows.items():
                if y + ROW_HEIGHT <= y1 + 1e-6 or y >= y2 - 1e-6:
                    continue
                spans = []
                for start, end in row["spans"]:
                    if end <= x1 + 1e-6 or start >= x2 - 1e-6:
                        spans.append((start, end))
                        continue
                    if x1 - start > 1e-6:
                        spans.append((start, x1))
                    if end - x2 > 1e-6:
                        spans.append((x2, end))
                row["spans"] = spans
        self.orient = {}
        for name, component in design.components.items():
            macro = library.macros.get(component["master"])
            if macro is None or component["x"] is None or not macro.cell_class.startswith("CORE"):
                continue
            y = round(component["y"], 3)
            if y not in self.rows:
                continue
            self.orient[y] = component["orient"]
            entry = (component["x"], component["x"] + macro.width, name)
            if "SPACER" in macro.cell_class:
                self.rows[y]["fillers"].append(entry)
            else:
                padded = len(macro.signal_pins()) >= PADDED_PIN_COUNT
                self.rows[y]["cells"].append(entry + (padded,))
        for row in self.rows.values():
            row["cells"].sort()
            row["fillers"].sort()
        self.ys = sorted(self.rows)

    def gaps(self, y, low, high):
        """Free spans between placed cells of a row within low and high, with the padding their neighbours need."""
        row = self.rows[y]
        cells = row["cells"]
        first = max(bisect.bisect_left(cells, (low,)) - 1, 0)
        last = bisect.bisect_right(cells, (high,)) + 1
        for span_start, span_end in row["spans"]:
            if span_end < low or span_start > high:
                continue
            inside = [cell for cell in cells[first:last] if cell[1] > span_start + 1e-6 and cell[0] < span_end - 1e-6]
            start, left_padded = span_start, False
            for x1, x2, _, padded in inside + [(span_end, span_end, None, False)]:
                if x1 - start > 1e-6 and x1 > low and start < high:
                    yield start, x1, left_padded, padded
                start, left_padded = max(start, x2), padded

    def fillers_between(self, y, low, high):
        fillers = self.rows[y]["fillers"]
        first = max(bisect.bisect_left(fillers, (low,)) - 1, 0)
        return [filler for filler in fillers[first:bisect.bisect_right(fillers, (high,))] if filler[1] > low and filler[0] < high]

    # A padded cell's padding sites stay empty, fillers included, and two
    # padded cells keep two sites between them, as the placer's check wants.
    def occupy(self, y, x1, x2, name, padded):
        row = self.rows[y]
        bisect.insort(row["cells"], (x1, x2, name, padded))
        low, high = (x1 - SITE, x2 + SITE) if padded else (x1, x2)
        removed = [filler for filler in self.fillers_between(y, low, high) if filler[0] < high - 1e-6 and filler[1] > low + 1e-6]
        row["fillers"] = [filler for filler in row["fillers"] if filler not in removed]
        return removed


def signal_shapes(text, units, technology_lefs, routes):
    """Signal wiring on Metal1 and Metal2, wires and via landings, by layer and row."""
    layers, technology_vias = read_technology(technology_lefs)
    vias = def_vias(text, units, technology_vias)
    by_layer = {"Metal1": defaultdict(list), "Metal2": defaultdict(list)}
    boxes = []
    for wiring in routes.values():
        for layer, box, _ in wiring["segments"]:
            if layer in by_layer:
                boxes.append((layer, wire_box(layers[layer]["width"], box)))
        for layer, box, _ in wiring["patches"]:
            if layer in by_layer:
                boxes.append((layer, box))
        for name, x, y, _ in wiring["vias"]:
            for layer in by_layer:
                for shape in vias.get(name, {}).get(layer, []):
                    boxes.append((layer, (x + shape[0], y + shape[1], x + shape[2], y + shape[3])))
    for layer, box in boxes:
        for index in range(int(box[1] // ROW_HEIGHT) - 1, int(box[3] // ROW_HEIGHT) + 2):
            for bucket in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                by_layer[layer][(index, bucket)].append(box)
    return by_layer


def overlaps(by_row, box):
    index = int(box[1] // ROW_HEIGHT)
    for bucket in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for other in by_row.get((index, bucket), []) + by_row.get((index + 1, bucket), []):
            if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]:
                return True
    return False


# A spare may not sit on a Metal1 wire, which would short its pins, and each of
# its signal pins needs Metal2 free above it, or the router cannot reach it.
def site_is_clear(shapes, macro, x, y, orient):
    inner = (x - METAL1_MARGIN, y + 0.5, x + macro.width + METAL1_MARGIN, y + ROW_HEIGHT - 0.5)
    if overlaps(shapes["Metal1"], inner):
        return False
    for pin in macro.signal_pins():
        for x1, y1, x2, y2 in macro.pin_boxes.get(pin, []):
            if orient == "FS":
                y1, y2 = macro.height - y2, macro.height - y1
            if overlaps(shapes["Metal2"], (x + x1 - PIN_MARGIN, y + y1 - PIN_MARGIN, x + x2 + PIN_MARGIN, y + y2 + PIN_MARGIN)):
                return False
    return True


def place_cell(rows, shapes, macro, centre, window):
    """The free site nearest the centre where the cell fits with the padding rule and no Metal1 wire."""
    cx, cy = centre
    width = macro.width
    padded = len(macro.signal_pins()) >= PADDED_PIN_COUNT
    best = None
    first = bisect.bisect_left(rows.ys, cy - window - ROW_HEIGHT)
    last = bisect.bisect_right(rows.ys, cy + window)
    for y in rows.ys[first:last]:
        row_distance = abs(y + ROW_HEIGHT / 2 - cy)
        if row_distance > window or (best and row_distance > best[0]):
            continue
        row = rows.rows[y]
        for start, end, left_padded, right_padded in rows.gaps(y, cx - window - width, cx + window + width):
            low = max(start + SITE * (padded + left_padded), cx - window - width)
            high = min(end - SITE * (padded + right_padded) - width, cx + window)
            if high < low - 1e-6:
                continue
            fillers = rows.fillers_between(y, low, high + width)
            wanted = min(max(cx - width / 2, low), high)
            candidates = {wanted}
            candidates.update(x1 for x1, _, _ in fillers if low - 1e-6 <= x1 <= high + 1e-6)
            candidates.update(x2 - width for _, x2, _ in fillers if low - 1e-6 <= x2 - width <= high + 1e-6)
            for x in candidates:
                x = row["x0"] + round((x - row["x0"]) / SITE) * SITE
                if x < low - 1e-6 or x > high + 1e-6:
                    continue
                cut = sum(1 for f in fillers if f[0] < x + width - 1e-6 and f[1] > x + 1e-6
                          and (f[0] < x - 1e-6 or f[1] > x + width + 1e-6))
                score = abs(x + width / 2 - cx) + row_distance + 2.0 * cut
                if abs(x + width / 2 - cx) > window or (best and score >= best[0]):
                    continue
                if not site_is_clear(shapes, macro, x, y, rows.orient[y]):
                    continue
                best = (score, x, y, padded)
    return best


def reaches(cells, islands):
    """Each cell's distance to the farthest spare of its nearest full island."""
    points = numpy.array(cells)
    nearest = numpy.full(len(cells), numpy.inf)
    for island in islands:
        positions = numpy.array(list(island["types"].values()))
        reach = numpy.abs(points[:, None, :] - positions[None, :, :]).sum(axis=2).max(axis=1)
        nearest = numpy.minimum(nearest, reach)
    return nearest


def worst_cell(cells, islands):
    nearest = reaches(cells, islands)
    index = int(nearest.argmax())
    return float(nearest[index]), cells[index]


def lattice(core, radius):
    """Centres of diamonds of the given radius that tile the core."""
    x0, y0, x1, y1 = core
    points = []
    row = 0
    y = y0 + radius / 2
    while y < y1 + radius / 2:
        x = x0 + (radius / 2 if row % 2 == 0 else radius / 2 + radius)
        while x < x1 + radius:
            points.append((min(x, x1 - 1), min(y, y1 - 1)))
            x += 2 * radius
        y += radius
        row += 1
    return points


def main():
    parser = argparse.ArgumentParser(description="Spare cell islands in free sites of a routed layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True, help="lattice radius in um")
    parser.add_argument("--bound", type=float, required=True, help="largest distance from a cell to a full island, um")
    parser.add_argument("--window", type=float, default=30.0, help="largest distance of a spare from its island centre")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--nets", required=True, help="file of the new tie nets, to be routed")
    parser.add_argument("--reroute", required=True, help="file of the clock leaf nets that gain a spare flop")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    design = defread.read(args.def_path)
    library = read_all(args.lef)
    rows = Rows(design, library)
    routes = net_routes(text, design.units)
    shapes = signal_shapes(text, design.units, args.lef, routes)

    cells = []
    for component in design.components.values():
        macro = library.macros.get(component["master"])
        if macro and component["x"] is not None and macro.cell_class.startswith("CORE") and "SPACER" not in macro.cell_class:
            cells.append((component["x"] + macro.width / 2, component["y"] + macro.height / 2))
    core = (min(x for x, _, _, _ in design.rows), min(y for _, y, _, _ in design.rows),
            max(x + count * step for x, _, count, step in design.rows), max(y for _, y, _, _ in design.rows) + ROW_HEIGHT)

    # ISLANDS
    islands = []
    removed_fillers = []
    new_components = []

    def build_island(centre):
        number = len(islands)
        island = {"number": number, "centre": centre, "types": {}, "cells": []}
        # The flop, the hardest to fit, may stand up to twice the window off.
        kinds = ISLAND + [("tielo0", TIE_LOW[0]), ("tielo1", TIE_LOW[0]), ("tielo2", TIE_LOW[0]), ("tiehi", TIE_HIGH[0])]
        placed = []
        for kind, master in kinds:
            macro = library.macros[master]
            spot = place_cell(rows, shapes, macro, centre, args.window * (2 if kind == "flop" else 1))
            if spot is None:
                for name, y, x1, x2, padded, fillers in placed:
                    rows.rows[y]["cells"].remove((x1, x2, name, padded))
                    rows.rows[y]["fillers"] = sorted(rows.rows[y]["fillers"] + fillers)
                return None
            _, x, y, padded = spot
            name = f"spare_{number:03d}_{kind}"
            fillers = rows.occupy(y, x, x + macro.width, name, padded)
            placed.append((name, y, x, x + macro.width, padded, fillers))
            island["cells"].append((name, kind, master, x, y, rows.orient[y]))
            if not kind.startswith("tie"):
                island["types"][kind] = (x + macro.width / 2, y + ROW_HEIGHT / 2)
        for entry in placed:
            removed_fillers.extend(name for _, _, name in entry[5])
        islands.append(island)
        return island

    # A point without room, on an SRAM or among crowded cells, moves to the
    # nearest of a ring of points around it that has room. A lattice point
    # moves 20 um at most, and one that finds no room is left to the islands
    # added for the bound.
    def build_near(point, moves=MOVES):
        for step in moves:
            for dx, dy in ((0, 0),) if step == 0 else ((step, 0), (-step, 0), (0, step), (0, -step),
                                                      (step, step), (-step, step), (step, -step), (-step, -step)):
                centre = (min(max(point[0] + dx, core[0]), core[2]), min(max(point[1] + dy, core[1]), core[3]))
                if build_island(centre) is not None:
                    return True
        return False

    skipped = 0
    for point in lattice(core, args.radius):
        if not build_near(point, LATTICE_MOVES):
            skipped += 1

    # Islands are added at the cell farthest from a full island until every
    # cell is within the bound.
    # Where no island finds room near the farthest cell, the bound is missed
    # there and the report says so.
    added = 0
    blocked = []
    points = numpy.array(cells)
    while True:
        nearest = reaches(cells, islands)
        for x, y in blocked:
            nearest[numpy.abs(points - (x, y)).sum(axis=1) < BLOCKED_REACH] = 0
        reach, cell = float(nearest.max()), cells[int(nearest.argmax())]
        if reach <= args.bound:
            break
        if build_near(cell):
            added += 1
        else:
            blocked.append(cell)

    # CLOCK LEAVES
    positions = {}
    for name, component in design.components.items():
        macro = library.macros.get(component["master"])
        if macro is not None and component["x"] is not None:
            positions[name] = (component["x"] + macro.width / 2, component["y"] + macro.height / 2)
    # Only leaves that drive registers alone take a spare flop: a leaf that
    # drives tree buffers is a trunk under the clock rule, and one that drives
    # clock gates comes early. The router moves a leaf's wires where a branch
    # joins them, so each leaf that takes a spare flop is routed anew.
    leaves = {}
    for net, pins in design.nets.items():
        loads = [(owner, pin) for owner, pin in pins if pin != "X"]
        if LEAF_NET.match(net) and all(pin == "CLK" and owner in design.components
                                       and REGISTER.match(design.components[owner]["master"]) for owner, pin in loads):
            sinks = [positions[owner] for owner, pin in pins if owner in positions and pin == "CLK"]
            leaves[net] = {"sinks": sinks, "loads": len(pins) - 1}
    sink_points = [(net, x, y) for net, leaf in leaves.items() for x, y in leaf["sinks"]]
    sink_array = numpy.array([(x, y) for _, x, y in sink_points])
    clock_pins = defaultdict(list)
    hung = set()
    for island in islands:
        for name, kind, master, x, y, orient in island["cells"]:
            if kind != "flop":
                continue
            centre = numpy.array(island["types"]["flop"])
            distances = numpy.abs(sink_array - centre).sum(axis=1)
            for index in numpy.argsort(distances, kind="stable"):
                net = sink_points[index][0]
                if distances[index] > LEAF_REACH:
                    break
                if leaves[net]["loads"] < TIE_FANOUT:
                    leaves[net]["loads"] += 1
                    clock_pins[net].append(f"( {name} CLK )")
                    hung.add(name)
                    break

    # TIES
    nets = []
    for island in islands:
        names = {kind: name for name, kind, _, _, _, _ in island["cells"]}
        low = [names["tielo0"], names["tielo1"], names["tielo2"]]
        loads = {low_tie: [] for low_tie in low}
        high = []
        slot = 0
        for kind, master in ISLAND:
            macro = library.macros[master]
            for pin in sorted(name for name, (direction, _) in macro.pins.items() if direction == "INPUT"):
                if (kind, pin) == CLOCK_PIN:
                    if names[kind] not in hung:
                        high.append((names[kind], pin))
                    continue
                if (kind, pin) in HIGH_INPUTS:
                    high.append((names[kind], pin))
                    continue
                tie = low[slot // TIE_FANOUT]
                loads[tie].append((names[kind], pin))
                slot += 1
        if slot > len(low) * TIE_FANOUT:
            sys.exit("an island has more tied inputs than its ties can drive")
        for index, tie in enumerate(low):
            nets.append((f"spare_{island['number']:03d}_low{index}", (tie, TIE_LOW[1]), loads[tie]))
        if high:
            nets.append((f"spare_{island['number']:03d}_high", (names["tiehi"], TIE_HIGH[1]), high))
        new_components.extend(island["cells"])

    # PATCHED DEF
    gone = set(removed_fillers)
    head, rest = text.split("\nCOMPONENTS ", 1)
    count_line, rest = rest.split("\n", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    kept = [line for line in body.split("\n") if not (line.startswith("    - ") and line.split()[1].replace("\\", "") in gone)]
    kept_count = sum(1 for line in kept if line.startswith("    - "))
    lines = [f"    - {name} {master} + PLACED ( {round(x * design.units)} {round(y * design.units)} ) {orient} ;"
             for name, _, master, x, y, orient in new_components]
    components = f"\nCOMPONENTS {kept_count + len(lines)} ;\n" + "\n".join(kept + lines) + "\nEND COMPONENTS"
    text = head + components + tail
    head, rest = text.split("\nNETS ", 1)
    count_line, rest = rest.split("\n", 1)
    body, tail = rest.split("\nEND NETS", 1)
    net_count = int(count_line.split()[0])
    lines = body.split("\n")
    for index, line in enumerate(lines):
        if line.startswith("    - "):
            name = line.split()[1]
            if name in clock_pins:
                lines[index] = f"    - {name} " + " ".join(clock_pins[name]) + line[len(f"    - {name}"):]
    body = "\n".join(lines)
    net_lines = []
    for name, (tie, tie_pin), loads in nets:
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in [(tie, tie_pin)] + loads)
        net_lines.append(f"    - {name} {pins} + USE SIGNAL ;")
    text = head + f"\nNETS {net_count + len(nets)} ;\n" + body + "\n" + "\n".join(net_lines) + "\nEND NETS" + tail
    with open(args.out_def, "w") as handle:
        handle.write(text)

    # SPARE MAP
    with open(args.map, "w") as handle:
        handle.write("# instance type island x_um y_um orientation\n")
        for island in islands:
            for name, kind, master, x, y, orient in island["cells"]:
                handle.write(f"{name} {master} {island['number']} {x:.2f} {y:.2f} {orient}\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(name for name, _, _ in nets) + "\n")
    with open(args.reroute, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(clock_pins)))

    reach, cell = worst_cell(cells, islands)
    by_master = defaultdict(int)
    area = 0.0
    for name, kind, master, x, y, orient in new_components:
        by_master[master] += 1
        area += library.macros[master].width * ROW_HEIGHT
    spares = sum(count for master, count in by_master.items() if "tie" not in master)
    report = [
        f"islands: {len(islands)} ({len(islands) - added} on the lattice of radius {args.radius:g} um, "
        f"{added} added for the bound, {skipped} lattice points without room)",
        f"spare cells: {spares} ({100.0 * spares / len(cells):.2f}% of the {len(cells)} placed cells), tie cells: "
        f"{len(new_components) - spares}, tie nets: {len(nets)}",
        f"fillers removed: {len(gone)}",
        f"clock leaf nets that gain a spare flop: {len(clock_pins)}, spare flops on a leaf: {len(hung)}, "
        f"on the high tie: {len(islands) - len(hung)}",
        f"sites used: {round(area / ROW_HEIGHT / SITE)} ({area:.1f} um2)",
        f"largest distance from a cell to a full island: {reach:.1f} um at ({cell[0]:.1f}, {cell[1]:.1f}), bound {args.bound:g} um, "
        f"{int((reaches(cells, islands) > args.bound).sum())} cells beyond it",
        f"places without room for an island: {len(blocked)}" + "".join(f" ({x:.1f}, {y:.1f})" for x, y in blocked),
        "cells by type:",
    ] + [f"  {master:24} {count:5}" for master, count in sorted(by_master.items())]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
