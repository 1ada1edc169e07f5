#!/usr/bin/env python3
# usage: scan_chains.py PLACED.def OUT.txt   (settings from the environment)
import math
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BAND_HEIGHT_UM = 30.0


def scan_flops(def_path, masters):
    flops = []
    units = 1000.0
    in_components = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    flops.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
    return flops


def order_chain(flops):
    """Serpentine over bands of about 30 um, an even number of them, so that a chain that
    starts at the east edge also ends there, next to its pins."""
    low = min(y for _, _, y in flops)
    high = max(y for _, _, y in flops)
    bands = max(2, 2 * round((high - low) / (2 * BAND_HEIGHT_UM)))
    height = (high - low) / bands or 1.0
    ordered = []
    for band in range(bands):
        members = [flop for flop in flops
                   if min(int((flop[2] - low) / height), bands - 1) == band]
        members.sort(key=lambda flop: flop[1], reverse=(band % 2 == 0))
        ordered.extend(members)
    return ordered


def main(def_path, out_path):
    masters = {pair.split(":")[1] for pair in os.environ["SCAN_TWINS"].split()}
    chains = int(os.environ["SCAN_CHAINS"])
    longest = int(os.environ["SCAN_MAX_LENGTH"])

    flops = sorted(scan_flops(def_path, masters), key=lambda flop: flop[2])
    if not flops:
        sys.exit("scan: no scan flip-flops in the placement")
    length = math.ceil(len(flops) / chains)
    if length > longest:
        sys.exit(f"scan: {len(flops)} flip-flops need chains of {length}, over {longest}")

    # chain c takes the c-th band of the die from the bottom, where its pins are
    with open(out_path, "w") as out:
        for chain in range(chains):
            members = flops[chain * length:(chain + 1) * length]
            for name, _, _ in order_chain(members):
                out.write(f"{chain} {name}\n")
            print(f"scan: chain {chain} holds {len(members)} flip-flops")


if __name__ == "__main__":
    main(*sys.argv[1:])
