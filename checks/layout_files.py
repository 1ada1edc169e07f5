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
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)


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


def statements(path, sections=("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
    section = None
    tokens = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None or (words[0] == "END" and len(words) > 1 and words[1] == section):
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if tokens:
                        raise ValueError(f"{path}: {' '.join(tokens[:4])} in {section} has no closing semicolon")
                    section = None
                    continue
                if words[0] in sections:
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


# LEF blocks whose opening line carries no semicolon
LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS",
              "NONDEFAULTRULE", "SPACING", "ARRAY", "BEGINEXT", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


def lef_header(words):
    keyword = words[0].upper()
    if words[-1] == ";" or keyword not in LEF_BLOCKS:
        return False
    return {"LAYER": 2, "SPACING": 1}.get(keyword, len(words)) == len(words)


def lef_statements(path):
    pending = []
    quoted = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split() if quoted else line.split("#", 1)[0].split()
            if not words:
                continue
            if not pending and lef_header(words):
                yield number, words
                continue
            for word in words:
                pending.append(word)
                quoted ^= word.count('"') % 2 == 1
                if word == ";" and not quoted:
                    yield number, pending
                    pending = []
    if pending:
        raise ValueError(f"{path}: {' '.join(pending[:4])} has no closing semicolon")


@dataclass
class Technology:
    kinds: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)
    via_layers: dict = field(default_factory=dict)


def generated_via(path, name, values, scale):
    # cut array about the via's origin, each metal enclosing it by its own margins
    needed = {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"}
    if not needed <= set(values):
        raise ValueError(f"{path}: via {name} lacks {', '.join(sorted(needed - set(values)))}")
    if "PATTERN" in values:
        raise ValueError(f"{path}: via {name} has a cut PATTERN, which is not read")
    cut_x, cut_y = (scale(value) for value in values["CUTSIZE"])
    space_x, space_y = (scale(value) for value in values["CUTSPACING"])
    bottom, cut, top = values["LAYERS"]
    enclosure = [scale(value) for value in values["ENCLOSURE"]]
    rows, columns = (int(value) for value in values.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (scale(value) for value in values.get("ORIGIN", ("0", "0")))
    offset = [scale(value) for value in values.get("OFFSET", ("0", "0", "0", "0"))]

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = []
    for metal, margin_x, margin_y, shift_x, shift_y in ((bottom, *enclosure[:2], *offset[:2]),
                                                        (top, *enclosure[2:], *offset[2:])):
        shapes.append((metal, (left - margin_x + shift_x, low - margin_y + shift_y,
                               left + width + margin_x + shift_x, low + height + margin_y + shift_y)))
    for column in range(columns):
        for row in range(rows):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes, (bottom, top)


def read_technology(path):
    # layer kinds, default widths and fixed or generated vias, in um
    technology = Technology()
    blocks = []
    via = None
    layer = None
    shape_layer = None
    values = {}
    for number, words in lef_statements(path):
        keyword = words[0].upper()
        where = f"{path}:{number}"
        if keyword == "END":
            if not blocks:
                continue
            block = blocks.pop()
            if via and block == ("VIA", via):
                if values:
                    shapes, metals = generated_via(where, via, values, float)
                    technology.vias[via] = shapes
                    technology.via_layers[via] = metals
                via = None
            elif block[0] == "LAYER":
                layer = None
            continue
        if words[-1] != ";":
            blocks.append((keyword, words[1] if len(words) > 1 else ""))
            if len(blocks) == 1 and keyword == "VIA":
                via = words[1]
                technology.vias[via] = []
                shape_layer = None
                values = {}
            elif len(blocks) == 1 and keyword == "LAYER":
                layer = words[1]
            continue

        if layer and len(blocks) == 1:
            if keyword == "TYPE":
                technology.kinds[layer] = words[1]
            elif keyword == "WIDTH" and len(words) == 3:
                technology.widths[layer] = float(words[1])
        elif via and len(blocks) == 1:
            if keyword == "LAYER":
                shape_layer = words[1]
            elif keyword == "RECT":
                corners = [word for word in words[1:-1] if word not in ("(", ")")]
                if corners[0] == "MASK":
                    corners = corners[2:]
                if shape_layer is None or len(corners) != 4:
                    raise ValueError(f"{where}: via {via}: {' '.join(words)} is not read")
                x1, y1, x2, y2 = (float(value) for value in corners)
                technology.vias[via].append((shape_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                             "OFFSET", "PATTERN"):
                values[keyword] = words[1:-1]
            elif keyword not in ("RESISTANCE", "PROPERTY"):
                raise ValueError(f"{where}: via {via}: {' '.join(words)} is not read")

    for name, shapes in technology.vias.items():
        if name not in technology.via_layers:
            metals = [layer for layer, _ in shapes if technology.kinds.get(layer) == "ROUTING"]
            technology.via_layers[name] = tuple(dict.fromkeys(metals))
    if not technology.widths:
        raise ValueError(f"{path} defines no routing layer width")
    return technology


def read_macro(paths, name):
    # outline, pin shapes and obstructions of one macro, in um from its lower left corner
    for path in paths:
        macro = None
        origin = (0.0, 0.0)
        pin = None
        geometry = None
        layer = None
        for number, words in lef_statements(path):
            keyword = words[0]
            where = f"{path}:{number}"
            if macro is None:
                if keyword == "MACRO" and words[1] == name:
                    macro = Macro(name)
                continue

            if geometry is not None:
                if keyword == "END":
                    geometry = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    corners = [word for word in words[1:-1] if word not in ("(", ")")]
                    if corners and corners[0] == "MASK":
                        corners = corners[2:]
                    if layer is None or len(corners) != 4:
                        raise ValueError(f"{where}: {' '.join(words)} is not read")
                    x1, y1, x2, y2 = (float(value) for value in corners)
                    box = (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                           max(x1, x2) + origin[0], max(y1, y2) + origin[1])
                    geometry.append((layer, box))
                elif keyword not in ("CLASS", "WIDTH"):
                    raise ValueError(f"{where}: {' '.join(words)} in the geometry of {name} is not read")
                continue

            if keyword == "END" and len(words) == 1:
                raise ValueError(f"{where}: END without a block in {name}")
            if keyword == "END" and words[1] == name and pin is None:
                if not macro.width or not macro.height:
                    raise ValueError(f"{path}: {name} has no SIZE")
                return macro
            if keyword == "END" and words[1] == pin:
                pin = None
            elif keyword == "PIN":
                pin = words[1]
                macro.pins[pin] = []
            elif keyword == "PORT" and pin is not None:
                geometry = macro.pins[pin]
                layer = None
            elif keyword == "OBS" and pin is None:
                geometry = macro.obstructions
                layer = None
            elif keyword == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:-1])
            elif keyword == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
        if macro is not None:
            raise ValueError(f"{path}: {name} has no END")
    raise ValueError(f"no LEF of {' '.join(paths)} defines {name}")


@dataclass
class Wiring:
    units: float = 1000.0
    shapes: list = field(default_factory=list)
    routed_nets: int = 0
    special_nets: int = 0
    pins: int = 0


class WiringReader:
    # shapes of the DEF's wiring, pins and fill in DEF units, kept where they overlap the window
    def __init__(self, path, technology, window):
        self.path = path
        self.technology = technology
        self.window = window
        self.wiring = Wiring()
        self.vias = {}
        self.via_layers = {}
        self.rules = {}

    def fail(self, text):
        raise ValueError(f"{self.path}: {text}")

    def add(self, net, source, layer, box):
        if layer not in self.technology.kinds:
            self.fail(f"net {net} has a shape on {layer}, which the technology LEF lacks")
        if self.window is None or overlap(box, self.window) > 0:
            self.wiring.shapes.append((net, source, layer, box))

    def via(self, name):
        if name not in self.vias:
            if name not in self.technology.vias:
                self.fail(f"via {name} is defined neither in the DEF nor in the technology LEF")
            units = self.wiring.units
            self.vias[name] = [(layer, tuple(value * units for value in box))
                               for layer, box in self.technology.vias[name]]
            self.via_layers[name] = self.technology.via_layers[name]
        return self.vias[name]

    def place_via(self, net, name, point, orient="N"):
        for layer, box in self.via(name):
            self.add(net, "via", layer, turned_box(box, orient, *point))

    def other_layer(self, name, layer):
        metals = self.via_layers[name]
        if len(metals) != 2 or layer not in metals:
            self.fail(f"via {name} does not join {layer} to another routing layer")
        return metals[1] if layer == metals[0] else metals[0]

    def wire_size(self, layer, rule):
        # half the width and the default extension, which is half the width unless the rule sets it
        if rule is not None:
            if rule not in self.rules:
                self.fail(f"nondefault rule {rule} is not defined in the DEF")
            if layer in self.rules[rule]:
                width, extension = self.rules[rule][layer]
                return width / 2, width / 2 if extension is None else extension
        if layer not in self.technology.widths:
            self.fail(f"{layer} has no default width in the technology LEF")
        width = self.technology.widths[layer] * self.wiring.units
        return width / 2, width / 2

    def read(self):
        for section, tokens in statements(self.path, ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS",
                                                      "FILLS")):
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.wiring.units = float(tokens[3])
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                self.fail(f"{section} statement {' '.join(tokens[:4])} is not read")
            if section == "VIAS":
                self.read_via(tokens)
            elif section == "NONDEFAULTRULES":
                self.read_rule(tokens)
            elif section == "PINS":
                self.read_pin(tokens)
            elif section == "SPECIALNETS":
                self.read_net(tokens, special=True)
            elif section == "NETS":
                self.read_net(tokens, special=False)
            else:
                self.read_fill(tokens)
        return self.wiring

    def read_via(self, tokens):
        name = tokens[1]
        values = {}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"via {name}: {tokens[index]} is not read")
            keyword = tokens[index + 1]
            if keyword in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                if tokens[index:index + 2] == ["+", "MASK"]:
                    index += 3
                corners, index = self.read_points(tokens, index)
                shapes.append((layer, bounding_box(corners)))
                continue
            end = next((at for at in range(index + 2, len(tokens)) if tokens[at] == "+"), len(tokens))
            values[keyword] = tokens[index + 2:end]
            index = end
        if values:
            shapes, metals = generated_via(f"{self.path}: VIAS", name, values, float)
        else:
            metals = tuple(dict.fromkeys(layer for layer, _ in shapes
                                         if self.technology.kinds.get(layer) == "ROUTING"))
        self.vias[name] = shapes
        self.via_layers[name] = metals

    def read_rule(self, tokens):
        name = tokens[1]
        layers = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"nondefault rule {name}: {tokens[index]} is not read")
            end = next((at for at in range(index + 1, len(tokens)) if tokens[at] == "+"), len(tokens))
            words = tokens[index + 1:end]
            if words[0] == "LAYER":
                settings = dict(zip(words[2::2], words[3::2]))
                if "WIDTH" not in settings:
                    self.fail(f"nondefault rule {name} gives {words[1]} no width")
                extension = float(settings["WIREEXT"]) if "WIREEXT" in settings else None
                layers[words[1]] = (float(settings["WIDTH"]), extension)
            elif words[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                self.fail(f"nondefault rule {name}: {words[0]} is not read")
            index = end
        self.rules[name] = layers

    def read_points(self, tokens, index, last=None):
        corners = []
        while index < len(tokens) and tokens[index] == "(":
            point, _, index = read_point(tokens, index, last)
            corners.append(point)
            last = point
        if not corners:
            self.fail(f"points expected at {' '.join(tokens[index:index + 3])}")
        return corners, index

    def read_pin(self, tokens):
        name = plain(tokens[1])
        net = name
        pending = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"pin {name}: {tokens[index]} is not read")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("LAYER", "POLYGON"):
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners, index = self.read_points(tokens, index)
                pending.append((layer, bounding_box(corners)))
            elif keyword == "VIA":
                via = tokens[index]
                index += 1
                if tokens[index] == "MASK":
                    index += 2
                point, _, index = read_point(tokens, index, None)
                pending += [(layer, turned_box(box, "N", *point)) for layer, box in self.via(via)]
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, _, index = read_point(tokens, index, None)
                orient = tokens[index]
                if orient not in TURNS:
                    self.fail(f"pin {name}: orientation {orient} is not read")
                index += 1
                for layer, box in pending:
                    self.add(net, "pin", layer, turned_box(box, orient, *point))
                pending = []
            elif keyword == "NET":
                net = plain(tokens[index])
                index += 1
            elif keyword in ("SPECIAL", "PORT", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY", "ANTENNAMODEL") or keyword.startswith("ANTENNAPIN"):
                index = next((at for at in range(index, len(tokens)) if tokens[at] == "+"), len(tokens))
            else:
                self.fail(f"pin {name}: {keyword} is not read")
        self.wiring.pins += 1

    def read_net(self, tokens, special):
        name = plain(tokens[1])
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1

        # a net's rule may follow its wiring
        rule = None
        for at in range(index, len(tokens) - 2):
            if tokens[at] == "+" and tokens[at + 1] == "NONDEFAULTRULE":
                rule = tokens[at + 2]
        routed = False
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"net {name}: {tokens[index]} is not read")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                routed = True
                index = self.read_path(name, tokens, index, special, rule)
            elif special and keyword in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if tokens[index:index + 2] == ["+", "MASK"]:
                    index += 3
                corners, index = self.read_points(tokens, index)
                self.add(name, "special", layer, bounding_box(corners))
            elif special and keyword == "VIA":
                via = tokens[index]
                index += 1
                if tokens[index:index + 2] == ["+", "MASK"]:
                    index += 3
                orient = "N"
                if tokens[index] in TURNS:
                    orient = tokens[index]
                    index += 1
                corners, index = self.read_points(tokens, index)
                for point in corners:
                    self.place_via(name, via, point, orient)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY",
                             "VOLTAGE", "FREQUENCY", "XTALK", "SHIELDNET", "NONDEFAULTRULE"):
                index = next((at for at in range(index, len(tokens)) if tokens[at] == "+"), len(tokens))
            else:
                self.fail(f"net {name}: {keyword} is not read")
        if routed:
            if special:
                self.wiring.special_nets += 1
            else:
                self.wiring.routed_nets += 1

    def read_path(self, net, tokens, index, special, rule):
        while True:
            layer = tokens[index]
            index += 1
            if special:
                width = float(tokens[index])
                index += 1
                while tokens[index:index + 1] == ["+"] and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    if tokens[index + 1] == "STYLE":
                        self.fail(f"net {net}: STYLE wiring is not read")
                    index += 3

                # special wires end where their points lie
                sizes = lambda _layer: (width / 2, 0.0)
            else:
                path_rule = rule
                if tokens[index] == "TAPER":
                    path_rule = None
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    path_rule = tokens[index + 1]
                    index += 2
                if tokens[index] == "STYLE":
                    self.fail(f"net {net}: STYLE wiring is not read")
                sizes = lambda layer, path_rule=path_rule: self.wire_size(layer, path_rule)
            index = self.read_route(net, "special" if special else "wire", tokens, index, layer, sizes, special)
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def read_route(self, net, source, tokens, index, layer, sizes, special):
        half, default_extension = sizes(layer)
        current = None
        current_extension = 0.0
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                point, extension, index = read_point(tokens, index, current)
                extension = default_extension if extension is None else extension
                if current is not None:
                    self.add(net, source, layer, segment(current, point, half, current_extension, extension))
                current, current_extension = point, extension
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                current, _, index = read_point(tokens, index + 1, current)
                current_extension = default_extension
            elif current is None:
                self.fail(f"net {net}: {token} before the first point")
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    self.fail(f"net {net}: RECT {' '.join(tokens[index + 1:index + 7])} is not read")
                x1, y1, x2, y2 = (float(value) for value in tokens[index + 2:index + 6])
                self.add(net, "patch", layer, (current[0] + min(x1, x2), current[1] + min(y1, y2),
                                               current[0] + max(x1, x2), current[1] + max(y1, y2)))
                index += 7
            else:
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in TURNS:
                    orient = tokens[index]
                    index += 1
                columns, rows, step = 1, 1, (0.0, 0.0)
                if special and index < len(tokens) and tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        self.fail(f"net {net}: via array {' '.join(tokens[index:index + 7])} is not read")
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step = (float(tokens[index + 5]), float(tokens[index + 6]))
                    index += 7
                self.via(token)
                for column in range(columns):
                    for row in range(rows):
                        point = (current[0] + column * step[0], current[1] + row * step[1])
                        self.place_via(net, token, point, orient)
                layer = self.other_layer(token, layer)
                half, default_extension = sizes(layer)
        return index

    def read_fill(self, tokens):
        index = 2
        if tokens[1] == "LAYER":
            layer = tokens[2]
            index = 3
            while index < len(tokens):
                if tokens[index:index + 2] == ["+", "MASK"]:
                    index += 3
                elif tokens[index:index + 2] == ["+", "OPC"]:
                    index += 2
                elif tokens[index] in ("RECT", "POLYGON"):
                    corners, index = self.read_points(tokens, index + 1)
                    self.add("fill", "fill", layer, bounding_box(corners))
                else:
                    self.fail(f"fill: {tokens[index]} is not read")
        elif tokens[1] == "VIA":
            via = tokens[2]
            index = 3
            while index < len(tokens) and tokens[index] == "+":
                index += 3 if tokens[index + 1] == "MASK" else 2
            corners, index = self.read_points(tokens, index)
            for point in corners:
                self.place_via("fill", via, point)
            if index != len(tokens):
                self.fail(f"fill via {via}: {tokens[index]} is not read")
        else:
            self.fail(f"fill {tokens[1]} is not read")


