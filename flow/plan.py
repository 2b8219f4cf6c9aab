#!/usr/bin/env python3

import argparse
import fnmatch
import json
import math
import os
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
RECORD_SPAN = 100.0         # east edge for the record stream pins (portrait)

# THE PORTRAIT DERIVATIVE
# The block's area in a 1:1.4 outline. A 784 um bank no longer fits two
# abreast, so the bank rows stand up as columns: the banks turn R90, their pin
# edges face a vertical SAD channel, and the bank and current-block
# arrangement is the block's mirrored about the diagonal through the
# southwest corner. The core is the outline less the block's margins, on the
# site and row grid, so the east and north margins come out a little wider.
PORTRAIT_DIE = (1341.90, 1878.24)
PORTRAIT_CORE = (1320.48, 1852.2)
# The pins keep release 1.2's order and spacing on each edge: each group moves
# along its edge as one piece, by whole Metal2 tracks along the north and
# south edges and by whole periods of Metal5's reserved tracks along the west
# and east edges.
PIN_STEP = {"top": 0.48, "bottom": 0.48, "left": 1.68, "right": 1.68}

# SPARE ISLANDS DESIGNED IN
# Centres so that every row point lies within the radius of one. The row
# points are the rows' centre lines every SPARE_SAMPLE um, so a cell's centre
# lies within half a step of one. An island packs its spares into three rows
# centred on its centre, and its farthest spare stands 12.2 um off (the first
# portrait floorplan's islands that found room at their centres: x -8.4 to
# +5.0 um, one row either way). The radius is the 150 um bound less those
# two. A lattice point moves up to SPARE_MOVE um to find room.
SPARE_SAMPLE = 2.5
SPARE_ISLAND_SIZE = (32.0, 8.0)
SPARE_MOVE = 30.0
# A pin edge along the rows fills a few rows with its registers. Along an
# edge that stands up, the registers of the first portrait floorplan lay
# within 45 um of the SRAM's edge, halo included, for 98% of them (median
# 27 um, farthest 63 um); the island placement goes round the few beyond.
SPARE_REGISTER_DEPTH = (20.0, 35.0)
SPARE_PHASES = tuple((a / 4, b / 4) for a in range(4) for b in range(4))
# The edge that an SRAM's pins face in each orientation (its pins are on the
# south edge as drawn).
PIN_EDGE = {"R0": "bottom", "MX": "top", "R90": "right", "MXR90": "left"}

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


def landscape_places(by_role, core, site_width, row_height):
    """The block's arrangement: two rows of two banks around a horizontal SAD channel."""
    core_width = core[2] - core[0]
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
    # Soft blockage over the corridor keeps logic out but lets the clock tree's buffers in.
    corridor = [x0, y0, west_x - HALO, lower_y + bank_height]

    channel = upper_y - lower_y - bank_height
    return places, pins, corridor, spine, channel


