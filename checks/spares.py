#!/usr/bin/env python3
"""Spare cells of a level's layout (doc/plan.rst, Spare cells): the clusters that the spare stage placed, judged
against the flow's settings and the stage's own database, and the spare map that a metal-only fix reads.

As a module it gives judge() to the floorplan check; run alone it writes the spare map:

    python3 checks/spares.py --def FINAL.def --settings SETTINGS.txt --out MAP.txt
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
from layout_files import placed_box  # noqa: E402

# a cluster's centre may lie this far from its place in the spare stage's plan, which the legalizer moved it from
PLAN_TOLERANCE_UM = 40.0
CLUSTER = re.compile(r"^(?P<tag>.+?c\d+)_")


def read_pins(paths, masters):
    """Pin direction and use of the named masters, from their LEF."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    if macro:
                        pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise ValueError(f"no LEF for the spare masters {', '.join(missing)}")
    return pins


def plan_of(settings):
    def value(name):
        text = settings.get(name, "")
        if not text:
            raise ValueError(f"the flow sets no {name}")
        return text
    tie_low, tie_low_pin = value("TIE_LOW").split("/")
    tie_high, tie_high_pin = value("TIE_HIGH").split("/")
    return {
        "prefix": value("SPARE_PREFIX"),
        "cells": value("SPARE_CELLS").split(),
        "reach": float(value("SPARE_REACH")),
        "high_pins": value("SPARE_HIGH_PINS").split(),
        "clock_pins": value("SPARE_CLOCK_PINS").split(),
        "clock_port": value("SPARE_CLOCK_PORT"),
        "tie_fanout": int(value("SPARE_TIE_FANOUT")),
        "tie_low": (tie_low, tie_low_pin),
        "tie_high": (tie_high, tie_high_pin),
        "used": set(settings.get("SPARE_USED", "").split()),
    }


class Spares:
    """The spare instances of a layout by cluster, with the nets on their pins."""

    def __init__(self, layout, lef, plan, lef_paths):
        self.layout = layout
        self.plan = plan
        prefix = plan["prefix"]
        self.names = sorted(name for name in layout.components if name.startswith(prefix))
        self.clusters = defaultdict(list)
        for name in self.names:
            match = CLUSTER.match(name)
            self.clusters[match.group("tag") if match else name].append(name)
        masters = set(plan["cells"]) | {plan["tie_low"][0], plan["tie_high"][0]}
        masters |= {layout.components[name].master for name in self.names}
        self.pins = read_pins(lef_paths, masters)
        self.lef = lef
        # nets by instance pin, and every net's connections
        self.net_of = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component in layout.components and component.startswith(prefix):
                    self.net_of[(component, pin)] = net

    def box(self, name):
        component = self.layout.components[name]
        return placed_box(component, self.lef[component.master])

    def centre(self, tag):
        boxes = [self.box(name) for name in self.clusters[tag]]
        return (sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes), sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes))

    def ties(self):
        return {self.plan["tie_low"][0], self.plan["tie_high"][0]}


