#!/usr/bin/env python3
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

INTERFACES = [
    ("fabric", r"fab_"),
    ("capture", r"cap_"),
    ("record", r"rec_"),
    ("ring", r"ring_(in|out)_|ring_rst_n"),
    ("ring clock", r"ring_clk$"),
    ("core clock", r"core_clk$"),
    ("core reset", r"core_rst_n$"),
    ("test", r"scan_|test_mode"),
]


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(distances, key=distances.get)


def bus_names(names):
    """Join name[i] into name[high:low] where the indices run without a gap."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    joined = []
    for base, indices in buses.items():
        indices.sort()
        if indices == list(range(indices[0], indices[-1] + 1)):
            joined.append(f"``{base}[{indices[-1]}:{indices[0]}]``")
        else:
            joined.extend(f"``{base}[{index}]``" for index in indices)
    return joined + [f"``{name}``" for name in sorted(singles)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    design = defread.read(args.def_file)
    rows = {}
    for name, pin in design.pins.items():
        if pin["special"] or pin["x"] is None:
            continue
        interface = next((label for label, pattern in INTERFACES if re.match(pattern, name)), None)
        if interface is None:
            sys.exit(f"pin {name} belongs to no interface")
        edge = edge_of(pin, design.die)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        rows.setdefault((edge, pin["layer"], interface), []).append((name, along))

    order = ["north", "east", "south", "west"]
    lines = []
    for (edge, layer, interface), pins in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), min(p[1] for p in item[1]))):
        low = min(along for _, along in pins)
        high = max(along for _, along in pins)
        span = f"{low:,.2f}" if low == high else f"{low:,.2f} - {high:,.2f}"
        lines.append((edge, layer, interface, len(pins), span, ", ".join(bus_names([name for name, _ in pins]))))

    widths = [5, 7, 10, 5, 20, 58]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(("edge", "layer", "interface", "pins", "span (um)", "ports"), widths)).rstrip())
    print(rule)
    for edge, layer, interface, count, span, ports in lines:
        words = ports.split(" ")
        text = ""
        first = True
        for word in words:
            if text and len(text) + 1 + len(word) > widths[5]:
                cells = (edge, layer, interface, str(count), span) if first else ("",) * 5
                print("  ".join(cell.ljust(width) for cell, width in zip(cells + (text,), widths)).rstrip())
                first = False
                text = word
            else:
                text = f"{text} {word}" if text else word
        cells = (edge, layer, interface, str(count), span) if first else ("",) * 5
        print("  ".join(cell.ljust(width) for cell, width in zip(cells + (text,), widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
