#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import defread
from lef import read_all

# FLOORPLAN TARGETS
UTILIZATION = (0.51, 0.53)       # 52% starting utilization, cells with padding and SRAMs
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
HALO = 10.0
CORRIDOR = 40.0
SPINE = 200.0
CHANNEL = 400.0
CORNER_SPAN = 0.05               # share of the width that counts as the southwest corner
PADDED_PIN_COUNT = 6

# Edge of each port group. Ports are matched in this order.
PIN_EDGES = [
    ("core_clk", "south"), ("core_rst_n", "south"),
    ("fab_*", "north"), ("cap_*", "north"),
    ("rec_*", "east"),
    ("ring_*", "west"),
    ("scan_*", "south"), ("test_mode", "south"),
]

# Orientation of each SRAM and the side its pins must face once placed.
SRAMS = {
    "u_bank0": ("R0", "down"), "u_bank1": ("R0", "down"),
    "u_bank2": ("MX", "up"), "u_bank3": ("MX", "up"),
    "u_cur0": ("MX", "up"), "u_cur1": ("MX", "up"),
    "u_cursor": (None, "down"), "u_vote0": (None, None), "u_vote1": (None, None),
}

# THE PORTRAIT DERIVATIVE
# The block's arrangement mirrored about the diagonal through the southwest
# corner: the bank rows stand as columns around a vertical SAD channel, the
# banks turned R90 with their pins facing it, and the current-block SRAMs east
# of banks 0 and 1 with their pins east. Its starting utilization takes in
# the spare islands that it designs in.
PORTRAIT = {
    "aspect": 1 / 1.4,
    "utilization": (0.51, 0.55),
    "srams": {
        "u_bank0": ("MXR90", "west"), "u_bank1": ("MXR90", "west"),
        "u_bank2": ("R90", "east"), "u_bank3": ("R90", "east"),
        "u_cur0": ("R90", "east"), "u_cur1": ("R90", "east"),
        "u_cursor": (None, "down"), "u_vote0": (None, None), "u_vote1": (None, None),
    },
}

# SCAN TARGETS
CHAINS = {"core_clk": 7, "ring_clk": 1}

# ROUTING LAYERS
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"
RESERVED_LAYER = "Metal5"
RESERVED_PERIOD = 4

faults = []
notes = []
SHAPE = "landscape"


def fault(text):
    faults.append(text)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


FLIPS = {
    "N": {}, "R0": {},
    "FS": {"bottom": "top", "top": "bottom"}, "MX": {"bottom": "top", "top": "bottom"},
    "FN": {"left": "right", "right": "left"}, "MY": {"left": "right", "right": "left"},
    "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
}
# Quarter turns: R90 (W) and MXR90 (FW) and their opposites.
TURNS = {
    "W": {"bottom": "right", "right": "top", "top": "left", "left": "bottom"},
    "R90": {"bottom": "right", "right": "top", "top": "left", "left": "bottom"},
    "E": {"bottom": "left", "left": "top", "top": "right", "right": "bottom"},
    "R270": {"bottom": "left", "left": "top", "top": "right", "right": "bottom"},
    "FW": {"bottom": "left", "left": "bottom", "top": "right", "right": "top"},
    "MXR90": {"bottom": "left", "left": "bottom", "top": "right", "right": "top"},
    "FE": {"bottom": "right", "right": "bottom", "top": "left", "left": "top"},
    "MYR90": {"bottom": "right", "right": "bottom", "top": "left", "left": "top"},
}
DEF_NAMES = {"MX": "FS", "R0": "N", "R90": "W", "MXR90": "FW"}
FLIPS.update(TURNS)
FACING = {"bottom": "down", "top": "up", "left": "west", "right": "east"}


def pin_side(component, macro):
    edge = macro.pin_edge()
    if edge is None or component["orient"] not in FLIPS:
        return None
    return FACING[FLIPS[component["orient"]].get(edge, edge)]


