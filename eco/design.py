#!/usr/bin/env python3
import json
import sys


def main():
    source = sys.argv[1].rstrip("/")
    with open(f"{source}/design.json") as handle:
        design = json.load(handle)
    design["files"] = [f"{source}/{path}" for path in design["files"]]
    design["inc"] = [f"{source}/{path}" for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [f"{source}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{source}/{path}" for path in bench.get("inc", [])]
    bench["data"] = [f"{source}/{path}" for path in bench.get("data", [])]
    runs = []
    for plusargs in bench["plusargs"]:
        case = next(word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+case="))
        runs.append(f"{plusargs} +case_dir={source}/tests/cases/{case}")
    bench["plusargs"] = runs
    design["model"] = f"{source}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
