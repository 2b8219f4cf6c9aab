#!/usr/bin/env python3
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import defread  # noqa: E402
from congestion_map import write_png  # noqa: E402
from lef import read_all  # noqa: E402
from rules_check import net_routes  # noqa: E402

SCALE = 1.0                   # pixels per um
MARK = 4                      # half width of a new cell's mark, in pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--nets", help="file of nets whose wiring is drawn, one a line")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    library = read_all(args.lef)
    design = defread.read(args.def_file)
    width, height = int(design.die[2] * SCALE) + 1, int(design.die[3] * SCALE) + 1
    pixels = numpy.full((height, width, 3), 255, numpy.uint8)
    with open(args.new_cells) as handle:
        new = {line.split()[0] for line in handle if line.strip()}

    def box(component):
        macro = library.macros.get(component["master"])
        if macro is None:
            return None
        x1, y1 = component["x"] * SCALE, component["y"] * SCALE
        if component["orient"] in ("E", "W", "FE", "FW"):
            x2, y2 = x1 + macro.height * SCALE, y1 + macro.width * SCALE
        else:
            x2, y2 = x1 + macro.width * SCALE, y1 + macro.height * SCALE
        return int(x1), int(y1), max(int(x2), int(x1) + 1), max(int(y2), int(y1) + 1)

    # SRAMs dark, start cells grey, fill left white
    marks = []
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith("sg13g2_fill_"):
            continue
        found = box(component)
        if found is None:
            continue
        x1, y1, x2, y2 = found
        if master.startswith("RM_IHPSG13"):
            pixels[y1:y2, x1:x2] = (90, 90, 110)
        elif name in new:
            marks.append(((x1 + x2) // 2, (y1 + y2) // 2))
        else:
            pixels[y1:y2, x1:x2] = (200, 200, 200)
    # WIRING OF THE LISTED NETS
    drawn = 0
    if args.nets:
        with open(args.nets) as handle:
            listed = {line.split()[0] for line in handle if line.strip()}
        routes = net_routes(open(args.def_file).read(), design.units)
        for name in listed:
            for _, (x1, y1, x2, y2), _ in routes.get(name, {"segments": []})["segments"]:
                left, right = int(x1 * SCALE) - 1, int(x2 * SCALE) + 2
                bottom, top = int(y1 * SCALE) - 1, int(y2 * SCALE) + 2
                pixels[max(bottom, 0):top, max(left, 0):right] = (20, 80, 220)
            drawn += name in routes
    for x, y in marks:
        pixels[max(y - MARK, 0):y + MARK + 1, max(x - MARK, 0):x + MARK + 1] = (220, 20, 20)
    write_png(args.png, pixels)
    print(f"picture: {len(marks)} cells marked of {len(new)} listed, {drawn} nets drawn, written to {args.png}")


if __name__ == "__main__":
    main()
