#!/usr/bin/env python3
# usage: scan_chains.py PLACED.def WORD_CLOCK_FLOPS.txt OUT.txt   (settings from the environment)
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from scan_chains import order_chain, scan_flops  # noqa: E402

REGION = re.compile(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
# a chain must not end on the first stage of a synchronizer
FIRST_STAGE = re.compile(r"(^|\.)first(\\?\[\d+\\?\])?(\$|$)")


def regions(def_path):
    boxes = {}
    units = 1000.0
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("REGIONS"):
                inside = True
            elif line.startswith("END REGIONS"):
                break
            elif inside:
                match = REGION.match(line)
                if match:
                    boxes[match.group(1)] = [int(value) / units for value in match.groups()[1:]]
    return boxes


def inside(flop, box):
    return box[0] <= flop[1] < box[2] and box[1] <= flop[2] < box[3]


def main(def_path, word_path, out_path):
    masters = {pair.split(":")[1] for pair in os.environ["SCAN_TWINS"].split()}
    first_chain = int(os.environ["SCAN_FIRST_CHAIN"])
    chains = int(os.environ["SCAN_CHAINS"])
    longest = int(os.environ["SCAN_MAX_LENGTH"])

    flops = scan_flops(def_path, masters)
    if not flops:
        sys.exit("scan: no scan flip-flops in the placement")
    with open(word_path) as text:
        word_clock = {line.strip() for line in text if line.strip()}
    word = [flop for flop in flops if flop[0].replace("\\", "") in word_clock]
    if len(word) != len(word_clock):
        sys.exit(f"scan: {len(word_clock)} word-clock flops listed, {len(word)} found in the placement")
    core = [flop for flop in flops if flop[0].replace("\\", "") not in word_clock]
    strips = [[flop for flop in core if inside(flop, box)]
              for name, box in regions(def_path).items() if name.endswith("_strip")]
    fenced = {flop[0] for strip in strips for flop in strip}
    spine = sorted((flop for flop in core if flop[0] not in fenced), key=lambda flop: -flop[2])

    # the last chain holds the word-clock flops; the others run through the spine from north to
    # south, and the southern ones go on into the strips
    core_chains = chains - 1
    length = math.ceil(len(core) / core_chains)
    if max(length, len(word)) > longest:
        sys.exit(f"scan: chains of {length} and {len(word)} flip-flops, over {longest}")
    tails = [[] for _ in range(core_chains - len(strips))] + strips
    members = []
    start = 0
    for chain in range(core_chains):
        share = max(0, length - len(tails[chain])) if chain < core_chains - 1 else len(spine) - start
        ordered = order_chain(spine[start:start + share]) if share else []
        if tails[chain]:
            ordered += order_chain(tails[chain])
        members.append(ordered)
        start += share
    members.append(order_chain(word))

    with open(out_path, "w") as out:
        for chain, ordered in enumerate(members):
            if len(ordered) > longest:
                sys.exit(f"scan: chain {first_chain + chain} holds {len(ordered)}, over {longest}")
            if FIRST_STAGE.search(ordered[-1][0]):
                last = max(index for index, flop in enumerate(ordered) if not FIRST_STAGE.search(flop[0]))
                ordered.append(ordered.pop(last))
            for name, _, _ in ordered:
                out.write(f"{first_chain + chain} {name}\n")
            print(f"scan: chain {first_chain + chain} holds {len(ordered)} flip-flops")


if __name__ == "__main__":
    main(*sys.argv[1:])
