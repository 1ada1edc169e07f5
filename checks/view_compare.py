#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"view_compare: unparsed line in {path}: {line}")
        corner, group, check, slack, start, end = fields
        figures[(corner, group, check)] = (float(slack), start, end)
    if not figures:
        sys.exit(f"view_compare: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True, help="figures of the flat sessions")
    parser.add_argument("--view", nargs="+", required=True, help="figures of the view sessions, in the same order")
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

    lines = ["worst slack of each port group, flat on both levels' netlists and through the block's Liberty view",
             "", f"{'corner':<7} {'ports':<11} {'check':<6} {'flat':>8} {'view':>8} {'view-flat':>9}  flat path"]
    # a view that reads better than the layout hides a miss from the SoC, one that reads worse only costs it margin
    above = 0.0
    below = 0.0
    for key in sorted(flat, key=lambda key: (key[0] != "slow", key[1], key[2])):
        corner, group, check = key
        difference = view[key][0] - flat[key][0]
        above = max(above, difference)
        below = max(below, -difference)
        lines.append(f"{corner:<7} {group:<11} {check:<6} {flat[key][0]:8.3f} {view[key][0]:8.3f} {difference:+9.3f}  "
                     f"{flat[key][1]} -> {flat[key][2]}")
    passed = above <= args.optimistic and below <= args.pessimistic
    verdict = (f"{'PASS' if passed else 'FAIL'} views: over {len(flat)} figures at most {above:.3f} ns above flat "
               f"(limit {args.optimistic:.3f}) and {below:.3f} ns below (limit {args.pessimistic:.3f})")
    lines += ["", verdict]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(verdict)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
