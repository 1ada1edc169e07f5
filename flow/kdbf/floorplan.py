#!/usr/bin/env python3
# usage: floorplan.py NETLIST OUT.tcl   (settings from the environment, as config.mk exports them)
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import netlist  # noqa: E402

# partitions by corner of the die: the eastern copies are mirrored so that every
# partition's pins face the spine
CORNERS = [
    ("u_part0", "north", "west", "R0"),
    ("u_part1", "north", "east", "MY"),
    ("u_part2", "south", "west", "R0"),
    ("u_part3", "south", "east", "MY"),
]

# the partitions' Metal3 pins and Metal5 straps lie on 0.42 um steps from their origin, and the
# PHY's Metal2 pins on 3.36 um steps (seven 0.48 um tracks)
ROW_GRID = 0.42
PHY_GRID = 3.36
SIDE_PIN_PITCH = 2.52
NORTH_PIN_PITCH = 3.36


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def floor_to(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def lef_pins(lef_path, pattern):
    """Centre x of each pin whose name matches, from the first rectangle of its port."""
    pins = {}
    name = None
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[:1] == ["RECT"] and re.fullmatch(pattern, name) and name not in pins:
                pins[name] = (float(words[1]) + float(words[3])) / 2
    return pins


def one_instance(instances, master, name):
    found = [inst for inst in instances.get(master, []) if inst == name or inst.endswith("." + name)]
    if len(found) != 1:
        sys.exit(f"floorplan: {name} of {master} matches {found}")
    return found[0]


def column(ports, centre_x, pitch, y, layer, direction):
    """Pins side by side from centre_x outward (direction -1 west, +1 east)."""
    lines = []
    for index, port in enumerate(ports):
        x = snap(centre_x + direction * (index + 1) * pitch, 0.48)
        lines.append(pin(port, layer, x, y))
    return lines


def pin(port, layer, x, y):
    return (f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x} {y}}} "
            f"-force_to_die_boundary")


