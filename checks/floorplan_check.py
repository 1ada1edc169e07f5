#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chain_trace  # noqa: E402
import layout_files  # noqa: E402
import pending  # noqa: E402
import spares  # noqa: E402
from layout_files import ORIENT_NAMES, layer_number, macro_shape, overlap, placed_box, union_area  # noqa: E402

# targets of the specification
UTILIZATION_PCT = 62.0
LANE_COLUMN_DENSITY_PCT = 65.0
PARTITION_SIGNAL_LAYER = "Metal5"
PARTITION_SUPPLY_LAYER = "TopMetal1"
TOP_SIGNAL_LAYER = "TopMetal1"
TOP_SUPPLY_LAYER = "TopMetal2"
PARTITION_CHAINS = 4
TOP_OWN_CHAINS = 12
PARTITIONS = 4
DIE_LIMIT_UM2 = 7.0e6
ASPECT = 1.3
PLAIN_CHANNEL_UM = 25.0
PHY_KEEPOUT_UM = 20.0

# the PHY blocks these layers, and its GDS draws the blockage on them 1 um inside its outline and 1 um from its pins
PHY_INSTANCE = "u_phy"
PHY_BLOCKED_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
PHY_BLOCKED_CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
PHY_OPEN_LAYERS = ("TopMetal1", "TopVia2", "TopMetal2")
PHY_BLOCKAGE_MARGIN_UM = 1.0
# a wire ending on a pin keeps its spacing to the obstruction in this clearance, and no other wire of 0.2 um fits
# there with 0.21 um of spacing on both sides
PHY_PIN_CLEARANCE_UM = 0.3
GDS_DRAWING = 0
GDS_PIN = 2

# floorplan of the specification: the die around four partitions, and the SRAM column from the top
SPINE_UM = 502.0
CHANNEL_UM = 25.0
SOUTH_STRIP_UM = 60.0
STACK = [
    ("A0", r"(^|\.)u_a0\.", "R0", 85.0),
    ("A1", r"(^|\.)u_a1\.", "MX", 0.0),
    ("B0", r"(^|\.)u_b0\.", "R0", 85.0),
    ("B1", r"(^|\.)u_b1\.", "MX", 0.0),
    ("C", r"(^|\.)u_c\.", "R0", 80.0),
]
CORNERS = [
    ("u_part0", "north", "west", "R0"),
    ("u_part1", "north", "east", "MY"),
    ("u_part2", "south", "west", "R0"),
    ("u_part3", "south", "east", "MY"),
]
PIN_SIDES = [
    (r"desc_", "west"),
    (r"out_", "east"),
    (r"(clk|rst_n|scan_en|scan_mode|scan_in|scan_out)\b", "north"),
    (r"phy_rx_", "south"),
]

DENSITY_WINDOW_UM = 100.0
DENSITY_STEP_UM = 50.0
TOLERANCE_UM = 0.05


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if "=" in line:
            name, value = line.split("=", 1)
            settings[name] = value.strip()
    return settings


def setting(settings, name):
    value = settings.get(name, "")
    if not value:
        raise ValueError(f"the flow sets no {name}")
    return value


def die_box(layout):
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    rectangle = len(layout.die) == 2 or (len(layout.die) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2)
    return (min(xs), min(ys), max(xs), max(ys)), rectangle


