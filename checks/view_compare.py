#!/usr/bin/env python3
"""The block's port paths through its Liberty views against flat timing of both levels.

Each figure is the worst slack of one port group for one check at one corner, and names the view's arc class that
the path takes: an input's setup or hold check arc, or an output's clock-to-output arc, late for setup and early for
hold. Every arc class must be timed at every corner, and at each one the view may read at most --optimistic above
flat and --pessimistic below it.
"""
import argparse
import sys
from pathlib import Path

ARC_CLASSES = ("setup", "hold", "clock_to_output_late", "clock_to_output_early")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"view_compare: unparsed line in {path}: {line}")
        corner, group, check, slack, start, end, arc = fields
        if arc not in ARC_CLASSES:
            sys.exit(f"view_compare: unknown arc class in {path}: {line}")
        figures[(corner, group, check)] = (float(slack), start, end, arc)
    if not figures:
        sys.exit(f"view_compare: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True, help="figures of the flat sessions")
    parser.add_argument("--view", nargs="+", required=True, help="figures of the view sessions")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that every arc class must be timed at")
    parser.add_argument("--optimistic", type=float, required=True, help="most that a view may read above flat, ns")
    parser.add_argument("--pessimistic", type=float, required=True, help="most that a view may read below flat, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = {}
    view = {}
    for path in args.flat:
        flat.update(read_figures(path))
    for path in args.view:
        view.update(read_figures(path))
    if set(flat) != set(view):
        sys.exit(f"view_compare: the sessions timed different ports: {sorted(set(flat) ^ set(view))[:4]}")

    lines = ["worst slack of each port group, flat on both levels' netlists and through the block's Liberty view,",
             "the view derated as doc/integration.rst gives the SoC: cell delays 0.95 early and 1.05 late, checks not",
             "", f"{'corner':<7} {'ports':<11} {'check':<6} {'arc class':<22} {'flat':>8} {'view':>8} {'view-flat':>9}"
             "  flat path"]
    # a view that reads better than the layout hides a miss from the SoC, one that reads worse only costs it margin
    classes = {}
    for key in sorted(flat, key=lambda key: (args.corners.index(key[0]) if key[0] in args.corners else 99,
                                             key[1], key[2])):
        corner, group, check = key
        arc = flat[key][3]
        if view[key][3] != arc:
            sys.exit(f"view_compare: {corner} {group} {check} takes {arc} flat and {view[key][3]} through the view")
        difference = view[key][0] - flat[key][0]
        above, below, count = classes.get((corner, arc), (-1e9, -1e9, 0))
        classes[(corner, arc)] = (max(above, difference), max(below, -difference), count + 1)
        lines.append(f"{corner:<7} {group:<11} {check:<6} {arc:<22} {flat[key][0]:8.3f} {view[key][0]:8.3f} "
                     f"{difference:+9.3f}  {flat[key][1]} -> {flat[key][2]}")

    lines += ["", f"{'corner':<7} {'arc class':<22} {'figures':>7} {'most above':>10} {'most below':>10}  verdict"]
    failed = 0
    for corner in args.corners:
        for arc in ARC_CLASSES:
            if (corner, arc) not in classes:
                failed += 1
                lines.append(f"{corner:<7} {arc:<22} {0:>7} {'':>10} {'':>10}  FAIL: not timed")
                continue
            above, below, count = classes[(corner, arc)]
            passed = above <= args.optimistic and below <= args.pessimistic
            failed += not passed
            lines.append(f"{corner:<7} {arc:<22} {count:>7} {max(above, 0.0) + 0.0:10.3f} {max(below, 0.0) + 0.0:10.3f}  "
                         f"{'PASS' if passed else 'FAIL'}")
    above = max(max(value[0] for value in classes.values()), 0.0)
    below = max(max(value[1] for value in classes.values()), 0.0)
    verdict = (f"{'FAIL' if failed else 'PASS'} views: {len(args.corners) * len(ARC_CLASSES) - failed} of "
               f"{len(args.corners) * len(ARC_CLASSES)} arc classes and corners within the limits, over {len(flat)} "
               f"figures at most {above:.3f} ns above flat (limit {args.optimistic:.3f}) and {below:.3f} ns below "
               f"(limit {args.pessimistic:.3f})")
    lines += ["", verdict]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(args.corners) * len(ARC_CLASSES) + 3):]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