def portrait_places(by_role, core, site_width, row_height):
    """The portrait arrangement: two columns of two banks around a vertical SAD channel.

    The block's rows become columns. The south row (banks 2 and 3) is the west
    column, bank 2 at the south end, and the north row (banks 0 and 1) the
    east column, so the banks that stood west now stand south. Each bank turns
    so that its pin edge faces the channel, the current-block SRAMs stand east
    of banks 0 and 1 with their pins east, and the clock corridor runs along
    the south edge under the west column. The vote SRAMs stand in the
    southeast corner with the record pins just north of them, and the cursor
    SRAM stands at the north edge east of the capture pins.
    """
    x0, y0, x1, y1 = core
    bank = by_role["bank0"][1]
    current = by_role["cur0"][1]
    vote = by_role["vote1"][1]
    cursor = by_role["cursor"][1]

    def place_x(value, up=False):
        return snap(value - x0, site_width, up) + x0

    def place_y(value, up=False):
        return snap(value - y0, row_height, up) + y0

    # A bank turned R90 is bank.height wide and bank.width tall.
    column_height = CORRIDOR + 2 * bank.width + SPINE + EDGE_CHANNEL
    if column_height > y1 - y0:
        sys.exit(f"plan: a bank column needs {column_height:.2f} um, the core is {y1 - y0:.2f} um tall")
    west_x = x0
    south_y = place_y(y0 + CORRIDOR, up=True)
    north_y = place_y(y1 - EDGE_CHANNEL - bank.width)
    spine = north_y - south_y - bank.width
    if spine < SPINE - 1e-6:
        sys.exit(f"plan: the spine is {spine:.2f} um once the banks are on the row grid")
    east_x = place_x(west_x + bank.height + CHANNEL, up=True)
    current_x = place_x(east_x + bank.height + STACK_GAP, up=True)
    # R90 puts an SRAM's pin edge east and MXR90 west, with the pins in the
    # same order up the edge, as MX and R0 keep it along the block's rows.
    places = {
        "bank2": (west_x, south_y, "R90"), "bank3": (west_x, north_y, "R90"),
        "bank0": (east_x, south_y, "MXR90"), "bank1": (east_x, north_y, "MXR90"),
        "cur0": (current_x, south_y, "R90"), "cur1": (current_x, north_y, "R90"),
    }
    current_east = current_x + current.height

    # The vote SRAMs stand in the southeast corner. Standing halfway up the
    # east edge, they left 156 um west of them for every north-south wire of
    # the east logic, and global routing overflowed there and in the margin
    # east of them.
    vote_x = place_x(x1 - EDGE_CHANNEL - vote.width)
    vote0_y = y0
    vote1_y = place_y(vote0_y + vote.height + VOTE_CHANNEL, up=True)
    places["vote0"] = (vote_x, vote0_y, "MX")
    places["vote1"] = (vote_x, vote1_y, "R0")
    # The record pins stand on the east edge just north of the vote SRAMs,
    # beside the decision unit. Between the vote SRAMs, every record wire
    # from the decision unit ran south past vote1 through the 31 um between
    # it and the die edge, and global routing overflowed there (52 of 55
    # overflowing gcell edges, x 1,300 to 1,342 um, y 200 to 350 um).
    record_start = vote1_y + vote.height + HALO + PIN_GAP
    # The capture pins stand over the logic east of the current-block column,
    # and the cursor SRAM just east of them.
    capture_start = current_east + HALO + PIN_GAP
    capture_end = capture_start + CAPTURE_SPAN
    cursor_x = place_x(capture_end + PIN_GAP, up=True)
    cursor_y = place_y(y1 - cursor.height)
    places["cursor"] = (cursor_x, cursor_y, "R0")
    if vote_x < current_east + 4 * HALO or cursor_x + cursor.width > vote_x and cursor_y < vote1_y + vote.height:
        sys.exit("plan: the vote or cursor SRAMs run into the current-block column")

    # PIN REGIONS
    # Die coordinates along each edge, as for the block; the regions bound the
    # moved groups of release 1.2's pins.
    # The fabric pins stand over the SAD channel, where the fetcher's staging
    # buffer writes the banks; the channel is shorter than the block's fabric
    # span, so those pins close up.
    channel_west = west_x + bank.height + HALO
    channel_east = east_x - HALO
    fabric_start = channel_west + PIN_GAP
    fabric_end = channel_east - PIN_GAP
    pins = [
        {"group": "core_clock", "edge": "bottom", "ports": ["core_clk", "core_rst_n"],
         "from": x0 + PIN_GAP, "to": x0 + CORRIDOR - PIN_GAP},
        {"group": "scan", "edge": "bottom", "ports": ["scan_en", "test_mode", "scan_in*", "scan_out*"],
         "from": channel_west + PIN_GAP, "to": channel_east - PIN_GAP},
        {"group": "fabric", "edge": "top", "ports": ["fab_*"], "from": fabric_start, "to": fabric_end},
        {"group": "capture", "edge": "top", "ports": ["cap_*"], "from": capture_start, "to": capture_end},
        {"group": "record", "edge": "right", "ports": ["rec_*"],
         "from": record_start, "to": record_start + RECORD_SPAN},
        {"group": "ring", "edge": "left", "ports": ["ring_*"],
         "from": south_y + bank.width + HALO + PIN_GAP, "to": north_y - HALO - PIN_GAP},
    ]
    corridor = [x0, y0, west_x + bank.height, south_y - HALO]
    return places, pins, corridor, spine, east_x - west_x - bank.height


