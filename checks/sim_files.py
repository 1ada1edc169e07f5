#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def modules(path):
    text = Path(path).read_text(errors="replace")
    return set(MODULE.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--design", required=True, help="design file with the RTL list")
    parser.add_argument("--model", nargs="*", default=[], help="behavioural models that replace RTL stubs")
    parser.add_argument("--netlist", nargs="*", default=[], help="gate-level netlists that replace RTL")
    parser.add_argument("--library", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", nargs="*", default=[])
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    missing = [path for path in [*design["files"], *args.model, *args.netlist, *args.library, *args.bench]
               if not Path(path).is_file()]
    if missing:
        sys.exit(f"sim files: missing {' '.join(missing)}")

    replaced = set()
    for path in [*args.model, *args.netlist]:
        replaced |= modules(path)
    if args.netlist and not replaced & {name for path in design["files"] for name in modules(path)}:
        sys.exit("sim files: the netlists define no module of the design")

    rtl = []
    for path in design["files"]:
        defined = modules(path)
        if not defined:
            sys.exit(f"sim files: no module in {path}")
        if defined <= replaced:
            print(f"sim files: {path} replaced")
            continue
        if defined & replaced:
            sys.exit(f"sim files: {path} is only partly replaced ({sorted(defined & replaced)})")
        rtl.append(path)

    with open(args.out, "w") as out:
        for path in [*args.library, *args.model, *args.netlist, *rtl, *args.bench]:
            out.write(path + "\n")


if __name__ == "__main__":
    main()
