#!/usr/bin/env python3
"""Compare a metal-only ECO's DEF with its start's against the changes that the ECO plan lists."""
import argparse
import re
import sys


def sections(path):
    """Components as name -> (master, placement), nets as name -> (pins, wiring) and the special nets' text."""
    components = {}
    nets = {}
    special = []
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = word
                continue
            if word == "END" and section and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            if section == "SPECIALNETS":
                special.append(line)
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
    return components, nets, special


def wiring_layers(wiring):
    """Metal layers and via layers that a net's wiring uses."""
    layers = set(re.findall(r"(?:^|ROUTED|NEW) (\w+)", " " + wiring))
    for via in re.findall(r"\) (\w+)(?= |;|$)", wiring):
        if via in ("NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            continue
        match = re.match(r"(Via\d|TopVia\d)", via)
        layers.add(match.group(1) if match else f"via {via}")
    return layers


def read_plan(path):
    nets = {}
    layers = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "layers":
            layers = set(fields[1:])
        elif len(fields) == 3 and fields[0] == "net" and fields[2] in ("changed", "new", "removed"):
            nets[fields[1]] = fields[2]
        else:
            sys.exit(f"FAIL plan: cannot read '{line.strip()}' in {path}")
    if not nets or not layers:
        sys.exit(f"FAIL plan: no net or layers lines in {path}")
    return nets, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    planned, allowed = read_plan(args.plan)
    start_cells, start_nets, start_special = sections(args.start)
    final_cells, final_nets, final_special = sections(args.final)
    if not start_cells or not final_cells or not start_nets or not final_nets:
        sys.exit("FAIL input: a DEF without components or nets")

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    both = set(start_nets) & set(final_nets)
    reconnected = sorted(name for name in both if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in both if start_nets[name][1] != final_nets[name][1])

    failures = []
    for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names:
            failures.append(f"cell {name} {title}")
    if start_special != final_special:
        failures.append("the special nets differ")
    for name in new_nets:
        if planned.get(name) != "new":
            failures.append(f"net {name} added but not planned")
    for name in lost_nets:
        if planned.get(name) != "removed":
            failures.append(f"net {name} removed but not planned")
    for name in sorted(set(reconnected) | set(rerouted)):
        if planned.get(name) != "changed":
            failures.append(f"net {name} {'reconnected' if name in reconnected else 'rerouted'} but not planned")
    for name, kind in planned.items():
        if kind == "new" and name not in new_nets:
            failures.append(f"planned net {name} not added")
        if kind == "removed" and name not in lost_nets:
            failures.append(f"planned net {name} not removed")
        if kind == "changed" and name not in reconnected:
            failures.append(f"planned net {name} keeps its connections")
    for name, kind in planned.items():
        if kind in ("changed", "new") and name in final_nets:
            pins, wiring = final_nets[name]
            if len(pins) > 1 and not wiring.strip():
                failures.append(f"planned net {name} is not routed")
    layer_lines = []
    for name in sorted(set(new_nets) | set(rerouted) | set(lost_nets)):
        used = wiring_layers(final_nets[name][1]) if name in final_nets else set()
        was = wiring_layers(start_nets[name][1]) if name in start_nets else set()
        layer_lines.append(f"layers   {name}: {' '.join(sorted(was)) or 'none'} -> {' '.join(sorted(used)) or 'none'}")
        for layer in sorted((used | was) - allowed):
            failures.append(f"net {name} changes {layer}, outside the plan's layers")

    with open(args.out, "w") as out:
        out.write(f"start {args.start}\nfinal {args.final}\nplan  {args.plan}\n\n")
        out.write(f"cells added      {len(added)}\ncells removed    {len(removed)}\n")
        out.write(f"cells moved      {len(moved)}\ncells resized    {len(resized)}\n")
        out.write(f"nets added       {len(new_nets)}\nnets removed     {len(lost_nets)}\n")
        out.write(f"nets reconnected {len(reconnected)}\n")
        out.write(f"nets rerouted    {len(set(rerouted) | set(new_nets) | set(lost_nets))} "
                  f"({len(rerouted)} of the start's, {len(new_nets)} new, {len(lost_nets)} removed)\n")
        out.write(f"layers allowed   {' '.join(sorted(allowed))}\n\n")
        for line in layer_lines:
            out.write(line + "\n")
        out.write("\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
        out.write("FAIL the ECO differs from its plan\n" if failures else "PASS the ECO holds to its plan\n")
    print(open(args.out).read().split("\n\n", 1)[1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