def core_box(layout):
    if not layout.rows:
        raise ValueError("the DEF has no rows")
    heights = sorted({y for _, y, _, _, _, _ in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    return (min(x for x, _, _, _, _, _ in layout.rows), heights[0],
            max(x + count * step for x, _, count, _, step, _ in layout.rows), heights[-1] + row_height)


def cells(layout, lef):
    # fill and decaps aside
    found = []
    unplaced = 0
    unknown = sorted({component.master for component in layout.components.values()
                      if component.master not in lef})
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
    for component in layout.components.values():
        macro = lef[component.master]
        if not macro.kind.startswith("CORE") or macro.kind == "CORE SPACER":
            continue
        if component.status == "UNPLACED":
            unplaced += 1
            continue
        found.append((component.name, placed_box(component, macro)))
    return found, unplaced


def pin_side(box, die):
    sides = []
    if abs(box[0] - die[0]) <= TOLERANCE_UM:
        sides.append("west")
    if abs(box[2] - die[2]) <= TOLERANCE_UM:
        sides.append("east")
    if abs(box[1] - die[1]) <= TOLERANCE_UM:
        sides.append("south")
    if abs(box[3] - die[3]) <= TOLERANCE_UM:
        sides.append("north")
    return sides


def check_layers(check, layout, settings, top_layer, supply_layer):
    signal_layers = setting(settings, "SIGNAL_LAYERS")
    highest = signal_layers.split("-")[-1]
    check.rule("signal layers", layer_number(highest) <= layer_number(top_layer),
               f"the router takes {signal_layers}, at most up to {top_layer}")

    pin_layers = {shape[0] for pin in layout.pins.values() if pin.use not in ("POWER", "GROUND")
                  for shape in pin.shapes}
    if not pin_layers:
        raise ValueError("the DEF has no signal pin shapes")
    worst = max(pin_layers, key=layer_number)
    check.rule("signal pin layers", layer_number(worst) <= layer_number(top_layer),
               f"{', '.join(sorted(pin_layers, key=layer_number))}")

    grid_layers = set().union(*layout.special_layers.values()) if layout.special_layers else set()
    if not grid_layers:
        check.rule("grid layers", False, "the DEF has no supply wiring")
    else:
        worst = max(grid_layers, key=layer_number)
        check.rule("grid layers", layer_number(worst) <= layer_number(supply_layer),
                   f"{', '.join(sorted(grid_layers, key=layer_number))}, at most up to {supply_layer}")


def check_chains(check, layout, design, report, expected, partition_chains=0):
    view = chain_trace.from_def(layout)
    chains = chain_trace.trace_all(view)
    stages = chain_trace.synchronizer_stages(design)
    planned = chain_trace.read_report(report) if report else None
    chain_trace.judge(chains, stages, planned, expected, verdict=check.text_rule)
    check.chains = chains

    # the partitions' chains run straight from the top's ports to theirs
    for chain in chains[:partition_chains]:
        wanted = [f"u_part{chain.index // PARTITION_CHAINS}:scan_in[{chain.index % PARTITION_CHAINS}]"]
        check.rule(f"chain {chain.index} route", not chain.error and chain.blocks == wanted and not chain.flops,
                   f"through {', '.join(chain.blocks) or 'no partition'} with {len(chain.flops)} flops of the top")


def check_spares(check, layout, lef, settings, lef_paths, start, plan):
    # the spare clusters: present, held at their ties, out of the chains, where planned and within reach
    spares.judge(check, layout, lef, settings, lef_paths, start_path=start, chains=getattr(check, "chains", None),
                 plan_path=plan)


def check_partition(check, layout, lef, settings, design, report):
    die, rectangle = die_box(layout)
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = [float(value) for value in setting(settings, "DIE_AREA").split()]
    check.rule("outline", rectangle and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(die, wanted)),
               f"{width:.2f} x {height:.2f} um, DIE_AREA {' '.join(f'{v:g}' for v in wanted)}")

    die_width = 2 * width + SPINE_UM
    die_height = 2 * height + CHANNEL_UM + SOUTH_STRIP_UM
    check.rule("die budget", die_width * die_height <= DIE_LIMIT_UM2,
               f"{die_width:.0f} x {die_height:.0f} um = {die_width * die_height / 1e6:.3f} mm2 "
               f"of {DIE_LIMIT_UM2 / 1e6:.1f}, aspect {die_width / die_height:.2f}")

    core = core_box(layout)
    halo = float(setting(settings, "MACRO_HALO"))
    srams = {}
    for name, component in layout.components.items():
        macro = lef.get(component.master)
        if macro is not None and macro.kind.startswith("BLOCK"):
            srams[name] = (component, placed_box(component, macro))

    standard, unplaced = cells(layout, lef)
    check.rule("placement", unplaced == 0 and standard, f"{len(standard)} cells placed, {unplaced} unplaced")

    # utilization over the rows left beside the macros and their halos
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in standard)
    blocked = [(max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3])) for _, box in srams.values()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(blocked)
    utilization = 100.0 * cell_area / free_area
    check.rule("utilization", utilization >= UTILIZATION_PCT,
               f"{utilization:.1f}% ({cell_area / 1e6:.4f} mm2 of cells over {free_area / 1e6:.4f} mm2), "
               f"target {UTILIZATION_PCT:.0f}%")

    # SRAM column, found by instance name
    placed = []
    for label, pattern, orientation, channel in STACK:
        found = [name for name in srams if re.search(pattern, name)]
        if len(found) != 1:
            check.rule(f"sram {label}", False, f"instances {found or 'none'}")
            continue
        component, box = srams[found[0]]
        placed.append((label, channel, box))
        actual = ORIENT_NAMES.get(component.orient, component.orient)
        check.rule(f"sram {label}", actual == orientation,
                   f"{found[0]} {actual} at ({box[0]:.2f}, {box[1]:.2f}), {orientation} wanted")
    if len(placed) == len(STACK):
        order = [label for label, _, _ in sorted(placed, key=lambda item: -item[2][1])]
        check.rule("sram order", order == [label for label, _, _, _ in STACK], f"{' '.join(order)} from the top")

        wests = {round(box[0], 3) for _, _, box in placed}
        west = min(wests)
        check.rule("sram west edge", len(wests) == 1 and west - die[0] <= halo,
                   f"west sides at {', '.join(f'{x:g}' for x in sorted(wests))} um, "
                   f"{west - die[0]:.2f} um from the outline")

        gaps = []
        for (label, channel, box), below in zip(placed, placed[1:] + [None]):
            floor = below[2][3] if below else die[1]
            gaps.append((label, box[1] - floor, channel))
        check.rule("sram channels", all(abs(gap - channel) <= TOLERANCE_UM for _, gap, channel in gaps),
                   ", ".join(f"{gap:.2f} below {label} ({channel:g} wanted)" for label, gap, channel in gaps))
        check.rule("sram column height", placed[0][2][3] <= core[3] + TOLERANCE_UM,
                   f"top of A0 at {placed[0][2][3]:.2f} um, core top at {core[3]:.2f} um")

    # keep-outs around the SRAMs
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box in srams.values()]
    intruders = [name for name, box in standard if any(overlap(box, keep) > 1e-6 for keep in halos)]
    check.rule("sram keep-outs", not intruders,
               f"{len(intruders)} cells within {halo:g} um of the SRAMs" +
               (f" ({', '.join(intruders[:3])})" if intruders else ""))

    # lane column: between the SRAM column with its halo and the pin edge
    if srams:
        column = (max(box[2] for _, box in srams.values()) + halo, core[1], core[2], core[3])
        check_density(check, standard, column)

    # pins on the side that faces the spine
    off_side = []
    signals = 0
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        signals += 1
        if not pin.shapes or any("east" not in pin_side(layout_files.pin_box(shape), die) for shape in pin.shapes):
            off_side.append(pin.name)
    check.rule("pin side", signals > 0 and not off_side,
               f"{signals - len(off_side)} of {signals} signal pins on the east edge"
               + (f", not {', '.join(off_side[:5])}" if off_side else ""))
    supply = {shape[0] for pin in layout.pins.values() if pin.use in ("POWER", "GROUND") for shape in pin.shapes}
    check.rule("supply pins", supply == {PARTITION_SUPPLY_LAYER},
               f"on {', '.join(sorted(supply)) or 'no layer'}, {PARTITION_SUPPLY_LAYER} wanted")

    check_layers(check, layout, settings, PARTITION_SIGNAL_LAYER, PARTITION_SUPPLY_LAYER)
    check_chains(check, layout, design, report, PARTITION_CHAINS)


