#!/usr/bin/env python3
# usage: cell_count.py NETLIST
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

# the kit's buffers, delay cells and ties are not logic; the sizing rule counts logic alone
KINDS = [
    ("macro", re.compile(r"^RM_IHPSG13_")),
    ("buffer", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("tie", re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("flip-flop", re.compile(r"^sg13g2_s?df")),
    ("clock gate", re.compile(r"^sg13g2_s?lgcp")),
    ("logic", re.compile(r"^sg13g2_")),
]


def main(path):
    design = netlist.read(path)
    counts = collections.Counter()
    for master, names in design.instances.items():
        for kind, pattern in KINDS:
            if pattern.match(master):
                counts[kind] += len(names)
                break
        else:
            sys.exit(f"cell_count: unknown master {master}")
    for kind, _ in KINDS:
        print(f"{kind:12s} {counts[kind]:8d}")
    logic = sum(counts[kind] for kind in ("flip-flop", "clock gate", "logic"))
    print(f"{'logic cells':12s} {logic:8d}")


if __name__ == "__main__":
    main(sys.argv[1])