def read_point(tokens, index, last):
    # ( x y [extension] ), where a star repeats the last point's coordinate
    if tokens[index] != "(" or ")" not in tokens[index + 3:index + 5]:
        raise ValueError(f"point expected at {' '.join(tokens[index:index + 5])}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise ValueError(f"a star with no point before it at {' '.join(tokens[index:close + 1])}")
            coordinates.append(last[axis])
        else:
            coordinates.append(float(value))
    extension = float(values[2]) if len(values) == 3 else None
    return tuple(coordinates), extension, close + 1


def segment(start, end, half, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise ValueError(f"diagonal wire from {start} to {end} is not read")


def bounding_box(corners):
    # polygons are taken at their bounding box, which can only add area
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_wiring(path, technology, window=None):
    return WiringReader(path, technology, window).read()


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component.orient in TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# DEF orientation as a turn about the origin
TURNS = {
    "N": lambda px, py: (px, py),
    "S": lambda px, py: (-px, -py),
    "E": lambda px, py: (py, -px),
    "W": lambda px, py: (-py, px),
    "FN": lambda px, py: (-px, py),
    "FS": lambda px, py: (px, -py),
    "FE": lambda px, py: (py, px),
    "FW": lambda px, py: (-py, -px),
}


def turned_box(box, orient, x=0, y=0):
    turn = TURNS[orient]
    moved = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = [px + x for px, _ in moved]
    ys = [py + y for _, py in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def pin_box(shape):
    layer, rect, (x, y), orient = shape
    return turned_box(rect, orient, x, y)


def macro_shape(box, component, macro):
    # a shape of the macro's own frame where the component places it
    outline = turned_box((0.0, 0.0, macro.width, macro.height), component.orient)
    return turned_box(box, component.orient, component.x - outline[0], component.y - outline[1])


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