def check_density(check, standard, column):
    width = column[2] - column[0]
    height = column[3] - column[1]
    inside = [box for _, box in standard if overlap(box, column) > 0]
    average = 100.0 * sum(overlap(box, column) for box in inside) / (width * height)

    # cells by bins of one step, so that a window looks only at the bins around it
    bins = {}
    for box in inside:
        key = (int((box[0] - column[0]) // DENSITY_STEP_UM), int((box[1] - column[1]) // DENSITY_STEP_UM))
        bins.setdefault(key, []).append(box)
    reach = int(DENSITY_WINDOW_UM // DENSITY_STEP_UM) + 1

    worst = -1.0
    worst_window = None
    for index_x in range(max(1, math.ceil((width - DENSITY_WINDOW_UM) / DENSITY_STEP_UM) + 1)):
        for index_y in range(max(1, math.ceil((height - DENSITY_WINDOW_UM) / DENSITY_STEP_UM) + 1)):
            x = max(column[0], min(column[0] + index_x * DENSITY_STEP_UM, column[2] - DENSITY_WINDOW_UM))
            y = max(column[1], min(column[1] + index_y * DENSITY_STEP_UM, column[3] - DENSITY_WINDOW_UM))
            window = (x, y, min(x + DENSITY_WINDOW_UM, column[2]), min(y + DENSITY_WINDOW_UM, column[3]))
            base_x = int((x - column[0]) // DENSITY_STEP_UM)
            base_y = int((y - column[1]) // DENSITY_STEP_UM)
            area = sum(overlap(box, window)
                       for bin_x in range(base_x - 1, base_x + reach + 1)
                       for bin_y in range(base_y - 1, base_y + reach + 1)
                       for box in bins.get((bin_x, bin_y), []))
            density = 100.0 * area / ((window[2] - window[0]) * (window[3] - window[1]))
            if density > worst:
                worst, worst_window = density, window
    check.rule("lane column density", worst <= LANE_COLUMN_DENSITY_PCT,
               f"{worst:.1f}% in the densest {DENSITY_WINDOW_UM:g} um window at "
               f"({worst_window[0]:.0f}, {worst_window[1]:.0f}), {average:.1f}% over the column "
               f"{width:.1f} um wide, at most {LANE_COLUMN_DENSITY_PCT:.0f}%")


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def box_text(box, units=1.0):
    return "(" + " ".join(f"{value / units:g}" for value in box) + ")"


def phy_lef_obstructions(macro):
    outline = (0.0, 0.0, macro.width, macro.height)
    pins = [(layer, box) for shapes in macro.pins.values() for layer, box in shapes]
    uncovered = []
    on_pins = []
    counts = []
    for layer in PHY_BLOCKED_LAYERS:
        blocked = [box for shape_layer, box in macro.obstructions if shape_layer == layer]
        pin_boxes = [box for shape_layer, box in pins if shape_layer == layer]
        counts.append(str(len(blocked)))
        cleared = [(box[0] - PHY_PIN_CLEARANCE_UM, box[1] - PHY_PIN_CLEARANCE_UM, box[2] + PHY_PIN_CLEARANCE_UM,
                    box[3] + PHY_PIN_CLEARANCE_UM) for box in pin_boxes]
        clipped = [clip(box, outline) for box in blocked + cleared if overlap(box, outline) > 0]
        missing = macro.width * macro.height - union_area(clipped)
        if missing > 1e-6:
            uncovered.append(f"{layer} {missing:.3f} um2")
        on_pins += [f"{layer} {box_text(box)}" for box in blocked if any(overlap(box, pin) > 1e-9 for pin in pin_boxes)]

    detail = (f"{macro.name} {macro.width:g} x {macro.height:g} um, OBS rectangles on Metal1 to Metal5 "
              f"{'/'.join(counts)}")
    if uncovered:
        detail += (f", not covered by OBS or by the pins with {PHY_PIN_CLEARANCE_UM:g} um around them: "
                   + ", ".join(uncovered))
    else:
        detail += f", which with the pins and {PHY_PIN_CLEARANCE_UM:g} um around them cover the outline on every layer"
    if on_pins:
        detail += f", {len(on_pins)} OBS rectangles over a pin ({', '.join(on_pins[:3])})"
    return not uncovered and not on_pins, detail


def phy_gds_obstructions(macro, gds_path):
    layout = kdb.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro.name)
    if cell is None:
        raise ValueError(f"{gds_path} has no cell {macro.name}")
    units = lambda value: round(value / layout.dbu)
    margin = units(PHY_BLOCKAGE_MARGIN_UM)
    inside = kdb.Box(margin, margin, units(macro.width) - margin, units(macro.height) - margin)

    unblocked = []
    touching = []
    pin_count = 0
    for layer, number in PHY_BLOCKED_LAYERS.items():
        shapes = lambda datatype: kdb.Region(cell.begin_shapes_rec(layout.layer(number, datatype)))
        drawn = shapes(GDS_DRAWING).merged()
        pins = shapes(GDS_PIN)
        pin_count += pins.count()
        missing = (kdb.Region(inside) - pins.sized(margin)) - drawn
        if not missing.is_empty():
            unblocked.append(f"{layer} {missing.area() * layout.dbu ** 2:.3f} um2")

        # a pin's own drawn shape merges into exactly its pin box, anything else on a pin is a short
        own = {pin.bbox() for pin in pins.each() if pin.is_box()}
        for polygon in drawn.interacting(pins).each():
            if not (polygon.is_box() and polygon.bbox() in own):
                box = polygon.bbox().to_dtype(layout.dbu)
                touching.append(f"{layer} {box_text((box.left, box.bottom, box.right, box.top))}")

    layers = ", ".join(f"{number}/{GDS_DRAWING}" for number in PHY_BLOCKED_LAYERS.values())
    detail = (f"{gds_path}, drawn blockage on {layers} {PHY_BLOCKAGE_MARGIN_UM:g} um inside the outline and from "
              f"{pin_count} pin shapes")
    if unblocked:
        detail += ", left open: " + ", ".join(unblocked)
    if touching:
        detail += f", {len(touching)} drawn shapes touch a pin: " + ", ".join(touching[:3])
    return not unblocked and not touching, detail


def phy_outline_clear(layout, component, macro, settings, def_path):
    technology = layout_files.read_technology(setting(settings, "TECH_LEF"))
    outline_um = placed_box(component, macro)
    window = tuple(round(value * layout.units, 3) for value in outline_um)
    wiring = layout_files.read_wiring(def_path, technology, window)

    # the PHY's pin shapes, each with the top's net on it
    pin_nets = {pin: net for net, connections in layout.nets.items()
                for instance, pin in connections if instance == component.name}
    pin_boxes = {}
    for pin, shapes in macro.pins.items():
        for layer, box in shapes:
            placed = tuple(round(value * layout.units, 3) for value in macro_shape(box, component, macro))
            pin_boxes.setdefault((pin_nets.get(pin), layer), []).append(placed)

    # a metal shape whose part inside the outline lies on PHY pins of its own net reaches that pin, as the link
    # pads and their wires do and as a wire that enters a north pin from outside does
    offenders = []
    on_pins = 0
    for net, source, layer, box in wiring.shapes:
        if layer in PHY_OPEN_LAYERS:
            continue
        if layer not in PHY_BLOCKED_CUTS:
            clipped = clip(box, window)
            covers = [clip(clipped, pin) for pin in pin_boxes.get((net, layer), []) if overlap(clipped, pin) > 0]
            area = (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])
            if covers and area - union_area(covers) <= 1e-6:
                on_pins += 1
                continue
        offenders.append((net, source, layer, box))

    where = f"{component.name} {box_text(outline_um)}"
    if offenders:
        nets = {net for net, _, _, _ in offenders}
        layers = {}
        for _, _, layer, _ in offenders:
            layers[layer] = layers.get(layer, 0) + 1
        shown = [f"{net} {source} {layer} {box_text(box, layout.units)}" for net, source, layer, box in offenders[:4]]
        detail = (f"{len(offenders)} shapes of {len(nets)} nets inside {where} "
                  f"({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}): "
                  + ", ".join(shown))
        detail += f" and {len(offenders) - len(shown)} more" if len(offenders) > len(shown) else ""
    else:
        detail = (f"no shape on Metal1 to Metal5 or a cut from Via1 to TopVia1 inside {where}, "
                  f"{on_pins} shapes on a PHY pin of their own net")
    if wiring.routed_nets:
        detail += f"; {wiring.routed_nets} routed and {wiring.special_nets} special nets read"
    else:
        detail += (f"; the DEF has no regular wiring, so only its pins and {wiring.special_nets} special nets "
                   f"were judged")
    return not offenders, detail


def check_phy(check, layout, settings, def_path):
    rules = ("phy lef obstructions", "phy gds obstructions", "phy outline clear")
    component = layout.components.get(PHY_INSTANCE)
    try:
        if component is None or component.status == "UNPLACED":
            raise ValueError(f"{PHY_INSTANCE} missing or not placed")
        macro = layout_files.read_macro(setting(settings, "MACRO_LEFS").split(), component.master)
    except (ValueError, OSError) as error:
        for name in rules:
            check.rule(name, False, str(error))
        return

    judges = (
        lambda: phy_lef_obstructions(macro),
        lambda: phy_gds_obstructions(macro, setting(settings, "PHY_GDS")),
        lambda: phy_outline_clear(layout, component, macro, settings, def_path),
    )
    for name, judge in zip(rules, judges):
        try:
            passed, detail = judge()
        except (ValueError, OSError, IndexError, KeyError, RuntimeError) as error:
            passed, detail = False, str(error)
        check.rule(name, passed, detail)


def check_top(check, layout, lef, settings, design, report, def_path):
    die, rectangle = die_box(layout)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.rule("outline", rectangle and round(aspect, 1) == ASPECT,
               f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}, about {ASPECT} wanted")

    boxes = {}
    for name, component in layout.components.items():
        macro = lef.get(component.master)
        if macro is None:
            raise ValueError(f"no LEF for {component.master}")
        if component.status != "UNPLACED":
            boxes[name] = placed_box(component, macro)

    # partitions at the corners, pins toward the spine
    parts = {}
    for name, row, side, orientation in CORNERS:
        component = layout.components.get(name)
        if component is None or name not in boxes:
            check.rule(f"partition {name}", False, "not placed" if component else "missing")
            continue
        box = boxes[name]
        parts[name] = box
        actual = ORIENT_NAMES.get(component.orient, component.orient)
        at_side = abs((box[0] - die[0]) if side == "west" else (die[2] - box[2])) <= TOLERANCE_UM
        at_row = abs(die[3] - box[3]) <= TOLERANCE_UM if row == "north" else box[1] > die[1]
        check.rule(f"partition {name}", actual == orientation and at_side and at_row,
                   f"{component.master} {actual} at ({box[0]:.2f}, {box[1]:.2f}), "
                   f"{orientation} at the {row}-{side} corner wanted")
    if len(parts) == PARTITIONS:
        for upper, lower in (("u_part0", "u_part2"), ("u_part1", "u_part3")):
            gap = parts[upper][1] - parts[lower][3]
            check.rule(f"channel {upper} {lower}", 0 <= gap <= PLAIN_CHANNEL_UM,
                       f"{gap:.2f} um, at most {PLAIN_CHANNEL_UM:g}")

    # PHY against the south edge, with its keep-out on the three inner sides
    phy = layout.components.get("u_phy")
    if phy is None or "u_phy" not in boxes:
        check.rule("phy", False, "u_phy missing or not placed")
    else:
        box = boxes["u_phy"]
        west_end = max((parts[name][2] for name in ("u_part0", "u_part2") if name in parts), default=die[0])
        east_end = min((parts[name][0] for name in ("u_part1", "u_part3") if name in parts), default=die[2])
        check.rule("phy", abs(box[1] - die[1]) <= TOLERANCE_UM and west_end <= box[0] and box[2] <= east_end,
                   f"at ({box[0]:.2f}, {box[1]:.2f}), spine {west_end:.2f} to {east_end:.2f} um")
        keep = (box[0] - PHY_KEEPOUT_UM, box[1], box[2] + PHY_KEEPOUT_UM, box[3] + PHY_KEEPOUT_UM)
        intruders = [name for name, other in boxes.items() if name != "u_phy" and overlap(other, keep) > 1e-6]
        check.rule("phy keep-out", not intruders,
                   f"{len(intruders)} instances within {PHY_KEEPOUT_UM:g} um of the PHY's west, east and north sides"
                   + (f" ({', '.join(intruders[:3])})" if intruders else ""))
    check_phy(check, layout, settings, def_path)

    # pins by interface
    wrong = []
    counted = 0
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin.name)), None)
        counted += 1
        if side is None or not pin.shapes or any(side not in pin_side(layout_files.pin_box(shape), die)
                                                 for shape in pin.shapes):
            wrong.append(pin.name)
    check.rule("pin sides", counted > 0 and not wrong,
               f"{counted - len(wrong)} of {counted} signal pins on their interface's edge"
               + (f", not {', '.join(wrong[:5])}" if wrong else ""))
    analog = [pin for pin in layout.pins.values() if pin.name in ("AVDD", "AVSS")]
    off = [pin.name for pin in analog
           if not pin.shapes or any("south" not in pin_side(layout_files.pin_box(shape), die) for shape in pin.shapes)]
    check.rule("analog supply pins", len(analog) == 2 and not off,
               f"{', '.join(pin.name for pin in analog) or 'none'} found" + (f", off the south edge: {off}" if off else ""))

    check_layers(check, layout, settings, TOP_SIGNAL_LAYER, TOP_SUPPLY_LAYER)
    check_chains(check, layout, design, report, PARTITIONS * PARTITION_CHAINS + TOP_OWN_CHAINS,
                 PARTITIONS * PARTITION_CHAINS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings, NAME=VALUE a line")
    parser.add_argument("--design", required=True, help="design file, for the synchronizers in its RTL")
    parser.add_argument("--report", help="the flow's chain report")
    parser.add_argument("--spare-start", help="the spare stage's DEF, where every spare cell must still stand")
    parser.add_argument("--spare-plan", help="the spare stage's plan of the clusters")
    args = parser.parse_args()

    check = pending.Judge("floorplan")
    try:
        for path in (args.def_path, args.settings, args.design, args.report, args.spare_start, args.spare_plan):
            if path and not Path(path).is_file():
                raise ValueError(f"missing {path}")
        settings = read_settings(args.settings)
        lef_paths = [setting(settings, "SC_LEF"), *setting(settings, "MACRO_LEFS").split()]
        lef = layout_files.read_lef(lef_paths)
        layout = layout_files.read_def(args.def_path)
        check.level = layout.design
        print(f"floorplan: {layout.design} from {args.def_path}")
        if args.level == "partition":
            check_partition(check, layout, lef, settings, args.design, args.report)
        else:
            check_top(check, layout, lef, settings, args.design, args.report, args.def_path)
        check_spares(check, layout, lef, settings, lef_paths, args.spare_start, args.spare_plan)
    except (ValueError, KeyError, IndexError, OSError) as error:
        check.rule("input", False, str(error))

    failures = check.finish()
    print(f"floorplan: {failures} rules failed, {check.open} open in signoff/pending" if failures or check.open
          else f"floorplan: every rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
