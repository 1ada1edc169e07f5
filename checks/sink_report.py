#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(.{15}) +(-?\d+\.\d+) +(-?\d+\.\d+) +(-?\d+\.\d+) +(-?\d+\.\d+)  (\S+)$")
KINDS = ["top flop", "partition flop", "SRAM", "PHY"]


def read_sinks(path):
    lines = Path(path).read_text().splitlines()
    sinks = {}
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            sys.exit(f"sink_report: unparsed line in {path}: {line}")
        kind = match.group(1).strip()
        early, late, low, high = (float(match.group(index)) for index in range(2, 6))
        sinks[match.group(6)] = (kind, early, late, low, high)
    if not sinks:
        sys.exit(f"sink_report: no sinks in {path}")
    return sinks


def read_spread(path):
    text = Path(path).read_text()
    match = re.search(r"^spread +(\d+\.\d+) ns from (\S+) to (\S+), after (\d+\.\d+) ns of common-path credit at (\S+)",
                      text, re.MULTILINE)
    if not match:
        sys.exit(f"sink_report: no spread line in {path}")
    return float(match.group(1)), match.group(2), match.group(3), float(match.group(4)), match.group(5)


def read_latest(path):
    match = re.search(r"^latest +(\d+\.\d+) ns at (\S+)", Path(path).read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"sink_report: no latest line in {path}")
    return float(match.group(1)), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="sink list of the slow corner")
    parser.add_argument("--fast", required=True, help="sink list of the fast corner")
    parser.add_argument("--slow-report", required=True, help="clock report of the slow corner")
    parser.add_argument("--fast-report", required=True, help="clock report of the fast corner")
    parser.add_argument("--latest", type=float, required=True, help="insertion limit at the slow corner, ns")
    parser.add_argument("--skew", type=float, required=True, help="skew limit at the slow corner, ns")
    parser.add_argument("--phy", required=True, help="PHY clock pin and its internal insertion, as CELL PIN NS")
    parser.add_argument("--layouts", default="", help="the layouts the figures came from, for the heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slow = read_sinks(args.slow)
    fast = read_sinks(args.fast)
    if set(slow) != set(fast):
        sys.exit(f"sink_report: the corners found different sinks, {len(slow)} at slow and {len(fast)} at fast")
    spreads = {"slow": read_spread(args.slow_report), "fast": read_spread(args.fast_report)}
    phy_cell, phy_pin, phy_insertion = args.phy.split()

    latest, latest_name = read_latest(args.slow_report)
    spread = spreads["slow"][0]
    lines = [f"core-clock sinks, flat timing of both levels{' on ' + args.layouts if args.layouts else ''}",
             f"arrivals from the clk port in ns; the PHY's {phy_pin} pin counts {phy_insertion} ns of internal "
             "insertion on top of its arrival",
             "",
             "summary at the slow corner, with derates",
             f"  latest insertion  {latest:.3f} ns at {latest_name}, limit {args.latest:.1f} ns: "
             f"{'met' if latest <= args.latest else 'missed'}",
             f"  skew              {spread:.3f} ns from {spreads['slow'][1]} to {spreads['slow'][2]}, after "
             f"{spreads['slow'][3]:.3f} ns of common-path credit at {spreads['slow'][4]}, limit {args.skew:.1f} ns: "
             f"{'met' if spread <= args.skew else 'missed'}",
             f"  fast corner       latest {max(sink[2] for sink in fast.values()):.3f} ns, skew "
             f"{spreads['fast'][0]:.3f} ns",
             "",
             f"{'kind':<15} {'sinks':>6} {'slow early':>10} {'slow late':>10} {'no derate':>10} {'no derate':>10} "
             f"{'fast early':>10} {'fast late':>10}",
             f"{'':<15} {'':>6} {'derated':>10} {'derated':>10} {'earliest':>10} {'latest':>10} {'derated':>10} "
             f"{'derated':>10}"]
    for kind in KINDS + ["all"]:
        names = [name for name in slow if kind == "all" or slow[name][0] == kind]
        if not names:
            sys.exit(f"sink_report: no sink of kind {kind}")
        lines.append(f"{kind:<15} {len(names):>6} {min(slow[name][1] for name in names):10.3f} "
                     f"{max(slow[name][2] for name in names):10.3f} {min(slow[name][3] for name in names):10.3f} "
                     f"{max(slow[name][4] for name in names):10.3f} {min(fast[name][1] for name in names):10.3f} "
                     f"{max(fast[name][2] for name in names):10.3f}")

    lines += ["", "every sink",
              f"{'kind':<15} {'slow late':>9} {'slow early':>10} {'slow':>8} {'fast late':>9} {'fast early':>10}  pin",
              f"{'':<15} {'derated':>9} {'derated':>10} {'nominal':>8} {'derated':>9} {'derated':>10}"]
    for name in sorted(slow, key=lambda name: (KINDS.index(slow[name][0]), name)):
        kind, early, late, low, high = slow[name]
        lines.append(f"{kind:<15} {late:9.3f} {early:10.3f} {high:8.3f} {fast[name][2]:9.3f} {fast[name][1]:10.3f}  "
                     f"{name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"sink_report: {len(slow)} sinks, latest {latest:.3f} ns, skew {spread:.3f} ns")
    sys.exit(0 if latest <= args.latest and spread <= args.skew else 1)


if __name__ == "__main__":
    main()
