#!/usr/bin/env python3
"""Put the ECO route's wiring of the changed and new nets into the patched layout's DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Index of each net entry of the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word == "NETS" and not inside:
            inside = True
            continue
        if inside and word == "END" and line.split()[1] == "NETS":
            break
        if not inside:
            continue
        if word == "-":
            start = index
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1]).partition("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = []
    for line in open(args.nets):
        name, kind = line.split()
        if kind != "removed":
            names.append(name if "\\[" in name else name.replace("[", "\\[").replace("]", "\\]"))
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = []
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"FAIL splice: net {name} is missing from a DEF")
        if pins(patched, patched_entries[name]) != pins(routed, routed_entries[name]):
            sys.exit(f"FAIL splice: net {name} has other pins in the route's DEF")
        routed_pins = pins(routed, routed_entries[name])
        if len(routed_pins) > 1 and "+ ROUTED" not in " ".join(routed[routed_entries[name][0]:routed_entries[name][1] + 1]):
            sys.exit(f"FAIL splice: net {name} is not routed")
        replacements.append((patched_entries[name], routed[routed_entries[name][0]:routed_entries[name][1] + 1]))

    for (first, last), entry in sorted(replacements, reverse=True):
        patched[first:last + 1] = entry
    with open(args.out, "w") as out:
        out.write("\n".join(patched))
    print(f"spliced the wiring of {len(replacements)} nets into {args.out}")


if __name__ == "__main__":
    main()
