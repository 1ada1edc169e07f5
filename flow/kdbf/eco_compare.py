#!/usr/bin/env python3
"""Compare an ECO's DEF with its start's against the changes that the ECO plan lists."""
import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")


def sections(path):
    """Components as name -> (master, placement) and nets as name -> (pins, wiring), names unescaped."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS") and section is None:
                section = word
                continue
            if word == "END" and section and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            fields = text.split()
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (fields[2], place.groups() if place else None)
            else:
                head, _, wiring = text.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                nets[name] = (pins, wiring)
    return components, nets


def read_plan(path):
    """The plan's literal list of expected changes."""
    cells = {}
    nets = {}
    fill_limit = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "cell":
            cells[fields[1]] = fields[2]
        elif len(fields) == 3 and fields[0] == "net":
            nets[fields[1]] = fields[2]
        elif len(fields) == 4 and fields[:3] == ["fill", "at", "most"]:
            fill_limit = int(fields[3])
    if not cells or not nets or fill_limit is None:
        sys.exit(f"FAIL plan: no cell, net or fill lines in {path}")
    return cells, nets, fill_limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    planned_cells, planned_nets, fill_limit = read_plan(args.plan)
    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)
    if not start_cells or not final_cells or not start_nets or not final_nets:
        sys.exit("FAIL input: a DEF without components or nets")

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    reconnected = sorted(name for name in set(start_nets) & set(final_nets)
                         if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][1] != final_nets[name][1])

    failures = []
    added_fill = [name for name in added if FILL.match(final_cells[name][0])]
    for name in added:
        if name not in added_fill and planned_cells.get(name) != final_cells[name][0]:
            failures.append(f"cell {name} ({final_cells[name][0]}) added but not planned")
    for name, master in planned_cells.items():
        if name not in added:
            failures.append(f"planned cell {name} ({master}) not added")
    if len(added_fill) > fill_limit:
        failures.append(f"{len(added_fill)} fill cells added, the plan allows {fill_limit}")
    for name in removed:
        if not FILL.match(start_cells[name][0]):
            failures.append(f"cell {name} ({start_cells[name][0]}) removed")
    for name in moved:
        failures.append(f"cell {name} moved from {start_cells[name][1]} to {final_cells[name][1]}")
    for name in resized:
        failures.append(f"cell {name} changed from {start_cells[name][0]} to {final_cells[name][0]}")
    for name in lost_nets:
        failures.append(f"net {name} removed")
    for name in new_nets:
        if planned_nets.get(name) != "new":
            failures.append(f"net {name} added but not planned")
    for name in sorted(set(reconnected) | set(rerouted)):
        if name in ("VDD", "VSS") and name not in rerouted:
            continue
        if planned_nets.get(name) != "changed":
            failures.append(f"net {name} {'reconnected' if name in reconnected else 'rerouted'} but not planned")
    for name, kind in planned_nets.items():
        if kind == "new" and name not in new_nets:
            failures.append(f"planned net {name} not added")
        if kind == "changed" and name not in reconnected:
            failures.append(f"planned net {name} keeps its connections")

    with open(args.out, "w") as out:
        out.write(f"start {args.start}\nfinal {args.final}\nplan  {args.plan}\n\n")
        out.write(f"cells added      {len(added)} ({len(added) - len(added_fill)} logic, {len(added_fill)} fill)\n")
        out.write(f"cells removed    {len(removed)}\n")
        out.write(f"cells moved      {len(moved)}\n")
        out.write(f"cells resized    {len(resized)}\n")
        out.write(f"nets added       {len(new_nets)}\n")
        out.write(f"nets reconnected {len(reconnected)}\n")
        out.write(f"nets rerouted    {len(rerouted)} of the start's nets, {len(new_nets)} new\n\n")
        for title, names, table in (("added", added, final_cells), ("removed", removed, start_cells)):
            for name in names:
                out.write(f"{title:8} {name} {table[name][0]}\n")
        for name in new_nets:
            out.write(f"new      {name}\n")
        for name in sorted(set(reconnected) | set(rerouted)):
            what = "reconnected" if name in reconnected else "rerouted"
            out.write(f"{what:8} {name}\n")
        out.write("\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
        out.write("FAIL the ECO differs from its plan\n" if failures else "PASS the ECO holds to its plan\n")
    print(open(args.out).read().split("\n\n")[1])
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL the ECO differs from its plan" if failures else "PASS the ECO holds to its plan")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
