#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import defread  # noqa: E402

FILL = re.compile(r"sg13g2_fill_")


def cells(path):
    design = defread.read(path)
    return {name: component["master"] for name, component in design.components.items()
            if not FILL.match(component["master"])}


def main():
    start, final = cells(sys.argv[1]), cells(sys.argv[2])
    for name in sorted(set(final) - set(start)):
        print(name, final[name])


if __name__ == "__main__":
    main()
