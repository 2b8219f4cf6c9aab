#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()
    design = json.load(sys.stdin)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("design file: expected one core_clk, found %d" % len(clocks))
    clocks[0]["period_ns"] = args.core_period
    clocks[0]["target_ns"] = args.core_period
    design["flow"]["sdc"] = [args.sdc]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
