#!/usr/bin/env python3
# usage: register_map.py NETLIST MAP > OUT
# a proof's copy of a layout netlist in which each register of the map stands under the name of its partner in the
# synthesized netlist, so that a proof that pairs registers by name takes the map's pairs; the layout keeps its names
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main(path, map_path):
    text = open(path).read()
    pairs = []
    for line in open(map_path):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"register_map: cannot read '{line.strip()}' in {map_path}")
        pairs.append(fields)
    if not pairs:
        sys.exit(f"register_map: no pair in {map_path}")
    for layout, synthesized in pairs:
        pattern = re.compile(r"(\s)" + re.escape(escaped(layout).rstrip()) + r"(\s*\()")
        if len(pattern.findall(text)) != 1:
            sys.exit(f"register_map: {layout} is not one instance of {path}")
        if re.search(r"\s" + re.escape(escaped(synthesized).rstrip()) + r"\s*\(", text):
            sys.exit(f"register_map: {synthesized} already stands in {path}")
        text = pattern.sub(lambda match: match.group(1) + escaped(synthesized) + match.group(2).lstrip(), text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
