#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import Counter

from lef import read_all, scan_twin

# FLOORPLAN TARGETS
UTILIZATION = 0.52          # cells with padding and macros over the core
ASPECT = 1.4                # outline width over height
MARGIN_X = 10.08            # die edge to core, 21 sites
MARGIN_Y = 11.34            # three rows, since rows count from the die's edge
PADDING_SITES = 2           # one site each side of a cell with six or more signal pins
PADDED_PIN_COUNT = 6

# The outline was fixed at RTL freeze, from that netlist's area. Later netlists
# go into the same outline, and the size they would derive is only reported.
FROZEN_CORE = (1858.08, 1319.22)

# FLOORPLAN GEOMETRY
CORRIDOR = 40.0             # clock corridor west of the lower bank row
SPINE = 200.0               # between the two banks of a row
CHANNEL = 400.0             # SAD channel between the bank rows
HALO = 10.0                 # placement keep-out round each macro
EDGE_CHANNEL = 20.16        # routing channel between the east SRAMs and the core edge
STACK_GAP = 5.0             # between a bank and the current-block SRAM above it
VOTE_CHANNEL = 100.0        # decision logic between the two vote SRAMs
CURSOR_GAP = 60.0           # cursor SRAM to the vote SRAMs
CAPTURE_SPAN = 160.0        # north edge for the capture stream pins
FABRIC_SPAN = 420.0         # north edge for the fabric read port pins
RING_SPAN = 240.0           # west edge for the register ring pins
PIN_GAP = 10.0

