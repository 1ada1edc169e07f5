#!/usr/bin/env python3
# usage: floorplan.py NETLIST OUT.tcl   (settings from the environment, as config.mk exports them)
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import netlist  # noqa: E402

BIG = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SRAM column against the west edge, from the top: label, macro, instance pattern,
# orientation and the channel kept free below it
STACK = [
    ("A0", BIG, r"(^|\.)u_a0\.", "R0", 85.0),
    ("A1", BIG, r"(^|\.)u_a1\.", "MX", 0.0),
    ("B0", BIG, r"(^|\.)u_b0\.", "R0", 85.0),
    ("B1", BIG, r"(^|\.)u_b1\.", "MX", 0.0),
    ("C", SMALL, r"(^|\.)u_c\.", "R0", 80.0),
]

# pin groups on the east edge: the y (um) that each group is centred on follows the
# channel that its logic faces
PIN_PITCH = 1.68
GROUP_GAP = 6.72


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def stack_places(sizes, instances, west, core_top):
    """Lower-left corners of the column, built up from the bottom channel."""
    by_label = {}
    for label, macro, pattern, orientation, _ in STACK:
        found = [name for name in instances.get(macro, []) if re.search(pattern, name)]
        if len(found) != 1:
            sys.exit(f"floorplan: {label} matches {found} among {instances.get(macro)}")
        by_label[label] = found[0]

    x = west
    y = 0.0
    places = []
    for label, macro, _, orientation, channel in reversed(STACK):
        y += channel
        y = snap(y, 0.005)
        places.append((by_label[label], label, macro, orientation, x, y))
        y += sizes[macro][1]
    if y > core_top:
        sys.exit(f"floorplan: the column ends at {y:.2f}, above the core ({core_top})")
    return list(reversed(places))


def pin_slots(groups, low, high):
    """Centre each group on its wanted y, then push overlapping groups apart."""
    spans = []
    for name, ports, centre in sorted(groups, key=lambda group: group[2]):
        height = (len(ports) - 1) * PIN_PITCH
        start = max(centre - height / 2, low)
        if spans:
            start = max(start, spans[-1][2] + GROUP_GAP)
        spans.append([name, ports, start + height])
    # groups pushed past the top come back down
    limit = high
    for span in reversed(spans):
        span[2] = min(span[2], limit)
        limit = span[2] - (len(span[1]) - 1) * PIN_PITCH - GROUP_GAP
    slots = []
    for name, ports, top in spans:
        for index, port in enumerate(ports):
            slots.append((port, top - (len(ports) - 1 - index) * PIN_PITCH))
    return slots


def main(netlist_path, out_path):
    design = netlist.read(netlist_path)
    sizes = {macro: netlist.macro_size(lef) for macro, lef in
             zip(os.environ["MACROS"].split(), os.environ["MACRO_LEFS"].split())}
    die = [float(value) for value in os.environ["DIE_AREA"].split()]
    core = [float(value) for value in os.environ["CORE_AREA"].split()]
    halo = float(os.environ["MACRO_HALO"])

    # the column stands one halo from the west edge, which leaves the nets between two channels
    # a vertical path round the west end of the macros in place of the 2.88 um beside the core
    west = die[0] + halo
    places = stack_places(sizes, design.instances, west, core[3])
    column_east = west + max(sizes[macro][0] for macro in sizes) + halo
    # middles of the A and B channels, below the macros whose pins face down into them
    bottom = {label: y for _, label, _, _, _, y in places}
    channel = {label: height for label, _, _, _, height in STACK}
    a_channel = bottom["A0"] - channel["A0"] / 2
    b_channel = bottom["B0"] - channel["B0"] / 2

    # interfaces by where their logic sits
    bits = design.port_bits
    def ports(prefix):
        return [port for port in bits if port.startswith(prefix)]
    chains = int(os.environ["SCAN_CHAINS"])
    band = (core[3] - core[1]) / chains
    groups = [
        ("output", ports("cq_") + ports("st_"), 45.0),
        ("configuration", ports("cfg_"), 175.0),
        ("clock", ["clk"], (a_channel + b_channel) / 2),
        ("control", ["rst_n", "scan_en", "scan_mode"], (a_channel + b_channel) / 2 - 30.0),
        ("beam", ports("bw_"), (a_channel + b_channel) / 2 + 40.0),
    ]
    for chain in range(chains):
        groups.append((f"chain{chain}", [f"scan_in[{chain}]", f"scan_out[{chain}]"],
                       core[1] + (chain + 0.5) * band))
    placed = {port for _, members, _ in groups for port in members}
    missing = sorted(set(bits) - placed)
    if missing:
        sys.exit(f"floorplan: ports in no group: {missing}")

    layer = os.environ["PIN_LAYER"]
    lines = ["# macros"]
    for name, label, macro, orientation, x, y in places:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} "
                     f"-orientation {orientation} -exact")
    lines.append("")
    # the strip along the channel mouths is held lower, because the logic that feeds the channels
    # gathers there and the tree adds its buffers after placement
    lines.append("# lane column density")
    mouth_east = column_east + float(os.environ["MOUTH_WIDTH"])
    lines.append(f"create_blockage -region {{{column_east} {core[1]} {mouth_east} {core[3]}}} "
                 f"-max_density {os.environ['MOUTH_DENSITY']}")
    lines.append(f"create_blockage -region {{{mouth_east} {core[1]} {core[2]} {core[3]}}} "
                 f"-max_density {os.environ['LANE_COLUMN_DENSITY']}")

    # a channel is closed by macros above and below, so all its wires leave through its east
    # end on the horizontal layers; its density cap shares the cells between the channels and
    # the lane column, whose own cap is only a little higher
    lines.append("")
    lines.append("# pin channels")
    edges = sorted([core[1]] + [y for _, _, _, _, _, y in places] +
                   [y + sizes[macro][1] for _, _, macro, _, _, y in places])
    for low, high in zip(edges[0::2], edges[1::2]):
        if high - low > 1.0:
            lines.append(f"create_blockage -region {{{core[0]} {low} {column_east} {high}}} "
                         f"-max_density {os.environ['CHANNEL_DENSITY']}")

    # the strip above the column reaches the rest only round the top macro, so it stays empty
    lines.append("")
    lines.append("# strip above the column")
    lines.append(f"create_blockage -region {{{core[0]} {edges[-1]} {column_east} {core[3]}}}")
    lines.append("")
    lines.append("# pins on the spine side")
    for port, y in pin_slots(groups, core[1] + 10.0, core[3] - 10.0):
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} "
                     f"-location {{{die[2]} {snap(y, 0.42)}}} -force_to_die_boundary")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
