#!/usr/bin/env python3
"""A picture of an ECO's region: cell outlines, the used spares lit, and the wires of the ECO's nets by layer."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

LAYER_COLOURS = {"Metal1": 0x3070ff, "Metal2": 0xff4040, "Metal3": 0x30c030}
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sizes


def read_def(path, nets_wanted):
    components = []
    wiring = {}
    section = None
    entry = []
    for line in open(path):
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
        name = text.split()[1].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                components.append((name, text.split()[2], int(place.group(1)), int(place.group(2)), place.group(3)))
        elif name in nets_wanted:
            wiring[name] = text.partition("+ ROUTED")[2]
    return components, wiring


def segments(text):
    """Wire segments as (layer, x0, y0, x1, y1) and via points as (layer, x, y)."""
    wires = []
    vias = []
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif tokens[index].startswith("Via") and points:
                vias.append((tokens[index], points[-1][0], points[-1][1]))
            elif tokens[index] == "RECT":
                index += 6
            index += 1
        for start, end in zip(points, points[1:]):
            wires.append((layer, start[0], start[1], end[0], end[1]))
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's list of nets")
    parser.add_argument("--cells", required=True, help="prefix of the cells to light")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = {line.split()[1] for line in open(args.changes) if line.startswith("net ")}
    sizes = macro_sizes(args.lef)
    components, wiring = read_def(args.def_path, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    lit = layout.layer(2, 0)
    metal = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}
    box = db.Box(*(round(value * 1000) for value in args.area))
    for name, master, x, y, orient in components:
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.Box(x, y, x + width, y + height)
        if width and shape.overlaps(box):
            top.shapes(lit if name.startswith(args.cells) and not "_tie" in name else outline).insert(shape)
    for name, text in wiring.items():
        wires, vias = segments(text)
        for layer, x0, y0, x1, y1 in wires:
            if layer in metal:
                top.shapes(metal[layer]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], WIDTHS[layer], 0, 0))
        for via, x, y in vias:
            top.shapes(metal["Metal2"]).insert(db.Box(x - 150, y - 150, x + 150, y + 150))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for layer_index, colour, fill in [(outline, 0xb0b0b0, False), (lit, 0xffa000, True)] + \
            [(metal[name], LAYER_COLOURS[name], True) for name in LAYER_COLOURS]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*args.area))
    height = round(args.width * (args.area[3] - args.area[1]) / (args.area[2] - args.area[0]))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(wiring)} nets, {sum(1 for c in components if c[0].startswith(args.cells))} lit cells")


if __name__ == "__main__":
    main()