def check_outline(floorplan, library):
    x0, y0, x1, y1 = floorplan.die
    aspect = (x1 - x0) / (y1 - y0)
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fault(f"outline is {aspect:.3f}:1, not {ASPECT}:1")
    core = core_box(floorplan)
    outline_core = (core[2] - core[0]) * (core[3] - core[1])
    cells = padding = macros = 0.0
    for name, component in floorplan.components.items():
        macro = library.macros.get(component["master"])
        if macro is None:
            fault(f"{name}: master {component['master']} is in no LEF")
            continue
        if macro.cell_class.startswith("BLOCK"):
            macros += macro.area
            continue
        if macro.cell_class.startswith("CORE"):
            cells += macro.area
            if len(macro.signal_pins()) >= PADDED_PIN_COUNT:
                site_width = library.sites["CoreSite"][0]
                padding += 2 * site_width * macro.height
    utilization = (cells + padding + macros) / outline_core
    notes.append(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um ({aspect:.3f}:1), core {core[2] - core[0]:.2f} x "
                 f"{core[3] - core[1]:.2f} um, starting utilization {utilization:.1%} "
                 f"(cells {cells / 1e6:.3f}, padding {padding / 1e6:.3f}, SRAMs {macros / 1e6:.3f} mm2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fault(f"starting utilization {utilization:.1%} is outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")


def core_box(design):
    xs = [x for x, _, _, _ in design.rows] + [x + count * step for x, _, count, step in design.rows]
    ys = sorted(set(y for _, y, _, _ in design.rows))
    return (min(xs), ys[0], max(xs), ys[-1] + (ys[1] - ys[0]))


def sram_roles(design, library):
    roles = {}
    for name, component in design.components.items():
        macro = library.macros.get(component["master"])
        if macro and macro.cell_class.startswith("BLOCK"):
            found = [key for key in SRAMS if re.search(rf"(^|[./]){key}([./]|$)", name)]
            if len(found) != 1:
                fault(f"SRAM {name} matches {found or 'no role'}")
                continue
            roles[found[0]] = (name, component, macro)
    for key in SRAMS:
        if key not in roles:
            fault(f"no SRAM for {key}")
    return roles


def check_macros(design, library, roles):
    die = design.die
    boxes = {}
    for key, (name, component, macro) in roles.items():
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            fault(f"{name} is {component['status']}, not fixed")
            continue
        box = placed_box(component, macro)
        boxes[key] = box
        orient, facing = SRAMS[key]
        if orient and component["orient"] not in (orient, DEF_NAMES[orient]):
            fault(f"{name} is {component['orient']}, the floorplan asks for {orient}")
        side = pin_side(component, macro)
        if facing and side != facing:
            fault(f"{name} has its pins {side}, they must face {facing}")

    # Pins never face the outline or another SRAM across less than two halos.
    for key, box in boxes.items():
        name, component, macro = roles[key]
        side = pin_side(component, macro)
        reach = {"up": (box[0], box[3], box[2], box[3] + 2 * HALO),
                 "east": (box[2], box[1], box[2] + 2 * HALO, box[3]),
                 "west": (box[0] - 2 * HALO, box[1], box[0], box[3])}.get(side, (box[0], box[1] - 2 * HALO, box[2], box[1]))
        if reach[0] < die[0] or reach[1] < die[1] or reach[2] > die[2] or reach[3] > die[3]:
            fault(f"{name} has its pins on the outline")
        for other, other_box in boxes.items():
            if other != key and overlaps(reach, other_box):
                fault(f"{name} has its pins against {roles[other][0]}")

    if SHAPE == "portrait" and all(key in boxes for key in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")):
        core = core_box(design)
        spine = boxes["u_bank3"][1] - boxes["u_bank2"][3]
        channel = boxes["u_bank0"][0] - boxes["u_bank2"][2]
        corridor = boxes["u_bank2"][1] - core[1]
        notes.append(f"corridor {corridor:.2f} um, spine {spine:.2f} um, SAD channel {channel:.2f} um")
        if corridor < CORRIDOR:
            fault(f"clock corridor is {corridor:.2f} um, under {CORRIDOR} um")
        if spine < SPINE:
            fault(f"spine is {spine:.2f} um, under {SPINE} um")
        if channel < CHANNEL:
            fault(f"SAD channel is {channel:.2f} um, under {CHANNEL} um")
        if abs(boxes["u_bank2"][0] - core[0]) > 0.01 or abs(boxes["u_bank3"][0] - core[0]) > 0.01:
            fault("banks 2 and 3 do not stand on the west edge of the core")
        if abs(boxes["u_bank0"][1] - boxes["u_bank2"][1]) > 0.01 or abs(boxes["u_bank1"][1] - boxes["u_bank3"][1]) > 0.01:
            fault("the bank columns are not lined up")
    elif all(key in boxes for key in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")):
        core = core_box(design)
        spine = boxes["u_bank3"][0] - boxes["u_bank2"][2]
        channel = boxes["u_bank0"][1] - boxes["u_bank2"][3]
        corridor = boxes["u_bank2"][0] - core[0]
        notes.append(f"corridor {corridor:.2f} um, spine {spine:.2f} um, SAD channel {channel:.2f} um")
        if corridor < CORRIDOR:
            fault(f"clock corridor is {corridor:.2f} um, under {CORRIDOR} um")
        if spine < SPINE:
            fault(f"spine is {spine:.2f} um, under {SPINE} um")
        if channel < CHANNEL:
            fault(f"SAD channel is {channel:.2f} um, under {CHANNEL} um")
        if abs(boxes["u_bank2"][1] - core[1]) > 0.01 or abs(boxes["u_bank3"][1] - core[1]) > 0.01:
            fault("banks 2 and 3 do not stand on the south edge of the core")
        if abs(boxes["u_bank0"][0] - boxes["u_bank2"][0]) > 0.01 or abs(boxes["u_bank1"][0] - boxes["u_bank3"][0]) > 0.01:
            fault("the bank rows are not lined up")
    return boxes


def check_keepouts(design, library, boxes, roles):
    core = core_box(design)
    hard = [b["box"] for b in design.blockages if b["kind"] == "placement" and not b["soft"]]
    halos = {}
    for key, box in boxes.items():
        halo = (max(core[0], box[0] - HALO), max(core[1], box[1] - HALO),
                min(core[2], box[2] + HALO), min(core[3], box[3] + HALO))
        halos[key] = halo
        if not any(covers(blockage, halo) for blockage in hard):
            fault(f"{roles[key][0]} has no placement blockage over its {HALO} um halo")
    intruders = Counter()
    for name, component in design.components.items():
        macro = library.macros.get(component["master"])
        if not macro or macro.cell_class.startswith("BLOCK") or component["x"] is None:
            continue
        box = placed_box(component, macro)
        for key, halo in halos.items():
            if overlaps(box, halo):
                intruders[key] += 1
    for key, count in intruders.items():
        fault(f"{count} cells stand in the halo of {roles[key][0]}")


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design):
    die = design.die
    clock_x = None
    sides = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            fault(f"port {name} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            fault(f"port {name} is on {pin['layer']}")
        bare = name.split("[")[0]
        wanted = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(bare, pattern)), None)
        if wanted is None:
            fault(f"port {name} has no edge in the floorplan")
            continue
        edge = edge_of(pin, die)
        sides[name] = edge
        if edge != wanted:
            fault(f"port {name} is on the {edge} edge, not the {wanted}")
        if bare in ("core_clk", "core_rst_n") and pin["x"] - die[0] > CORNER_SPAN * (die[2] - die[0]):
            fault(f"port {name} is {pin['x'] - die[0]:.1f} um from the southwest corner")
        if bare == "core_clk":
            clock_x = pin["x"]
    if clock_x is not None:
        for name, pin in design.pins.items():
            if name.startswith(("scan_", "test_mode")) and pin["x"] is not None and pin["x"] <= clock_x:
                fault(f"port {name} is not east of core_clk")
    notes.append("ports: " + ", ".join(f"{edge} {count}" for edge, count in sorted(Counter(sides.values()).items())))


def check_scan(design, library):
    masters = {name: component["master"] for name, component in design.components.items()}
    pin_net = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "OUTPUT" if design.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return library.macros[masters[owner]].pins.get(pin, ("INPUT", ""))[0]

    def driver(net):
        for owner, pin in design.nets.get(net, []):
            if direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def through_buffers(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return source
            master = masters[owner]
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                inversions[0] += master.startswith("sg13g2_inv")
                net = pin_net.get((owner, "A"))
                continue
            return source
        return None

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = masters[owner]
            if re.search(r"gcp_", master):
                net = pin_net.get((owner, "CLK"))
            elif re.match(r"sg13g2_(buf|inv)_", master):
                net = pin_net.get((owner, "A"))
            else:
                return None
        return None

    inversions = [0]
    flops = [name for name, master in masters.items() if re.match(r"sg13g2_s?df", master)]
    plain = [name for name in flops if not masters[name].startswith("sg13g2_sdf")]
    if plain:
        fault(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    scan_flops = set(name for name in flops if masters[name].startswith("sg13g2_sdf"))

    chained = set()
    by_clock = Counter()
    outputs = sorted((name for name in design.pins if name.startswith("scan_out")), key=lambda n: int(re.sub(r"\D", "", n) or 0))
    for port in outputs:
        index = re.sub(r"\D", "", port)
        inversions[0] = 0
        source = through_buffers(design.pins[port]["net"])
        # the chain's end reaches the port through an AND with the scan enable
        if source and source[0] != "PIN" and re.match(r"sg13g2_and2_", masters[source[0]]):
            gate = source[0]
            enable = through_buffers(pin_net.get((gate, "B")))
            if enable != ("PIN", "scan_en"):
                fault(f"chain {index} ends on {gate}, whose other input is not scan_en")
                continue
            source = through_buffers(pin_net.get((gate, "A")))
        members = []
        while source and source[0] != "PIN":
            flop, pin = source
            if flop not in scan_flops or pin != "Q":
                fault(f"chain {index} passes through {flop}/{pin}")
                break
            if flop in chained or flop in members:
                fault(f"chain {index} meets {flop} twice")
                break
            members.append(flop)
            net = pin_net.get((flop, "SCD"))
            source = through_buffers(net) if net else None
        if not source or source[0] != "PIN" or source[1] != f"scan_in[{index}]":
            fault(f"chain {index} does not start at scan_in[{index}]")
            continue
        members.reverse()
        clocks = Counter(clock_of(flop) for flop in members)
        if len(clocks) != 1:
            fault(f"chain {index} mixes clocks {dict(clocks)}")
            continue
        clock = next(iter(clocks))
        by_clock[clock] += 1
        chained.update(members)
        notes.append(f"chain {index}: {len(members)} flip-flops on {clock}, {inversions[0]} inverters")
    for clock, count in CHAINS.items():
        if by_clock[clock] != count:
            fault(f"{by_clock[clock]} chains on {clock}, the plan has {count}")
    extra = set(by_clock) - set(CHAINS)
    if extra:
        fault(f"chains on unplanned clocks {sorted(extra)}")
    missing = {flop for flop in scan_flops - chained if not flop.startswith("spare_")}
    if missing:
        fault(f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")


def check_layers(design, library, flow_scripts):
    used = Counter()
    for net, wires in design.special.items():
        for layer, width, points, via in wires:
            used[layer] += 1
            if layer not in SUPPLY_LAYERS:
                fault(f"supply net {net} has a wire on {layer}")
    if used[CHIP_LAYER]:
        fault(f"{CHIP_LAYER} belongs to the chip and holds {used[CHIP_LAYER]} wires")

    # One track in four of the reserved layer is blocked across the die, and
    # no supply wire comes near a blocked track.
    layer = library.layers[RESERVED_LAYER]
    pitch = layer["pitch"]
    axis = "Y" if layer.get("direction") == "HORIZONTAL" else "X"
    tracks = [(start, count, step) for a, start, count, step in design.tracks[RESERVED_LAYER] if a == axis]
    if not tracks:
        fault(f"{RESERVED_LAYER} has no tracks")
        return
    start, count, step = tracks[0]
    blocked = sorted(b["box"] for b in design.blockages if b["kind"] == "layer" and b["layer"] == RESERVED_LAYER)
    span = (design.die[0], design.die[2]) if axis == "Y" else (design.die[1], design.die[3])
    centres = sorted(((box[1] + box[3]) / 2 if axis == "Y" else (box[0] + box[2]) / 2) for box in blocked
                     if (box[0], box[2]) == span or (box[1], box[3]) == span)
    expected = [start + index * step for index in range(0, count, RESERVED_PERIOD)]
    if len(centres) != len(expected) or any(abs(a - b) > 0.001 for a, b in zip(centres, expected)):
        fault(f"{len(centres)} {RESERVED_LAYER} tracks are blocked across the die, one in {RESERVED_PERIOD} is {len(expected)}")
    notes.append(f"{len(centres)} of {count} {RESERVED_LAYER} tracks blocked for the chip")
    keep = layer["width"] / 2
    near = 0
    for net, wires in design.special.items():
        for wire_layer, width, points, via in wires:
            if wire_layer != RESERVED_LAYER or via or width == 0:
                continue
            along = [p[1] if axis == "Y" else p[0] for p in points]
            low, high = min(along) - width / 2, max(along) + width / 2
            for centre in centres:
                if low - 0.21 < centre + keep and centre - keep < high + 0.21:
                    near += 1
                    break
    if near:
        fault(f"{near} supply wires on {RESERVED_LAYER} touch or crowd a reserved track")

    for script in flow_scripts:
        for match in re.finditer(r"set_routing_layers\s+(.*)", open(script).read()):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1)):
                if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
                    fault(f"{script} routes {kind} nets on {low} to {high}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scripts", nargs="*", default=[])
    parser.add_argument("--shape", choices=("landscape", "portrait"), default="landscape")
    args = parser.parse_args()
    global SHAPE, ASPECT, UTILIZATION, SRAMS
    SHAPE = args.shape
    if SHAPE == "portrait":
        ASPECT, UTILIZATION, SRAMS = PORTRAIT["aspect"], PORTRAIT["utilization"], PORTRAIT["srams"]

    library = read_all(args.lef)
    floorplan = defread.read(args.floorplan)
    placed = defread.read(args.placed)

    check_outline(floorplan, library)
    roles = sram_roles(placed, library)
    boxes = check_macros(placed, library, roles)
    check_keepouts(placed, library, boxes, roles)
    check_pins(placed)
    check_scan(placed, library)
    check_layers(placed, library, args.scripts)

    for line in notes:
        print(f"check: {line}")
    for line in faults:
        print(f"FAULT: {line}")
    print(f"check: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