def edge_of(x, y, die):
    """The die edge that a pin centre lies on."""
    distances = {"left": x - die[0], "bottom": y - die[1], "right": die[2] - x, "top": die[3] - y}
    return min(distances, key=distances.get)


def move_pins(table, regions, old_die, die):
    """Release 1.2's pins moved onto the portrait outline.

    Pins stay on their edge. The north and east edges move with the die's
    top and right sides; along the edge, each region's pins move together by
    the smallest whole step that brings them inside the region, so the order
    and spacing on every edge are release 1.2's.
    """
    pins = []
    for line in open(table):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x, y, width, height = line.split()
        pins.append([name, layer, float(x), float(y), width, height])
    moved = []
    placed = set()
    for region in regions:
        members = [pin for pin in pins if any(fnmatch.fnmatchcase(pin[0], pattern) for pattern in region["ports"])]
        if not members:
            sys.exit(f"plan: no pin of release 1.2's table matches {region['ports']}")
        along = 2 if region["edge"] in ("top", "bottom") else 3
        for pin in members:
            if edge_of(pin[2], pin[3], old_die) != region["edge"]:
                sys.exit(f"plan: {pin[0]} is on the {edge_of(pin[2], pin[3], old_die)} edge in release 1.2, "
                         f"not the {region['edge']}")
        low = min(pin[along] for pin in members)
        high = max(pin[along] for pin in members)
        step = PIN_STEP[region["edge"]]
        if high - low > region["to"] - region["from"]:
            # Too long for its region: the group keeps its order at the
            # widest even pitch of whole steps that fits, two steps at least.
            members.sort(key=lambda pin: pin[along])
            pitch = step * math.floor((region["to"] - region["from"]) / (len(members) - 1) / step + 1e-9)
            if pitch < 2 * step - 1e-9:
                sys.exit(f"plan: the {region['group']} pins do not fit their region at two steps apart")
            start = region["from"] + ((region["to"] - region["from"]) - pitch * (len(members) - 1)) / 2
            start = step * math.ceil(start / step - 1e-9)
            for index, pin in enumerate(members):
                pin[along] = start + index * pitch
            region["pitch"] = round(pitch, 4)
            low, high = members[0][along], members[-1][along]
        shift = 0.0
        if low < region["from"] or high > region["to"]:
            shift = step * round(((region["from"] + region["to"]) / 2 - (low + high) / 2) / step)
            if low + shift < region["from"] - 1e-6:
                shift += step * math.ceil((region["from"] - low - shift) / step - 1e-9)
            if high + shift > region["to"] + 1e-6:
                shift -= step * math.ceil((high + shift - region["to"]) / step - 1e-9)
        region["shift"] = round(shift, 4)
        for name, layer, x, y, width, height in members:
            if name in placed:
                sys.exit(f"plan: {name} falls in two pin regions")
            placed.add(name)
            if region["edge"] == "right":
                x = die[2] - (old_die[2] - x)
            if region["edge"] == "top":
                y = die[3] - (old_die[3] - y)
            if along == 2:
                x += shift
            else:
                y += shift
            moved.append(f"{name} {layer} {x:.3f} {y:.3f} {width} {height}")
    missing = sorted(pin[0] for pin in pins if pin[0] not in placed)
    if missing:
        sys.exit(f"plan: no pin region takes {missing[:5]}")
    return moved


