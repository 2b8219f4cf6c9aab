#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "rules_check.py")
RULE = "clock_double_width_spacing"

# Trunk at x 12.0 um (0.40 um wide) and signal wires at x centres giving
# edge-to-edge gaps of 0.21, 0.11 and 0.42 um. The last one meets the rule.
TRUNK_X = 12000
SIGNALS = [("sig_near", 12510, 40000, 50000), ("sig_close", 11590, 40000, 50000), ("sig_clear", 12720, 60000, 70000)]
EXPECTED = {"sig_near": "0.210", "sig_close": "0.110"}

# Two tapered pieces of the trunk: one inside its own wide wire, which adds no
# metal, and a 1 um stub at default width, which departs.
EXPECTED_TAPER = "clock: clk_trunk: 1.00 um tapered to default width at (11.00, 30.00), beyond pin access"


def bad_def():
    width, height = 60000, 100000
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN clock_spacing ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        "TRACKS Y 420 DO 238 STEP 420 LAYER Metal5 ;",
        "NONDEFAULTRULES 1 ;",
        f"    - {RULE}",
        "      + LAYER Metal4 WIDTH 400 SPACING 420",
        "      + LAYER Metal5 WIDTH 400 SPACING 420 ;",
        "END NONDEFAULTRULES",
        "COMPONENTS 2 ;",
        "    - clkbuf_root sg13g2_buf_4 + PLACED ( 10080 15120 ) N ;",
        "    - clkbuf_leaf sg13g2_buf_4 + PLACED ( 10080 83160 ) N ;",
        "END COMPONENTS",
        "PINS 1 ;",
        "    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
        "      + PORT",
        "        + LAYER Metal4 ( -100 -360 ) ( 100 360 )",
        "        + FIXED ( 10560 360 ) N ;",
        "END PINS",
    ]

    # Reserved Metal5 tracks, so that only the clock spacing departs
    reserved = [420 + index * 420 for index in range(0, 238, 4)]
    lines.append(f"BLOCKAGES {len(reserved)} ;")
    lines += [f"    - LAYER Metal5 RECT ( 0 {y - 100} ) ( {width} {y + 100} ) ;" for y in reserved]
    lines.append("END BLOCKAGES")

    lines.append(f"NETS {2 + len(SIGNALS)} ;")
    lines += [
        f"    - core_clk ( PIN core_clk ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE {RULE}",
        "      + ROUTED Metal4 ( 10560 360 ) ( * 15120 ) ;",
        f"    - clk_trunk ( clkbuf_root X ) ( clkbuf_leaf A ) + USE CLOCK + NONDEFAULTRULE {RULE}",
        f"      + ROUTED Metal4 ( {TRUNK_X} 18000 ) ( * 83000 )",
        f"      NEW Metal4 TAPER ( {TRUNK_X} 17900 ) ( * 18000 )",
        f"      NEW Metal4 TAPER ( {TRUNK_X} 30000 ) ( {TRUNK_X - 1000} * ) ;",
    ]
    for name, x, low, high in SIGNALS:
        lines += [f"    - {name} + USE SIGNAL", f"      + ROUTED Metal4 ( {x} {low} ) ( * {high} ) ;"]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the DEF and the report")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    def_path = os.path.join(args.out, "clock_spacing.def")
    report = os.path.join(args.out, "clock_spacing.rpt")
    with open(def_path, "w") as file:
        file.write(bad_def())
    status = subprocess.call([sys.executable, CHECK, "--def", def_path, "--lef", *args.lef, "--sdc", *args.sdc,
                              "--report", report], stdout=subprocess.DEVNULL)

    # Exactly the two close wires and the stub must depart
    departures = [line for line in open(report) if re.match(r"^(clock|spacing|padding|tracks): ", line)]
    found = {}
    for line in departures:
        match = re.match(r"^spacing: clk_trunk: Metal4 ([\d.]+) um from (\S+) at ", line)
        if match:
            found[match.group(2)] = match.group(1)
    problems = []
    if status != 1:
        problems.append(f"the check exited with {status}, not 1")
    tapers = [line.rstrip() for line in departures if line.startswith("clock: ")]
    if found != EXPECTED or tapers != [EXPECTED_TAPER] or len(departures) != len(EXPECTED) + 1:
        problems.append(f"expected the departures {EXPECTED} and {EXPECTED_TAPER}, the report has:\n" + "".join(departures))
    for line in departures:
        print(line.rstrip())
    if problems:
        print("\n".join(problems))
        sys.exit(1)
    print(f"clock rule: {len(departures)} departures found as expected in {def_path}")


if __name__ == "__main__":
    main()
