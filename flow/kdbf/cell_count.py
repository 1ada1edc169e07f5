#!/usr/bin/env python3
# usage: cell_count.py NETLIST   (the common count, with the top's blocks apart)
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import netlist  # noqa: E402
from cell_count import KINDS  # noqa: E402

BLOCKS = os.environ["MACROS"].split()


def main(path):
    design = netlist.read(path)
    counts = collections.Counter()
    for master, names in design.instances.items():
        if master in BLOCKS:
            counts[master] += len(names)
            continue
        for kind, pattern in KINDS:
            if pattern.match(master):
                counts[kind] += len(names)
                break
        else:
            sys.exit(f"cell_count: unknown master {master}")
    for kind in BLOCKS + [kind for kind, _ in KINDS]:
        print(f"{kind:12s} {counts[kind]:8d}")
    logic = sum(counts[kind] for kind in ("flip-flop", "clock gate", "logic"))
    print(f"{'logic cells':12s} {logic:8d}")


if __name__ == "__main__":
    main(sys.argv[1])