def main(netlist_path, out_path):
    design = netlist.read(netlist_path)
    sizes = {macro: netlist.macro_size(lef) for macro, lef in
             zip(os.environ["MACROS"].split(), os.environ["MACRO_LEFS"].split())}
    part = os.environ["PART"]
    phy = os.environ["PHY"]
    phy_lef = os.environ["MACRO_LEFS"].split()[os.environ["MACROS"].split().index(phy)]
    part_width, part_height = sizes[part]
    phy_width, phy_height = sizes[phy]
    spine = float(os.environ["SPINE_WIDTH"])
    keepout = float(os.environ["PHY_KEEPOUT"])
    margin_x, margin_y = (float(value) for value in os.environ["CORE_MARGIN"].split())

    # outline: the channel may only shrink to put the upper partitions on the grid
    width = round(2 * part_width + spine, 3)
    lower_y = floor_to(float(os.environ["STRIP_HEIGHT"]), ROW_GRID)
    upper_y = floor_to(lower_y + part_height + float(os.environ["CHANNEL_HEIGHT"]), ROW_GRID)
    height = round(upper_y + part_height, 3)
    spine_west = part_width
    spine_east = round(width - part_width, 3)
    phy_x = snap((spine_west + spine_east - phy_width) / 2, PHY_GRID)

    lines = ["# outline"]
    lines.append(f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
                 f"-core_area {{{margin_x} {margin_y} {round(width - margin_x, 3)} "
                 f"{round(height - margin_y, 3)}}} -site {os.environ['SITE']}")
    lines.append("source flow/common/tracks.tcl")

    # the rows end a fraction of a row below the die, and the upper partitions reach the
    # die's edge, past the core, where the macro placer refuses them
    lines.append("")
    lines.append("# partitions at the corners, pins toward the spine")
    lines.append("set block [ord::get_db_block]")
    for name, row, side, orientation in CORNERS:
        inst = one_instance(design.instances, part, name)
        x = 0 if side == "west" else spine_east
        y = upper_y if row == "north" else lower_y
        lines.append(f"set partition [$block findInst {{{inst}}}]")
        lines.append(f"$partition setOrient {orientation}")
        lines.append(f"$partition setLocation [ord::microns_to_dbu {x}] [ord::microns_to_dbu {y}]")
        lines.append("$partition setPlacementStatus FIRM")

    lines.append("")
    lines.append("# PHY against the south edge, centred in the spine")
    phy_inst = one_instance(design.instances, phy, "u_phy")
    lines.append(f"place_macro -macro_name {{{phy_inst}}} -location {{{phy_x} 0}} -orientation R0 -exact")

    lines.append("")
    lines.append("# keep-out on the PHY's west, east and north sides")
    lines.append(f"create_blockage -region {{{round(phy_x - keepout, 3)} 0 "
                 f"{round(phy_x + phy_width + keepout, 3)} {phy_height + keepout}}}")

    # the corridors carry the strips' signals past the PHY; spine logic placed in their rows
    # fills their vertical tracks with its own nets, so they are kept for repeaters
    lines.append("")
    lines.append("# corridors beside the PHY, for repeaters only")
    corridor_top = round(phy_height + keepout, 3)
    lines.append(f"create_blockage -region {{{spine_west} 0 {round(phy_x - keepout, 3)} {corridor_top}}} -soft")
    lines.append(f"create_blockage -region {{{round(phy_x + phy_width + keepout, 3)} 0 {spine_east} "
                 f"{corridor_top}}} -soft")

    reach = float(os.environ["STRIP_LENGTH"])
    lines.append("")
    lines.append("# strips beyond their port registers, for repeaters only")
    lines.append(f"create_blockage -region {{0 0 {round(spine_west - reach, 3)} {lower_y}}} -soft")
    lines.append(f"create_blockage -region {{{round(spine_east + reach, 3)} 0 {width} {lower_y}}} -soft")

    lines.append("")
    lines.append("# plain channels between the partitions, for repeaters only")
    for west, east in ((0, spine_west), (spine_east, width)):
        lines.append(f"create_blockage -region {{{west} {round(lower_y + part_height, 3)} "
                     f"{east} {upper_y}}} -soft")

    # pins
    bits = design.port_bits
    def ports(pattern):
        return [port for port in bits if re.match(pattern, port)]

    side_layer = os.environ["PIN_LAYER_SIDE"]
    north_layer = os.environ["PIN_LAYER_NORTH_SOUTH"]
    placed = set()

    lines.append("")
    lines.append("# descriptor stream on the west edge, output stream on the east edge, in the strips")
    for edge_x, members in ((0, ports(r"desc_")), (width, ports(r"out_"))):
        room = lower_y - 2 * margin_y
        pitch = min(SIDE_PIN_PITCH, floor_to(room / len(members), ROW_GRID))
        first = (lower_y - (len(members) - 1) * pitch) / 2
        for index, port in enumerate(members):
            lines.append(pin(port, side_layer, edge_x, snap(first + index * pitch, ROW_GRID)))
        placed |= set(members)

    lines.append("")
    lines.append("# clock in the middle of the spine's north edge, reset and test beside it")
    centre = snap((spine_west + spine_east) / 2, 0.48)
    chains = {port: int(re.search(r"\[(\d+)\]", port).group(1))
              for port in ports(r"scan_(in|out)\[")}
    west_chains = [port for port in ports(r"scan_in\[") if chains[port] >= 16] + \
        [port for port in ports(r"scan_(in|out)\[") if chains[port] < 16 and (chains[port] // 4) % 2 == 0]
    east_chains = [port for port in ports(r"scan_out\[") if chains[port] >= 16] + \
        [port for port in ports(r"scan_(in|out)\[") if chains[port] < 16 and (chains[port] // 4) % 2 == 1]
    lines.append(pin("clk", north_layer, centre, height))
    lines.extend(column(["rst_n", "scan_mode", "scan_en"] + west_chains, centre, NORTH_PIN_PITCH,
                        height, north_layer, -1))
    lines.extend(column(east_chains, centre, NORTH_PIN_PITCH, height, north_layer, 1))
    placed |= {"clk", "rst_n", "scan_mode", "scan_en"} | set(west_chains) | set(east_chains)
    if min(centre - (len(west_chains) + 4) * NORTH_PIN_PITCH,
           spine_east - centre - (len(east_chains) + 1) * NORTH_PIN_PITCH) < 0:
        sys.exit("floorplan: the north pins do not fit over the spine")

    # the PHY blocks every layer up to Metal5 over its outline, so each link pad lies on its receiver pin
    lines.append("")
    lines.append("# link pads on the PHY's receiver pins")
    receivers = lef_pins(phy_lef, r"RX_[PN]\[\d+\]")
    for port in ports(r"phy_rx_[pn]\["):
        lane = re.search(r"\[(\d+)\]", port).group(1)
        phy_pin = f"RX_{port[7].upper()}[{lane}]"
        lines.append(pin(port, north_layer, round(phy_x + receivers[phy_pin], 3), 0))
        placed.add(port)

    missing = sorted(set(bits) - placed)
    if missing:
        sys.exit(f"floorplan: ports with no place: {missing}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
