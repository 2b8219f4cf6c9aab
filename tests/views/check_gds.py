#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Abstract, ViewError, finish  # noqa: E402


def outline_layer(path):
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "DIEAREA":
            return int(fields[2]), int(fields[3])
    raise ViewError(f"{path} maps no DIEAREA layer")


def check(args, lines):
    failures = []
    layout = db.Layout()
    layout.read(args.gds)
    units = round(1 / layout.dbu)
    lef = Abstract(args.lef, units)
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"GDS {args.gds}: top cells {tops}, database unit {layout.dbu} um")
    if tops != [lef.name]:
        failures.append(f"the GDS's top cells are {tops}, the LEF's macro is {lef.name}")
        return failures
    top = layout.top_cell()
    number, datatype = outline_layer(args.layer_map)
    index = layout.find_layer(number, datatype)
    if index is None:
        failures.append(f"the GDS has no outline layer {number}/{datatype}")
        return failures
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    boxes = [polygon.bbox() for polygon in region.each()]
    want = db.Box(-lef.origin[0], -lef.origin[1], lef.size[0] - lef.origin[0], lef.size[1] - lef.origin[1])
    lines.append(f"outline {number}/{datatype}: {[box.to_s() for box in boxes]}; LEF {want.to_s()}")
    if len(boxes) != 1 or not region.is_box() or boxes[0] != want:
        failures.append(f"the GDS outline {[box.to_s() for box in boxes]} is not the LEF's {want.to_s()}")
    extent = top.bbox()
    lines.append(f"extent of all shapes: {extent.to_s()}")
    if not want.contains(extent.p1) or not want.contains(extent.p2):
        failures.append(f"shapes reach outside the outline: {extent.to_s()}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = [f"GDS check: {args.gds} against {args.lef}"]
    try:
        failures = check(args, lines)
    except (ViewError, OSError, RuntimeError, ValueError) as error:
        failures = [f"cannot run: {type(error).__name__}: {error}"]
    finish("GDS check", lines, failures, args.report)


if __name__ == "__main__":
    main()