def spare_centres(core, macros, corridor, radius, halo, row_height):
    """Island centres: every point of the rows within radius um (Manhattan) of one.

    The rows' centre lines are sampled every SPARE_SAMPLE um, leaving out
    the SRAMs with their halos (to the core edge where the floorplan's
    blockage reaches it) and the clock corridor. A centre may stand where an
    island fits off those and off the SRAMs' pin register rows. For each
    lattice phase in SPARE_PHASES (and none), centres start on a lattice of
    diamonds of that radius, each moved to the nearest allowed point within
    SPARE_MOVE um; points left uncovered then get centres one by one, the
    one that covers most of them first (counted for every allowed point at
    once by a correlation with the diamond); and centres whose points all
    have another are dropped, the latest first. The phase with the fewest
    centres wins, the first in the list on a tie.
    """
    import numpy
    x0, y0, x1, y1 = core
    blocked = []
    fronts = []
    for item in macros:
        turned = item["orientation"] in ("R90", "R270", "MXR90", "MYR90")
        w, h = (item["height"], item["width"]) if turned else (item["width"], item["height"])
        x, y = item["x"], item["y"]
        bx1, by1, bx2, by2 = x - halo, y - halo, x + w + halo, y + h + halo
        if x - x0 < 3 * halo:
            bx1 = x0
        if y - y0 < 3 * halo:
            by1 = y0
        if x1 - (x + w) < 3 * halo:
            bx2 = x1
        if y1 - (y + h) < 3 * halo:
            by2 = y1
        blocked.append((bx1, by1, bx2, by2))
        # No island goes in front of an SRAM's pin edge, where its registers
        # are fixed before the islands.
        edge = PIN_EDGE[item["orientation"]]
        depth = halo + SPARE_REGISTER_DEPTH[edge in ("left", "right")]
        fronts.append({"bottom": (x, y - depth, x + w, y), "top": (x, y + h, x + w, y + h + depth),
                       "right": (x + w, y, x + w + depth, y + h), "left": (x - depth, y, x, y + h)}[edge])
    blocked.append(tuple(corridor))

    step = SPARE_SAMPLE
    xs = numpy.arange(x0 + step / 2, x1, step)
    ys = numpy.arange(y0 + row_height / 2, y1, row_height)
    shape = (len(ys), len(xs))
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    points = numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1)

    def outside(boxes, margin_x=0.0, margin_y=0.0):
        ok = ((points[:, 0] - margin_x >= x0) & (points[:, 0] + margin_x <= x1)
              & (points[:, 1] - margin_y >= y0) & (points[:, 1] + margin_y <= y1))
        for bx1, by1, bx2, by2 in boxes:
            ok &= ~((points[:, 0] + margin_x > bx1) & (points[:, 0] - margin_x < bx2)
                    & (points[:, 1] + margin_y > by1) & (points[:, 1] - margin_y < by2))
        return ok

    samples = outside(blocked).reshape(shape)
    margin_x, margin_y = SPARE_ISLAND_SIZE[0] / 2, SPARE_ISLAND_SIZE[1] / 2
    allowed = numpy.flatnonzero(outside(blocked, margin_x, margin_y) & outside(fronts, margin_x, margin_y))
    reach_x = int(numpy.floor(radius / step + 1e-9))
    reach_y = int(numpy.floor(radius / row_height + 1e-9))
    offset_y, offset_x = numpy.mgrid[-reach_y:reach_y + 1, -reach_x:reach_x + 1]
    diamond = numpy.abs(offset_x) * step + numpy.abs(offset_y) * row_height <= radius + 1e-6
    size = (shape[0] + 2 * reach_y, shape[1] + 2 * reach_x)
    diamond_spectrum = numpy.fft.rfft2(diamond.astype(float), size)

    def diamond_at(index):
        iy, ix = divmod(int(index), shape[1])
        mask = numpy.zeros(shape, dtype=bool)
        ya, yb = max(iy - reach_y, 0), min(iy + reach_y + 1, shape[0])
        xa, xb = max(ix - reach_x, 0), min(ix + reach_x + 1, shape[1])
        mask[ya:yb, xa:xb] = diamond[ya - iy + reach_y:yb - iy + reach_y, xa - ix + reach_x:xb - ix + reach_x]
        return mask

    def counts(uncovered):
        full = numpy.fft.irfft2(numpy.fft.rfft2(uncovered.astype(float), size) * diamond_spectrum, size)
        return numpy.rint(full[reach_y:reach_y + shape[0], reach_x:reach_x + shape[1]]).ravel()[allowed]

    def prune(chosen):
        masks = [diamond_at(index) for index in chosen]
        times = numpy.sum(masks, axis=0)
        keep = [True] * len(chosen)
        for index in range(len(chosen) - 1, -1, -1):
            if (times[masks[index] & samples] >= 2).all():
                keep[index] = False
                times -= masks[index]
        return [index for index, kept in zip(chosen, keep) if kept]

    best = None
    for phase in (None,) + SPARE_PHASES:
        chosen = []
        covered = numpy.zeros(shape, dtype=bool)
        if phase is not None:
            y = y0 + radius / 2 - phase[1] * radius
            row = 0
            while y < y1 + radius / 2:
                x = x0 + radius / 2 - phase[0] * 2 * radius + (radius if row % 2 else 0)
                while x < x1 + radius:
                    distance = numpy.abs(points[allowed] - (x, y)).sum(axis=1)
                    nearest = int(distance.argmin())
                    if distance[nearest] <= SPARE_MOVE and allowed[nearest] not in chosen:
                        chosen.append(allowed[nearest])
                        covered |= diamond_at(allowed[nearest])
                    x += 2 * radius
                y += radius
                row += 1
        while (samples & ~covered).any():
            count = counts(samples & ~covered)
            pick = int(count.argmax())
            if count[pick] == 0:
                left = points[(samples & ~covered).ravel()]
                sys.exit(f"plan: {len(left)} row points have no island centre within reach, first {left[:3].tolist()}")
            chosen.append(allowed[pick])
            covered |= diamond_at(allowed[pick])
        chosen = prune(chosen)
        if best is None or len(chosen) < len(best):
            best = chosen
    centres = [(round(float(points[index][0]), 2), round(float(points[index][1]), 2)) for index in best]
    return sorted(centres, key=lambda c: (c[1], c[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--shape", choices=("landscape", "portrait"), default="landscape")
    parser.add_argument("--pins-from", help="pin table whose order and spacing each edge keeps (portrait)")
    parser.add_argument("--pin-table", help="pin table written for the portrait outline")
    parser.add_argument("--spare-radius", type=float, help="designs spare islands in, each row point within this many um of one")
    args = parser.parse_args()
    if args.shape == "portrait" and not (args.pins_from and args.pin_table):
        sys.exit("plan: the portrait outline takes its pins from --pins-from and writes --pin-table")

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
    core_width, core_height = PORTRAIT_CORE if args.shape == "portrait" else FROZEN_CORE
    if snap(core_width, grid_x) != core_width or snap(core_height, row_height) != core_height:
        sys.exit(f"plan: the frozen core {core_width} x {core_height} um is off the site grid")
    die = [0.0, 0.0, round(core_width + 2 * MARGIN_X, 4), round(core_height + 2 * MARGIN_Y, 4)]
    if args.shape == "portrait":
        die = [0.0, 0.0, *PORTRAIT_DIE]
        if die[2] < core_width + 2 * MARGIN_X - 1e-6 or die[3] < core_height + 2 * MARGIN_Y - 1e-6:
            sys.exit(f"plan: the portrait core {core_width} x {core_height} um leaves less than the block's margins")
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

    if args.shape == "portrait":
        places, pins, corridor, spine, channel = portrait_places(by_role, core, site_width, row_height)
    else:
        places, pins, corridor, spine, channel = landscape_places(by_role, core, site_width, row_height)

    macro_places = []
    for role, (x, y, orientation) in places.items():
        name, cell = by_role[role]
        macro_places.append({
            "role": role, "instance": name, "master": cell.name, "x": round(x, 4), "y": round(y, 4),
            "orientation": orientation, "width": cell.width, "height": cell.height,
        })

    for region in pins:
        region["from"] = round(region["from"], 2)
        region["to"] = round(region["to"], 2)
    if args.shape == "portrait":
        block_die = [0.0, 0.0, round(FROZEN_CORE[0] + 2 * MARGIN_X, 4), round(FROZEN_CORE[1] + 2 * MARGIN_Y, 4)]
        moved = move_pins(args.pins_from, pins, block_die, die)
        with open(args.pin_table, "w") as out:
            out.write(f"# Generated by flow/plan.py from {args.pins_from} for the portrait outline: do not edit.\n")
            out.write("# pin, layer, center x and y, width and height (um)\n")
            out.write("\n".join(moved) + "\n")

    spare_islands = None
    if args.spare_radius:
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
        from spares import ISLAND, TIE_FANOUT, TIE_HIGH, TIE_LOW
        centres = spare_centres(core, macro_places, corridor, args.spare_radius, HALO, row_height)
        spare_islands = {"radius": args.spare_radius, "centres": centres, "mix": ISLAND,
                         "tie_low": TIE_LOW, "tie_high": TIE_HIGH, "tie_fanout": TIE_FANOUT}

    plan = {
        "design": {"netlist": args.netlist, "cells": sum(masters.values()), "flops": flops,
                   "padded_cells": padded},
        "targets": {"utilization": UTILIZATION, "aspect": ASPECT if args.shape == "landscape" else round(1 / ASPECT, 4),
                    "halo": HALO},
        "area_um2": {"cells": round(cell_area, 1), "scan": round(scan_area, 1),
                     "padding": round(padding_area, 1), "macros": round(macro_area, 1),
                     "core": round(core_width * core_height, 1)},
        "derived_core": [derived_width, derived_height],
        "utilization": round((logic_area + macro_area) / (core_width * core_height), 4),
        "die": die, "core": core, "spine": round(spine, 2), "channel": round(channel, 2),
        "macros": macro_places, "pins": pins, "corridor": [round(v, 2) for v in corridor],
    }
    if spare_islands:
        plan["spare_islands"] = spare_islands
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
        if args.shape == "portrait":
            out.write(f"set plan_pin_table {args.pin_table}\n")
        if spare_islands:
            out.write("set plan_spare_centres {\n")
            for x, y in spare_islands["centres"]:
                out.write(f"  {{{x} {y}}}\n")
            out.write("}\n")
            out.write(f"set plan_spare_mix {{{' '.join(f'{{{kind} {master}}}' for kind, master in ISLAND)}}}\n")
            out.write(f"set plan_spare_ties {{{{{' '.join(TIE_LOW)}}} {{{' '.join(TIE_HIGH)}}} {TIE_FANOUT}}}\n")

    print(f"plan: {plan['design']['cells']} cells ({flops} flip-flops, {padded} padded), "
          f"cells {cell_area / 1e6:.3f} + scan {scan_area / 1e6:.3f} + padding {padding_area / 1e6:.3f} "
          f"+ macros {macro_area / 1e6:.3f} mm2")
    print(f"plan: core {core_width:.2f} x {core_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {plan['utilization']:.1%}, spine {spine:.2f} um, channel {plan['channel']:.2f} um")
    print(f"plan: this netlist alone would derive a core of {derived_width:.2f} x {derived_height:.2f} um")


if __name__ == "__main__":
    main()