ROLES = {
    "bank0": "u_bank0", "bank1": "u_bank1", "bank2": "u_bank2", "bank3": "u_bank3",
    "cur0": "u_cur0", "cur1": "u_cur1", "cursor": "u_cursor", "vote0": "u_vote0", "vote1": "u_vote1",
}


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
    masters = Counter()
    names = {}
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[match.group(1)] += 1
            names.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
    return masters, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    library = read_all(args.lef)
    site_width, row_height = library.sites["CoreSite"]
    grid_x = site_width * 7           # 3.36 um, a multiple of both track pitches
    masters, names = read_netlist(args.netlist)

    # AREA
    cell_area = scan_area = padding_area = macro_area = 0.0
    flops = padded = 0
    macros = {}
    for master, count in masters.items():
        if master not in library.macros:
            sys.exit(f"plan: {master} is in the netlist but in no LEF")
        cell = library.macros[master]
        if cell.cell_class.startswith("BLOCK"):
            macro_area += cell.area * count
            for name in names[master]:
                macros[name] = cell
            continue
        cell_area += cell.area * count
        twin = scan_twin(library, master)
        if twin:
            flops += count
            scan_area += (library.macros[twin].area - cell.area) * count
            cell = library.macros[twin]
        if len(cell.signal_pins()) >= PADDED_PIN_COUNT:
            padded += count
            padding_area += PADDING_SITES * site_width * row_height * count
    logic_area = cell_area + scan_area + padding_area
    core_area = (logic_area + macro_area) / UTILIZATION

    # OUTLINE
    # (W - 2mx)(W / aspect - 2my) = core area, solved for the die width W.
    a = 1.0 / ASPECT
    b = -2 * (MARGIN_X / ASPECT + MARGIN_Y)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    die_width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    derived_width = snap(die_width - 2 * MARGIN_X + grid_x / 2, grid_x)
    derived_height = snap((die_width / ASPECT) - 2 * MARGIN_Y + row_height / 2, row_height)
    core_width, core_height = FROZEN_CORE
    if snap(core_width, grid_x) != core_width or snap(core_height, row_height) != core_height:
        sys.exit(f"plan: the frozen core {core_width} x {core_height} um is off the site grid")
    die = [0.0, 0.0, round(core_width + 2 * MARGIN_X, 4), round(core_height + 2 * MARGIN_Y, 4)]
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 4), round(MARGIN_Y + core_height, 4)]

    # MACROS BY ROLE
    by_role = {}
    for role, key in ROLES.items():
        found = [name for name in macros if re.search(rf"(^|[./]){key}([./]|$)", name)]
        if len(found) != 1:
            sys.exit(f"plan: {len(found)} SRAM instances match {key}: {found}")
        by_role[role] = (found[0], macros[found[0]])
    if len(macros) != len(ROLES):
        sys.exit(f"plan: the netlist holds {len(macros)} SRAMs, the floorplan places {len(ROLES)}")

    bank_width = by_role["bank0"][1].width
    bank_height = by_role["bank0"][1].height
    row_width = CORRIDOR + 2 * bank_width + SPINE
    if row_width > core_width:
        sys.exit(f"plan: a bank row needs {row_width:.2f} um, the core at "
                 f"{UTILIZATION:.0%} is {core_width:.2f} um wide")
    # Places are snapped to the row and site grid so that macro edges and rows line up.
    x0, y0, x1, y1 = core

    def place_x(value, up=False):
        return snap(value - x0, site_width, up) + x0

    def place_y(value, up=False):
        return snap(value - y0, row_height, up) + y0

    places = {}
    lower_y = y0
    upper_y = place_y(y0 + bank_height + CHANNEL, up=True)
    # The east banks stand one routing channel short of the core edge, so
    # that no strip of rows is left beyond them that only long wires could
    # reach, and the spine takes the rest of the width. Without the channel,
    # the east halves of the current rows and the record stream crowd the
    # die's margin.
    west_x = place_x(x0 + CORRIDOR, up=True)
    east_x = place_x(x1 - EDGE_CHANNEL - bank_width)
    spine = east_x - west_x - bank_width
    if spine < SPINE - 1e-6:
        sys.exit(f"plan: the spine is {spine:.2f} um once the banks are on the site grid")
    places["bank2"] = (west_x, lower_y, "MX")
    places["bank3"] = (east_x, lower_y, "MX")
    places["bank0"] = (west_x, upper_y, "R0")
    places["bank1"] = (east_x, upper_y, "R0")
    current_y = place_y(upper_y + bank_height + STACK_GAP, up=True)
    places["cur0"] = (west_x, current_y, "MX")
    places["cur1"] = (east_x, current_y, "MX")

    vote = by_role["vote1"][1]
    vote_x = place_x(x1 - EDGE_CHANNEL - vote.width)
    vote1_y = place_y(y1 - vote.height)
    vote0_y = place_y(vote1_y - VOTE_CHANNEL - vote.height)
    places["vote1"] = (vote_x, vote1_y, "R0")
    places["vote0"] = (vote_x, vote0_y, "MX")
    cursor = by_role["cursor"][1]
    cursor_x = place_x(vote_x - CURSOR_GAP - cursor.width)
    places["cursor"] = (cursor_x, place_y(y1 - cursor.height), "R0")

    current_top = current_y + by_role["cur0"][1].height
    if vote0_y < current_top + 4 * HALO:
        sys.exit(f"plan: the vote SRAMs reach down to {vote0_y:.2f} um, into the current-block row "
                 f"that ends at {current_top:.2f} um")

    macro_places = []
    for role, (x, y, orientation) in places.items():
        name, cell = by_role[role]
        macro_places.append({
            "role": role, "instance": name, "master": cell.name, "x": round(x, 4), "y": round(y, 4),
            "orientation": orientation, "width": cell.width, "height": cell.height,
        })

    # PIN REGIONS
    # Die coordinates along each edge: x for north and south, y for east and west.
    capture_end = cursor_x - PIN_GAP
    capture_start = capture_end - CAPTURE_SPAN
    fabric_end = capture_start - PIN_GAP
    fabric_start = max(x0 + PIN_GAP, fabric_end - FABRIC_SPAN)
    north_low = current_top + HALO
    ring_middle = (north_low + vote0_y) / 2
    scan_start = west_x + bank_width + PIN_GAP
    pins = [
        {"group": "core_clock", "edge": "bottom", "ports": ["core_clk", "core_rst_n"],
         "from": x0 + PIN_GAP, "to": x0 + CORRIDOR - PIN_GAP},
        {"group": "scan", "edge": "bottom", "ports": ["scan_en", "test_mode", "scan_in*", "scan_out*"],
         "from": scan_start, "to": scan_start + spine - 2 * PIN_GAP},
        {"group": "fabric", "edge": "top", "ports": ["fab_*"], "from": fabric_start, "to": fabric_end},
        {"group": "capture", "edge": "top", "ports": ["cap_*"], "from": capture_start, "to": capture_end},
        {"group": "record", "edge": "right", "ports": ["rec_*"],
         "from": vote0_y + vote.height + PIN_GAP, "to": vote1_y - PIN_GAP},
        {"group": "ring", "edge": "left", "ports": ["ring_*"],
         "from": ring_middle - RING_SPAN / 2, "to": ring_middle + RING_SPAN / 2},
    ]
    for region in pins:
        region["from"] = round(region["from"], 2)
        region["to"] = round(region["to"], 2)

    # Soft blockage over the corridor keeps logic out but lets the clock tree's buffers in.
    corridor = [x0, y0, west_x - HALO, lower_y + bank_height]

    plan = {
        "design": {"netlist": args.netlist, "cells": sum(masters.values()), "flops": flops,
                   "padded_cells": padded},
        "targets": {"utilization": UTILIZATION, "aspect": ASPECT, "halo": HALO},
        "area_um2": {"cells": round(cell_area, 1), "scan": round(scan_area, 1),
                     "padding": round(padding_area, 1), "macros": round(macro_area, 1),
                     "core": round(core_width * core_height, 1)},
        "derived_core": [derived_width, derived_height],
        "utilization": round((logic_area + macro_area) / (core_width * core_height), 4),
        "die": die, "core": core, "spine": round(spine, 2), "channel": round(upper_y - lower_y - bank_height, 2),
        "macros": macro_places, "pins": pins, "corridor": [round(v, 2) for v in corridor],
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set plan_die {{{' '.join(map(str, die))}}}\n")
        out.write(f"set plan_core {{{' '.join(map(str, core))}}}\n")
        out.write(f"set plan_halo {HALO}\n")
        out.write(f"set plan_corridor {{{' '.join(map(str, plan['corridor']))}}}\n")
        out.write("set plan_macros {\n")
        for item in macro_places:
            out.write(f"  {{{ROLES[item['role']]} {item['master']} {item['x']} {item['y']} {item['orientation']}}}\n")
        out.write("}\n")
        out.write("set plan_pins {\n")
        for region in pins:
            out.write(f"  {{{region['edge']} {region['from']} {region['to']} {{{' '.join(region['ports'])}}}}}\n")
        out.write("}\n")

    print(f"plan: {plan['design']['cells']} cells ({flops} flip-flops, {padded} padded), "
          f"cells {cell_area / 1e6:.3f} + scan {scan_area / 1e6:.3f} + padding {padding_area / 1e6:.3f} "
          f"+ macros {macro_area / 1e6:.3f} mm2")
    print(f"plan: core {core_width:.2f} x {core_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {plan['utilization']:.1%}, spine {spine:.2f} um, channel {plan['channel']:.2f} um")
    print(f"plan: this netlist alone would derive a core of {derived_width:.2f} x {derived_height:.2f} um")


if __name__ == "__main__":
    main()
