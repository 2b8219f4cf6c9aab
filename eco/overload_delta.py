#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy one gate of a netlist delta several times, onto the same input nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--cell", help="new gate of the delta to copy")
    parser.add_argument("--master", help="copy the delta's first new gate of this cell type instead")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.edits).read().splitlines()
    if (args.cell is None) == (args.master is None):
        raise SystemExit("overload_delta: give --cell or --master")
    if args.master:
        for line in lines:
            words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
            if words[:1] == ["add_cell"] and len(words) > 2 and words[2] == args.master:
                args.cell = words[1]
                break
        else:
            raise SystemExit(f"overload_delta: {args.edits} adds no {args.master}")
    master = None
    pins = []
    for line in lines:
        words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
        if words[:2] == ["add_cell", args.cell]:
            master = words[2]
        if words[:2] == ["connect_pin_to", args.cell]:
            pins.append((words[2], words[3]))
    if master is None or not pins:
        raise SystemExit(f"overload_delta: {args.cell} is not a new gate of {args.edits}")

    # Each copy reads the gate's inputs and drives a net of its own.
    added = []
    for copy in range(1, args.copies + 1):
        name = f"{args.cell}_copy_{copy}"
        added.append(f"add_cell {name} {master}")
        added.append(f"add_net {name}_net")
        for pin, net in pins:
            target = f"{name}_net" if pin in ("X", "Y") else net
            added.append(f"connect_pin_to {{{name}}} {pin} {{{target}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + added) + "\n")


if __name__ == "__main__":
    main()
