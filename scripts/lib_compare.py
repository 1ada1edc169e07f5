#!/usr/bin/env python3
"""Compare two timing views of one block arc class by arc class: which arcs each has, and how far their tables moved."""
import argparse
import re
import sys
from collections import defaultdict

CLASSES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
           "combinational": "port to port", "max_clock_tree_path": "clock insertion, late",
           "min_clock_tree_path": "clock insertion, early"}


def read_arcs(path):
    """Every table of every arc, by (class, pin, related pin, table name), and each input pin's capacitance."""
    arcs = {}
    capacitance = {}
    pin = related = kind = table = None
    values = []
    collecting = False
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([-\d.e]+)", line)
            if match and pin:
                capacitance[pin] = float(match.group(1))
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                kind = CLASSES.get(match.group(1), match.group(1))
            match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)"
                             r"\s*\(", line)
            if match:
                table = match.group(1)
                values = []
            if "values(" in line:
                collecting = True
            if collecting:
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values(")[-1])]
                if ");" in line:
                    collecting = False
                    arcs[(kind or "combinational", pin, related, table)] = values
                    kind = kind if table else None
            if re.match(r"\s*timing\(\)", line):
                kind = None
                related = None
    return arcs, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        old, old_caps = read_arcs(args.old)
        new, new_caps = read_arcs(args.new)
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1
    if not old or not new:
        print(f"FAIL input: no timing table in {args.old if not old else args.new}")
        return 1

    by_class = defaultdict(lambda: {"arcs": set(), "only_old": set(), "only_new": set(), "shift": 0.0, "where": ""})
    for key in set(old) | set(new):
        kind, pin, related = key[0], key[1], key[2]
        entry = by_class[kind]
        entry["arcs"].add((pin, related))
        if key not in new:
            entry["only_old"].add((pin, related))
        elif key not in old:
            entry["only_new"].add((pin, related))
        else:
            # tables of another size are compared at their ends
            if len(old[key]) == len(new[key]):
                shift = max(abs(a - b) for a, b in zip(old[key], new[key]))
            else:
                shift = max(abs(min(old[key]) - min(new[key])), abs(max(old[key]) - max(new[key])))
            if shift > entry["shift"]:
                entry["shift"], entry["where"] = shift, f"{pin} from {related}, {key[3]}"
    for kind in sorted(by_class):
        entry = by_class[kind]
        print(f"{kind:24s} {len(entry['arcs']):4d} arcs, {len(entry['only_old'])} only in the old view, "
              f"{len(entry['only_new'])} only in the new, tables at most {entry['shift']:.3f} apart"
              + (f" ({entry['where']})" if entry["where"] else ""))
    pins = set(old_caps) & set(new_caps)
    moved = max(((abs(old_caps[pin] - new_caps[pin]), pin) for pin in pins), default=(0.0, ""))
    print(f"{'pin capacitance':24s} {len(pins):4d} pins, at most {moved[0]:.4f} pF apart" + (f" ({moved[1]})" if moved[1] else "")
          + (f", {len(set(old_caps) ^ set(new_caps))} pins in one view only" if set(old_caps) ^ set(new_caps) else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
