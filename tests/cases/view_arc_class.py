#!/usr/bin/env python3
"""A bad input for the views-against-flat comparison: copies of the block's Liberty views with one arc class written
the other way.

The views hold the block's 5% derates in their check arcs and not in their clock-to-output arcs. This writes copies
whose clock-to-output arcs (timing_type rising_edge) have the late derate in them as well, every cell_rise and
cell_fall value multiplied by 1.05, and leaves every other arc as it was. A comparison that holds the views to the
convention must fail on them.

usage: view_arc_class.py VIEW_DIR OUT_DIR [FACTOR]
"""
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def rewrite(text, factor):
    lines = text.splitlines(keepends=True)
    out = []
    changed = 0
    in_arc = False
    in_table = False
    depth = 0
    arc_depth = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("timing()"):
            arc_depth = depth
            in_arc = False
        if arc_depth is not None and stripped.startswith("timing_type"):
            in_arc = stripped.split(":")[1].strip().rstrip(";").strip() == "rising_edge"
        if in_arc and re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
            in_table = True
        if in_table and (stripped.startswith("values") or stripped.startswith('"')):
            head, keyword, tail = line.rpartition("values")
            tail = NUMBER.sub(lambda match: f"{float(match.group()) * factor:.5f}", tail)
            line = head + keyword + tail
            changed += 1
        depth += line.count("{") - line.count("}")
        if in_table and "}" in stripped:
            in_table = False
        if arc_depth is not None and depth <= arc_depth:
            arc_depth = None
            in_arc = False
        out.append(line)
    return "".join(out), changed


def main(view_dir, out_dir, factor="1.05"):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    views = sorted(Path(view_dir).glob("kdbf_*.lib"))
    if not views:
        sys.exit(f"view_arc_class: no views in {view_dir}")
    for view in views:
        text, changed = rewrite(view.read_text(), float(factor))
        if not changed:
            sys.exit(f"view_arc_class: no clock-to-output table in {view}")
        (out / view.name).write_text(text)
        print(f"view_arc_class: {view.name}: {changed} clock-to-output table lines times {factor}")


if __name__ == "__main__":
    main(*sys.argv[1:])
