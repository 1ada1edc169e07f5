from dataclasses import dataclass, field

# DEF orientation: the placed width and height swap for the quarter turns
TURNED = {"E", "W", "FE", "FW"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


def plain(name):
    return name.replace("\\", "")


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0


@dataclass
class Def:
    design: str = ""
    units: float = 1000.0
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def statements(path):
    section = None
    tokens = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None or (words[0] == "END" and len(words) > 1 and words[1] == section):
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    tokens = []
                    continue
                yield None, words
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def points(tokens, start):
    values = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        values.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return values, index


def read_def(path):
    design = Def()
    scale = lambda value: float(value) / design.units

    for section, tokens in statements(path):
        if section is None:
            if tokens[0] == "DESIGN":
                design.design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = float(tokens[3])
            elif tokens[0] == "DIEAREA":
                corners, _ = points(tokens, 1)
                design.die = [(scale(x), scale(y)) for x, y in corners]
            elif tokens[0] == "ROW":
                x, y = scale(tokens[3]), scale(tokens[4])
                count_x, count_y = int(tokens[7]), int(tokens[9])
                step_x, step_y = scale(tokens[11]), scale(tokens[12])
                design.rows.append((x, y, count_x, count_y, step_x, step_y))
            continue

        if section == "COMPONENTS":
            component = Component(plain(tokens[1]), tokens[2])
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    component.status = token
                    component.x = scale(tokens[index + 2])
                    component.y = scale(tokens[index + 3])
                    component.orient = tokens[index + 5]
            design.components[component.name] = component

        elif section == "PINS":
            pin = Pin(plain(tokens[1]), plain(tokens[tokens.index("NET") + 1]) if "NET" in tokens else "")
            pending = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "DIRECTION":
                    pin.direction = tokens[index + 1]
                elif token == "USE":
                    pin.use = tokens[index + 1]
                elif token == "LAYER":
                    start = tokens.index("(", index)
                    corners, end = points(tokens, start)
                    pending.append((tokens[index + 1], [scale(value) for pair in corners for value in pair]))
                    index = end
                    continue
                elif token in ("PLACED", "FIXED", "COVER"):
                    location = (scale(tokens[index + 2]), scale(tokens[index + 3]))
                    for layer, rect in pending:
                        pin.shapes.append((layer, rect, location, tokens[index + 5]))
                    pending = []
                index += 1
            design.pins[pin.name] = pin

        elif section == "SPECIALNETS":
            name = plain(tokens[1])
            layers = design.special_layers.setdefault(name, set())
            for index, token in enumerate(tokens[:-1]):
                if token in WIRING or (token in ("RECT", "POLYGON") and tokens[index - 1] == "+"):
                    layers.add(tokens[index + 1])

        elif section == "NETS":
            name = plain(tokens[1])
            connections = []
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                connections.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
                index += 4
            design.nets[name] = connections

    return design


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component.orient in TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_box(shape):
    layer, rect, (x, y), orient = shape
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "E": lambda px, py: (py, -px),
        "W": lambda px, py: (-py, px),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "FE": lambda px, py: (py, px),
        "FW": lambda px, py: (-py, -px),
    }[orient]
    moved = [turn(px, py) for px, py in corners]
    xs = [px + x for px, _ in moved]
    ys = [py + y for _, py in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def layer_number(name):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if name not in order:
        raise ValueError(f"unknown routing layer {name}")
    return order.index(name)


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def union_area(boxes):
    # sweep over the distinct x intervals
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area