def judge(check, layout, lef, settings, lef_paths, start_path=None, chains=None, plan_path=None):
    """The rules of the spare cells on a level's layout; returns the clusters' centres."""
    plan = plan_of(settings)
    spares = Spares(layout, lef, plan, lef_paths)
    clusters = spares.clusters
    check.rule("spares present", bool(clusters),
               f"{len(clusters)} clusters, {len(spares.names)} instances named {plan['prefix']}*")
    if not clusters:
        return {}

    # contents: the planned cells and tie cells, no other master
    wanted = Counter(plan["cells"])
    wrong = []
    spare_count = 0
    for tag, names in sorted(clusters.items()):
        masters = Counter(layout.components[name].master for name in names)
        cells = Counter({master: n for master, n in masters.items() if master not in spares.ties()})
        spare_count += sum(cells.values())
        if cells != wanted or not any(master in spares.ties() for master in masters):
            wrong.append(tag)
    check.rule("spare contents", not wrong,
               f"{len(clusters) - len(wrong)} of {len(clusters)} clusters hold {len(plan['cells'])} cells "
               f"({', '.join(f'{n} {m}' for m, n in sorted(wanted.items()))}) and their tie cells"
               + (f"; not {', '.join(wrong[:4])}" if wrong else ""))

    cells_total = sum(1 for component in layout.components.values()
                      if component.master in lef and lef[component.master].kind.startswith("CORE")
                      and lef[component.master].kind != "CORE SPACER")
    print(f"NOTE spare count: {spare_count} spare cells in {len(clusters)} clusters, "
          f"{100.0 * spare_count / cells_total:.2f}% of the level's {cells_total} standard cells, fill aside")

    # held: every input at a tie cell of its own cluster (high or low as planned) or the flip-flops' clock on the
    # clock port's tree, outputs open, each tie net within its cluster and within the tie fanout
    clock_nets = clock_tree_nets(layout, plan["clock_port"])
    faults = []
    for tag, names in sorted(clusters.items()):
        for name in names:
            component = layout.components[name]
            if component.master in spares.ties() or name in plan["used"]:
                continue
            for pin, info in spares.pins[component.master].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = spares.net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    others = [c for c in layout.nets.get(net, []) if c != (name, pin)] if net else []
                    if others:
                        faults.append(f"{name}/{pin} drives {net}")
                    continue
                if net is None:
                    faults.append(f"{name}/{pin} unconnected")
                    continue
                if pin in plan["clock_pins"]:
                    if net not in clock_nets:
                        faults.append(f"{name}/{pin} on {net}, off the {plan['clock_port']} tree")
                    continue
                tie_master, tie_pin = plan["tie_high"] if pin in plan["high_pins"] else plan["tie_low"]
                drivers = [c for c in layout.nets[net] if c[0] in layout.components
                           and layout.components[c[0]].master == tie_master and c[1] == tie_pin]
                members = [c for c in layout.nets[net] if c[0] != "PIN"]
                if len(drivers) != 1 or not drivers[0][0].startswith(tag + "_"):
                    faults.append(f"{name}/{pin} on {net}, not at a {tie_master} of {tag}")
                elif any(not c[0].startswith(tag + "_") for c in members if c[0] not in plan["used"]):
                    faults.append(f"{net} leaves {tag}")
                elif len(members) - 1 > plan["tie_fanout"]:
                    faults.append(f"{net} holds {len(members) - 1} pins, over {plan['tie_fanout']}")
    check.rule("spares tied", not faults,
               f"inputs at their cluster's tie cells ({', '.join(plan['high_pins'])} high, the rest low), "
               f"flip-flop clocks on the {plan['clock_port']} tree, outputs open"
               + (f", {len(plan['used'])} used by fixes" if plan["used"] else "")
               + (f"; {len(faults)} faults: {'; '.join(faults[:3])}" if faults else ""))

    # out of the scan chains
    if chains is not None:
        pattern = re.compile(rf"(^|[:/.]){re.escape(plan['prefix'])}")
        chained = [flop for chain in chains for flop in chain.flops
                   if pattern.search(flop) and not any(flop.endswith(name) for name in plan["used"])]
        check.rule("spares out of the chains", not chained,
                   f"{len(chained)} spare flip-flops in the {len(chains)} chains"
                   + (f" ({', '.join(chained[:3])})" if chained else ""))

        # a spare flip-flop that a fix puts to use joins a chain, so that the block stays fully scanned
        members = {flop for chain in chains for flop in chain.flops}
        used_flops = sorted(name for name in plan["used"] if name in layout.components
                            and spares.pins[layout.components[name].master].keys() & set(plan["clock_pins"]))
        unchained = [name for name in used_flops if not any(flop.endswith(name) for flop in members)]
        if used_flops:
            check.rule("used spares in the chains", not unchained,
                       f"{len(used_flops) - len(unchained)} of {len(used_flops)} used spare flip-flops in a chain"
                       + (f"; not {', '.join(unchained[:3])}" if unchained else ""))

    # placed where planned: the clusters of the stage's plan, each centre near its place there, and every spare where
    # the spare stage left it
    if plan_path:
        planned = read_plan(plan_path)
        far = []
        for tag, (x, y) in planned.items():
            if tag not in clusters:
                far.append(f"{tag} missing")
                continue
            cx, cy = spares.centre(tag)
            if math.hypot(cx - x, cy - y) > PLAN_TOLERANCE_UM:
                far.append(f"{tag} {math.hypot(cx - x, cy - y):.1f} um off")
        extra = sorted(set(clusters) - set(planned))
        check.rule("spares where planned", not far and not extra,
                   f"{len(planned)} planned clusters, each centre within {PLAN_TOLERANCE_UM:g} um of its place"
                   + (f"; {', '.join(far[:3])}" if far else "") + (f"; unplanned {', '.join(extra[:3])}" if extra else ""))
    if start_path:
        start = layout_files.read_def(start_path)
        moved = [name for name in spares.names
                 if name not in start.components
                 or (start.components[name].x, start.components[name].y, start.components[name].orient)
                 != (layout.components[name].x, layout.components[name].y, layout.components[name].orient)]
        check.rule("spares held", not moved,
                   f"{len(spares.names) - len(moved)} of {len(spares.names)} spare and tie cells where the spare "
                   f"stage placed them" + (f"; moved or new: {', '.join(moved[:3])}" if moved else ""))

    # reach: every other standard cell's centre within the target of a cluster's centre
    centres = {tag: spares.centre(tag) for tag in clusters}
    points = list(centres.values())
    worst, worst_name = 0.0, None
    grid = defaultdict(list)
    step = plan["reach"]
    for x, y in points:
        grid[(int(x // step), int(y // step))].append((x, y))
    for name, component in layout.components.items():
        macro = lef.get(component.master)
        if (macro is None or not macro.kind.startswith("CORE") or macro.kind == "CORE SPACER"
                or name.startswith(plan["prefix"]) or component.status == "UNPLACED"):
            continue
        box = placed_box(component, macro)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        gx, gy = int(x // step), int(y // step)
        near = [p for i in (-1, 0, 1) for j in (-1, 0, 1) for p in grid.get((gx + i, gy + j), [])]
        distance = min((math.hypot(x - px, y - py) for px, py in near), default=None)
        if distance is None:
            distance = min(math.hypot(x - px, y - py) for px, py in points)
        if distance > worst:
            worst, worst_name = distance, name
    check.rule("spare reach", worst <= plan["reach"],
               f"every standard cell within {worst:.1f} um of a cluster's centre (farthest {worst_name}), "
               f"at most {plan['reach']:g} um")
    return centres


def clock_tree_nets(layout, port):
    """Nets of the tree below a clock port: from the port's net through buffers and inverters."""
    start = next((net for net, connections in layout.nets.items() if ("PIN", port) in connections), None)
    if start is None:
        return set()
    drivers = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if pin in ("X", "Y") and component in layout.components:
                drivers[component] = net
    seen = {start}
    queue = [start]
    while queue:
        net = queue.pop()
        for component, pin in layout.nets.get(net, []):
            master = layout.components.get(component)
            if master is None or pin != "A":
                continue
            if re.match(r"sg13g2_(buf|inv|dlygate)", master.master) and component in drivers:
                out = drivers[component]
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return seen


def read_plan(path):
    planned = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and not line.startswith("#"):
            planned[words[0]] = (float(words[2]), float(words[3]))
    if not planned:
        raise ValueError(f"no cluster in {path}")
    return planned


def write_map(layout, lef, settings, lef_paths, out, title):
    plan = plan_of(settings)
    spares = Spares(layout, lef, plan, lef_paths)
    if not spares.clusters:
        raise ValueError("no spare cluster in the layout")
    lines = [f"# spare map of {layout.design}: {title}",
             "# written by checks/spares.py from the final DEF; a metal-only fix takes its cells from here",
             f"# clusters {len(spares.clusters)}, prefix {plan['prefix']}, reach target {plan['reach']:g} um; "
             f"inputs held by tie cells ({', '.join(plan['high_pins'])} high, the rest low), outputs open, "
             f"flip-flop clock pins ({', '.join(plan['clock_pins'])}) on the {plan['clock_port']} tree",
             "# cluster centre_x_um centre_y_um",
             "#   instance master x_um y_um orient [used] [pin=net ...]"]
    for tag in sorted(spares.clusters):
        cx, cy = spares.centre(tag)
        lines.append(f"{tag} {cx:.2f} {cy:.2f}")
        for name in sorted(spares.clusters[tag]):
            component = layout.components[name]
            nets = " ".join(f"{pin}={spares.net_of[(name, pin)]}" for pin in sorted(spares.pins[component.master])
                            if (name, pin) in spares.net_of)
            used = " used" if name in plan["used"] else ""
            lines.append(f"  {name} {component.master} {component.x:.2f} {component.y:.2f} "
                         f"{layout_files.ORIENT_NAMES.get(component.orient, component.orient)}{used} {nets}".rstrip())
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"spare map: {len(spares.clusters)} clusters, {len(spares.names)} cells, written to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    settings = {}
    for line in Path(args.settings).read_text().splitlines():
        if "=" in line:
            name, value = line.split("=", 1)
            settings[name] = value.strip()
    lef_paths = [settings["SC_LEF"], *settings.get("MACRO_LEFS", "").split()]
    lef = layout_files.read_lef(lef_paths)
    layout = layout_files.read_def(args.def_path)
    write_map(layout, lef, settings, lef_paths, args.out, args.title)
    return 0


if __name__ == "__main__":
    sys.exit(main())
