#!/usr/bin/env python3
"""Power of one level's sign-off run by unit, class, SRAM access, clock gate and register group."""
import argparse
import json
import pathlib
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

# unit of a named instance, the first match wins
UNITS = {
    "kdbf_part": [
        (r"spare_", "spares"),
        (r"u_coef\.u_c\.u_macro$", "u_coef SRAM"),
        (r"u_ct\.u_(a0|a1|b0|b1)\.u_macro$", r"u_ct SRAM \1"),
        (r"u_ct\.captured_", "u_ct capture registers"),
        (r"u_ct\.", "u_ct"),
        (r"(g_lane\[\d+\])\.", r"\1"),
        (r"u_coef\.", "u_coef"),
        (r"u_seq\.", "u_seq"),
        (r"u_fifo\.", "u_fifo"),
        (r"((bw|cfg)_\w+_q|reset_n)(\[\d+\])?\$", "port registers"),
    ],
    "kdbf": [
        # the spare cells that the 1.3 ECO wired into the decoder
        (r"spare_c36_(sdfrbp_1_0|mux2_2_0|a21oi_2_0|inv_2_0|inv_2_1|nor2_2_0|or2_2_0)$", "u_dec"),
        (r"spare_", "spares"),
        (r"u_phy$", "u_phy"),
        (r"u_part\d$", "partitions"),
        (r"(g_lane\[\d+\])\.", r"\1"),
        (r"u_deskew\.", "u_deskew"),
        (r"u_fft\.", "u_fft"),
        (r"u_interp\.g_(shadow|active)\[", "u_interp weights"),
        (r"u_interp\.g_unit\[", "u_interp multiply-accumulate"),
        (r"u_interp\.", "u_interp beams and control"),
        (r"u_dist\.", "u_dist"),
        (r"u_dec\.", "u_dec"),
        (r"u_status\.", "u_status"),
        (r"u_merge\.", "u_merge"),
        (r"u_phy_ctrl\.", "u_phy_ctrl"),
        (r"u_(core|wclk)_reset\.", "reset synchronizers"),
        (r"part_(free|idle)\[", "partition status registers"),
    ],
}

CLOCK_TREE = "clock tree"
PHYSICAL = "antenna, fill and tie cells"
TO_PORTS = "to ports only"
NO_LOAD = "no load"

FLOP = re.compile(r"dfr|sdf|_dl[hl]")
GATE = re.compile(r"gcp")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
STANDARD_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = {"gcp": ("CLK",), "mux2": ("A0", "A1")}
QUIET = 1e-3


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# run folder

def read_report(path):
    figures = json.loads(need(path).read_text())["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return figures


def read_instances(path):
    rows = {}
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    depth = 0
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        match = ACTIVITY.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line!r}")
        elif line.startswith("foreach {objects setter}"):
            # the loop that applies the table, at the end of the file
            depth = line.count("{") - line.count("}")
        elif line.strip():
            fail(f"{path}:{number}: unparsed line {line!r}")
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    return activity


def read_clock_group(path):
    if not path.is_file():
        return None
    return {line.split(" ", 2)[2].strip() for line in path.read_text().splitlines() if line.startswith("GROUP clock ")}


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!$]+(?:\[[0-9:]+\])?|[(){};:,]')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", need(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position + 1 >= len(tokens):
                fail(f"{path}: ends inside {name}")
            if tokens[position] == ":":
                items.append((name, tokens[position + 1].strip('"'), None))
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, []))
            else:
                fail(f"{path}: unparsed Liberty near {name} {tokens[position]}")
        return items

    return group()


def attribute(items, name):
    for key, value, children in items:
        if key == name and children is None:
            return value
    return None


def read_macros(folder):
    """Pins of the cells that the run's own Liberty files describe, with the clock pins' energy per state."""
    cells = {}
    for path in sorted(folder.glob("*.lib")):
        for key, _, library in parse_liberty(path):
            if key != "library":
                continue
            capacitance = 1.0
            voltage = 1.0
            for name, value, children in library:
                if name == "capacitive_load_unit":
                    scale = {"ff": 1e-3, "pf": 1.0}.get(value[1].lower())
                    if scale is None:
                        fail(f"{path}: capacitive_load_unit {value}")
                    capacitance = float(value[0]) * scale
                elif name == "voltage_unit":
                    voltage = float(re.match(r"[\d.]+", value).group()) * (1e-3 if "mV" in value else 1.0)
            energy = capacitance * voltage * voltage
            for name, arguments, cell in library:
                if name != "cell" or not cell:
                    continue
                pins = {}

                def visit(items, inherited):
                    for kind, pin_arguments, children in items:
                        if kind not in ("pin", "bus") or children is None:
                            continue
                        direction = attribute(children, "direction") or inherited
                        entry = pins.setdefault(re.sub(r"\[.*", "", pin_arguments[0]),
                                                {"direction": direction, "clock": False, "energy": []})
                        entry["direction"] = entry["direction"] or direction
                        entry["clock"] |= attribute(children, "clock") == "true"
                        for power_kind, _, power in children:
                            when = attribute(power or [], "when") if power_kind == "internal_power" else None
                            rise = [child for child in power or [] if child[0] == "rise_power" and child[2]]
                            values = [child for child in rise[0][2] if child[0] == "values"] if rise else []
                            if when and values:
                                entry["energy"].append((when, float(values[0][1][0].split(",")[0]) * energy))
                        visit(children, direction)

                visit(cell, None)
                cells[arguments[0]] = pins
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", need(path).read_text(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
    position = 0
    widths = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r} at {' '.join(tokens[max(position - 5, 0):position + 5])}")
        position += 1
        return token

    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def bits(base, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets += expression()
                token = take()
                if token == "}":
                    return nets
                if token != ",":
                    fail(f"{path}: unparsed concatenation near {token}")
        if token[0].isdigit():
            return [None]
        base = plain(token)
        if tokens[position] != "[":
            return bits(base, widths[base]) if widths.get(base) else [base]
        take("[")
        high = int(take())
        if tokens[position] != ":":
            take("]")
            return [f"{base}[{high}]"]
        take(":")
        low = int(take())
        take("]")
        return bits(base, (high, low))

    take("module")
    module = plain(take())
    while take() != ";":
        pass
    ports = {}
    instances = {}
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                signal = plain(take())
                widths[signal] = span
                if token != "wire":
                    for bit in bits(signal, span) if span else [signal]:
                        ports[bit] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"{path}: unparsed declaration near {signal}")
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not handled")
        cell = token
        instance = plain(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression() if tokens[position] != ")" else []
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        instances[instance] = (cell, pins)
    return module, ports, instances


class Design:
    def __init__(self, ports, instances, macros, activity):
        self.instances = instances
        self.macros = macros
        self.activity = activity
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in filter(None, nets):
                    if self.is_output(cell, pin):
                        if net in self.drivers:
                            fail(f"net {net} has two drivers, {self.drivers[net]} and {instance}.{pin}")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.clock_roots = {}
        self.network = self.trace_clocks()

    def liberty_pin(self, cell, pin):
        if cell not in self.macros:
            fail(f"cell {cell} is in no Liberty file of the run")
        if pin not in self.macros[cell]:
            fail(f"cell {cell} has no pin {pin} in its Liberty")
        return self.macros[cell][pin]

    def is_output(self, cell, pin):
        if cell.startswith("sg13g2_"):
            return pin in STANDARD_OUTPUTS
        return self.liberty_pin(cell, pin)["direction"] == "output"

    def is_clock_pin(self, cell, pin):
        if cell.startswith("sg13g2_"):
            return pin == "CLK" and bool(FLOP.search(cell) or GATE.search(cell))
        return self.liberty_pin(cell, pin)["clock"]

    def outputs(self, instance):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins.items() if self.is_output(cell, pin) for net in filter(None, nets)]

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin) or [None]
        return nets[0]

    def clock_inputs(self, instance, selected=False):
        cell, pins = self.instances[instance]
        kind = next((key for key in CLOCK_INPUTS if key in cell), None)
        chosen = [pin for pin in pins if not self.is_output(cell, pin) and (not kind or pin in CLOCK_INPUTS[kind])]
        rate, duty = self.activity.get(f"{instance}.S", (None, None))
        if selected and kind == "mux2" and rate == 0:
            # a select that never moves in the run passes one clock only
            chosen = ["A1" if duty > 0.5 else "A0"]
        return [net for pin in chosen for net in filter(None, pins[pin])]

    def roots(self, net):
        """Clock sources of a net, empty where it only leads back to a tie cell or nothing."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        self.clock_roots[net] = frozenset()
        driver, pin = self.drivers.get(net, (None, None))
        if driver is None:
            found = frozenset([pin]) if pin else frozenset()
        else:
            cell = self.instances[driver][0]
            if PHYSICAL_CELL.search(cell):
                found = frozenset()
            elif FLOP.search(cell) or not cell.startswith("sg13g2_"):
                found = frozenset([f"{driver}.{pin}"])
            else:
                found = frozenset().union(*(self.roots(input_net) for input_net in self.clock_inputs(driver, True)))
        self.clock_roots[net] = found
        return found

    def trace_clocks(self):
        network = {}
        pending = []
        for cell, pins in self.instances.values():
            for pin, nets in pins.items():
                if not self.is_output(cell, pin) and self.is_clock_pin(cell, pin):
                    pending += filter(None, nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or not self.roots(net):
                continue
            seen.add(net)
            driver, _ = self.drivers.get(net, (None, None))
            if driver is None:
                continue
            cell = self.instances[driver][0]
            if FLOP.search(cell) or not cell.startswith("sg13g2_"):
                continue
            network[driver] = self.roots(net)
            pending += self.clock_inputs(driver)
        return network


def unit_of(rules, instance):
    for pattern, label in rules:
        match = re.match(pattern, instance)
        if match:
            return match.expand(label)
    return None


# output

def table(headers, rows, align=None):
    align = align or ["l"] + ["r"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in cells]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if side == "l" else value.rjust(width)
                         for value, width, side in zip(values, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def signed(value, digits=3):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def ratio(value):
    return f"{value:.4f}" if value == 0 or value >= 1e-3 else f"{value:.1e}"


def evaluate(expression, state):
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    python = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda match: str(state.get(match.group(), False)), python)
    return eval(python, {"__builtins__": {}})


def clock_pin_power(energy, states, rate):
    """Power of a clock pin from its Liberty energy per state and the states' probabilities."""
    picojoules = 0.0
    for probability, state in states:
        for when, value in energy:
            if evaluate(when, state):
                picojoules += probability * value
                break
    return picojoules * rate / 2 * 1e-12 * 1e3


def sram_power(energy, enable, read, write, rate):
    independent = []
    for number in range(8):
        state = {"A_MEN": bool(number & 1), "A_REN": bool(number & 2), "A_WEN": bool(number & 4)}
        probability = 1.0
        for pin, duty in (("A_MEN", enable), ("A_REN", read), ("A_WEN", write)):
            probability *= duty if state[pin] else 1 - duty
        independent.append((probability, state))
    exclusive = [(read, {"A_MEN": True, "A_REN": True, "A_WEN": False}),
                 (write, {"A_MEN": True, "A_REN": False, "A_WEN": True}),
                 (1 - enable, {"A_MEN": False, "A_REN": False, "A_WEN": False})]
    return clock_pin_power(energy, independent, rate), clock_pin_power(energy, exclusive, rate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="the level's sign-off run folder")
    parser.add_argument("--netlist", type=pathlib.Path, help="routed netlist, RUN/final.v by default")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block whose power is taken from its own run's report.json")
    parser.add_argument("--need", action="append", default=[], metavar="SRAM=SHARE",
                        help="reads the function needs as a share of the reads done, 1 by default")
    parser.add_argument("--use", action="append", default=[], metavar="GROUP=TERM+TERM",
                        help="share of a register group's loads that is used, a sum of NUMBER, PIN or NUMBER*PIN "
                             "terms where PIN stands for its duty")
    parser.add_argument("--least", type=float, default=0.01, help="smallest register group listed, in mW")
    parser.add_argument("--all-gates", action="store_true", help="list every clock gate as well")
    parser.add_argument("--underline", default="-", help="underline character of the headings")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    run = args.run
    figures = read_report(run / "report.json")
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    macros = read_macros(run / "power")
    signoff_clock = read_clock_group(run / "power" / "clocks.log")
    module, ports, instances = read_netlist(args.netlist or run / "final.v")
    if module not in UNITS:
        fail(f"no unit rules for module {module}")
    rules = UNITS[module]
    design = Design(ports, instances, macros, activity)
    network = design.network

    blocks = {}
    for entry in args.block:
        cell, _, path = entry.partition("=")
        block = read_report(pathlib.Path(path))
        blocks[cell] = tuple(block[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                                   "power_mw"))

    # power rows against the netlist
    missing = [name for name, row in rows.items() if name not in instances and not PHYSICAL_CELL.search(row[0])]
    if missing:
        fail(f"{len(missing)} instances of instances.tsv are not in the netlist, {missing[:3]}")
    unpowered = [name for name in instances if name not in rows]
    if unpowered:
        fail(f"{len(unpowered)} instances of the netlist have no power row, {unpowered[:3]}")
    for name, (cell, *_) in rows.items():
        if name in instances and instances[name][0] != cell:
            fail(f"{name} is {cell} in instances.tsv and {instances[name][0]} in the netlist")
    power = {name: (row[0], *blocks[row[0]]) if row[0] in blocks else row for name, row in rows.items()}

    def is_clock(name):
        return name in network or bool(GATE.search(power[name][0]))

    def cell_class(name):
        cell = power[name][0]
        if not cell.startswith("sg13g2_"):
            return "macro"
        if is_clock(name):
            return "clock"
        return "sequential" if FLOP.search(cell) else "combinational"

    def activity_of(name, *pins):
        for pin in pins:
            if f"{name}.{pin}" in activity:
                return activity[f"{name}.{pin}"]
        return 0.0, 0.0

    root_rate = {}
    for roots in network.values():
        for root in roots:
            if root not in activity or not activity[root][0]:
                fail(f"no activity for the clock root {root}")
            root_rate[root] = activity[root][0]
    clock_root = max(root_rate, key=root_rate.get)
    frequency = root_rate[clock_root] / 2
    period = figures.get(f"period_{clock_root}_ns", figures.get("period_ns"))
    cycles = int(figures["workload_ns"] / period)

    # named units
    unit = {}
    traced = []
    for name, (cell, *_) in power.items():
        label = unit_of(rules, name) if name.startswith("spare_") else None
        if label is None and PHYSICAL_CELL.search(cell):
            label = PHYSICAL
        if label is None and is_clock(name):
            label = CLOCK_TREE
        if label is None:
            label = unit_of(rules, name)
        if label is None:
            if FLOP.search(cell) or not cell.startswith("sg13g2_"):
                fail(f"no unit for {cell} {name}")
            traced.append(name)
        else:
            unit[name] = label

    # synthesized logic and buffers go where their outputs end
    def stops(instance):
        cell = instances[instance][0]
        return bool(FLOP.search(cell) or GATE.search(cell) or not cell.startswith("sg13g2_") or instance in network)

    reached = {}

    def reach(instance):
        if instance in reached:
            if reached[instance] is None:
                fail(f"combinational loop through {instance}")
            return reached[instance]
        reached[instance] = None
        found = set()
        for net in design.outputs(instance):
            for load, _ in design.loads.get(net, []):
                if load is None or stops(load):
                    found.add(load)
                elif not PHYSICAL_CELL.search(instances[load][0]):
                    found |= reach(load)
        reached[instance] = frozenset(found)
        return reached[instance]

    def endpoint_unit(instance):
        cell = instances[instance][0]
        if GATE.search(cell):
            return unit_of(rules, instance) or CLOCK_TREE
        if instance in network:
            return CLOCK_TREE
        if FLOP.search(cell) or cell.startswith("RM_"):
            return re.sub(r" SRAM\b.*", "", unit[instance])
        return None

    for name in sorted(traced):
        counts = Counter()
        outside = False
        for target in reach(name):
            label = endpoint_unit(target) if target is not None else None
            if label is None:
                outside = True
            else:
                counts[label] += 1
        if counts:
            most = max(counts.values())
            unit[name] = min(label for label, count in counts.items() if count == most)
        else:
            unit[name] = TO_PORTS if outside else NO_LOAD

    # by unit
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    classes = defaultdict(Counter)
    for name, (cell, *values) in power.items():
        entry = totals[unit[name]]
        entry[0] += 1
        for index, value in enumerate(values, 1):
            entry[index] += value
        classes[unit[name]][cell_class(name)] += values[3]
    level_total = sum(entry[4] for entry in totals.values())
    if abs(level_total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail(f"the units sum to {level_total:.3f} mW, the report says {figures['power_mw']:.3f} mW")
    labels = sorted(totals, key=lambda label: -totals[label][4])

    out = []

    def heading(text):
        out.append(f"\n{text}\n{args.underline * len(text)}\n")

    heading("Power by unit")
    body = [[label, count, mw(internal), mw(switching), mw(leakage), mw(total), f"{100 * total / level_total:.1f}"]
            for label in labels for count, internal, switching, leakage, total in [totals[label]]]
    body.append(["total", sum(entry[0] for entry in totals.values())]
                 + [mw(sum(entry[index] for entry in totals.values())) for index in (1, 2, 3, 4)] + ["100.0"])
    out.append(table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], body))
    out.append("")
    out.append(f"The report gives {figures['power_mw']:.3f} mW and the units sum to {level_total:.3f} mW "
               f"({signed(100 * (level_total - figures['power_mw']) / figures['power_mw'])} %).")
    if blocks:
        own = [sum(power[name][index] for name in power if power[name][0] not in blocks) for index in (1, 2, 3)]
        out.append(f"Each {', '.join(blocks)} counts with the power of its own run. Without them the internal, "
                   f"switching and leakage power are {own[0]:.3f}, {own[1]:.3f} and {own[2]:.3f} mW, against the "
                   f"report's {figures['internal_power_mw']:.3f}, {figures['switching_power_mw']:.3f} and "
                   f"{figures['leakage_power_mw']:.3f} mW.")

    heading("Synthesized logic and buffers")
    spread = defaultdict(lambda: [0, 0.0, 0, 0.0])
    prefixes = defaultdict(lambda: [0, 0.0])
    for name in traced:
        synthesized = bool(re.fullmatch(r"_\d+_", name))
        entry = spread[unit[name]]
        entry[0 if synthesized else 2] += 1
        entry[1 if synthesized else 3] += power[name][4]
        prefix = "_N_ (synthesized)" if synthesized else re.sub(r"[_\d]+$", "", re.sub(r"\d.*", "", name)) + "*"
        prefixes[prefix][0] += 1
        prefixes[prefix][1] += power[name][4]
    body = [[label, count, mw(watts), buffers, mw(buffer_watts)]
            for label, (count, watts, buffers, buffer_watts) in sorted(spread.items(),
                                                                       key=lambda item: -item[1][1] - item[1][3])]
    columns = list(zip(*spread.values()))
    body.append(["total", sum(columns[0]), mw(sum(columns[1])), sum(columns[2]), mw(sum(columns[3]))])
    out.append(table(["unit", "synthesized cells", "mW", "buffers", "mW"], body))
    out.append("")
    out.append(table(["name", "cells", "mW"], [[prefix, count, mw(watts)] for prefix, (count, watts) in
                                              sorted(prefixes.items(), key=lambda item: -item[1][1])]))
    out.append("")
    out.append("Each of these cells belongs to the unit that holds most of the flip-flops, SRAMs and clock gates "
               "its output reaches through combinational cells.")

    heading("Power by class")
    names = ["sequential", "combinational", "clock", "macro"]
    body = [[label] + [mw(classes[label][name]) for name in names] + [mw(totals[label][4])] for label in labels]
    sums = {name: sum(classes[label][name] for label in classes) for name in names}
    body.append(["total"] + [mw(sums[name]) for name in names] + [mw(level_total)])
    body.append(["report"] + [mw(figures[f"{name}_power_mw"]) for name in names] + [mw(figures["power_mw"])])
    body.append(["difference"] + [signed(sums[name] - figures[f"{name}_power_mw"]) for name in names]
                + [signed(level_total - figures["power_mw"])])
    out.append(table(["unit", "sequential", "combinational", "clock", "macro", "total mW"], body))
    out.append("")
    out.append("Clock cells are those between a clock source and a clock pin, traced in the netlist, and the clock "
               "gates. Flip-flops and latches are sequential, and cells without standard-cell Liberty are macros.")
    if signoff_clock is not None:
        ours = {name for name in power if cell_class(name) == "clock"}
        theirs = {name for name in signoff_clock if name in power and power[name][0].startswith("sg13g2_")}
        only_ours = ours - theirs
        only_theirs = theirs - ours
        if only_ours or only_theirs:
            by_root = defaultdict(list)
            for name in only_ours:
                by_root[" and ".join(sorted(network.get(name, ())))].append(name)
            for root, members in sorted(by_root.items()):
                out.append("")
                out.append(f"The sign-off's clock list (power/clocks.log) leaves out {len(members)} clock cells fed "
                           f"from {root or 'no source'}, {sum(power[name][4] for name in members):.3f} mW, and "
                           "counts them as combinational.")
            if only_theirs:
                out.append(f"It lists {len(only_theirs)} cells as clock that this trace does not, "
                           f"{sum(power[name][4] for name in only_theirs):.3f} mW.")
        else:
            out.append("")
            out.append("The sign-off's clock list (power/clocks.log) holds the same cells.")

    heading("Clock tree")
    leaf = {}
    inner = {}
    for name in network:
        if GATE.search(instances[name][0]):
            continue
        sinks = [load for net in design.outputs(name) for load, _ in design.loads.get(net, [])]
        if any(load in network and not GATE.search(instances[load][0]) for load in sinks):
            inner[name] = len(sinks)
        else:
            leaf[name] = len(sinks)
    gates = sorted(name for name in instances if GATE.search(instances[name][0]))
    roots = sorted({root for roots in network.values() for root in roots})
    out.append(f"The clock sources are {', '.join(roots)}. Between them and the clock pins stand "
               f"{len(leaf):,} leaf and {len(inner):,} inner buffers (cells that drive other buffers), and "
               f"{len(gates)} clock gates.")
    out.append("")
    body = []
    for group, members in (("leaf", leaf), ("inner", inner)):
        for cell, count in Counter(instances[name][0] for name in members).most_common():
            chosen = [name for name in members if instances[name][0] == cell]
            sinks = [members[name] for name in chosen]
            body.append([group, cell, count] + [mw(sum(power[name][index] for name in chosen)) for index in (4, 1, 2)]
                        + [sum(sinks), f"{statistics.median(sinks):g}"])
    for group, members in (("gates", gates), ("total", list(network) + [name for name in gates
                                                                        if name not in network])):
        body.append([group, "", len(members)] + [mw(sum(power[name][index] for name in members))
                                                 for index in (4, 1, 2)] + ["", ""])
    out.append(table(["buffers", "cell", "count", "mW", "internal mW", "switching mW", "sinks", "median sinks"],
                     body, ["l", "l"] + ["r"] * 6))
    out.append("")
    histogram = defaultdict(Counter)
    for name, sinks in leaf.items():
        histogram[sinks][instances[name][0].replace("sg13g2_", "")] += 1
    out.append(table(["sinks", "leaf buffers", "cells"],
                     [[sinks, sum(histogram[sinks].values()),
                       ", ".join(f"{count} {cell}" for cell, count in histogram[sinks].most_common())]
                      for sinks in sorted(histogram)], ["r", "r", "l"]))
    leaf_power = sum(power[name][4] for name in leaf)
    leaf_sinks = sum(leaf.values())
    leaf_share = leaf_power / leaf_sinks if leaf_sinks else 0.0

    heading("Clock cost of a flip-flop")
    flops = [name for name in instances if FLOP.search(instances[name][0])]
    flop_root = {name: design.roots(design.net_of(name, "CLK")) for name in flops}
    quiet = defaultdict(list)
    for name in flops:
        if len(flop_root[name]) != 1:
            continue
        rate = root_rate[next(iter(flop_root[name]))]
        clock = activity_of(name, "CLK")[0]
        toggles = [activity_of(name, pin)[0] for pin in ("Q", "Q_N", "D", "SCD")]
        if rate == root_rate[clock_root] and abs(clock - rate) <= 1e-3 * rate and max(toggles) < QUIET * frequency:
            quiet[instances[name][0]].append(power[name][4] * 1e3)
    out.append(table(["cell", "flip-flops", "median uW", "least uW", "most uW", "together mW"],
                     [[cell, len(values), f"{statistics.median(values):.2f}", f"{min(values):.2f}",
                       f"{max(values):.2f}", mw(sum(values) * 1e-3)]
                      for cell, values in sorted(quiet.items(), key=lambda item: -len(item[1]))]))
    common = Counter(instances[name][0] for name in flops).most_common(1)[0][0]
    if common not in quiet:
        fail(f"no {common} is clocked every cycle without toggling, so the clock cost is not measured")
    flop_cost = statistics.median(quiet[common]) * 1e-3
    out.append("")
    out.append(f"The table holds the flip-flops clocked every cycle of {clock_root} whose D, SCD and Q toggle less "
               f"than once in {1 / QUIET:,.0f} cycles. The level's usual flip-flop, {common.replace('sg13g2_', '')}, "
               f"draws {flop_cost * 1e3:.2f} uW in that state at {frequency / 1e6:g} MHz. The leaf buffers draw "
               f"{leaf_power:.3f} mW for {leaf_sinks:,} sinks, {leaf_share * 1e3:.2f} uW a sink, so a flip-flop load "
               f"that a gate removes costs {(flop_cost + leaf_share) * 1e3:.2f} uW.")

    heading("SRAM accesses")
    needs = {}
    for entry in args.need:
        sram, _, factor = entry.partition("=")
        needs[sram] = float(factor)
    srams = sorted(name for name in instances if f"{name}.A_MEN" in activity)
    if srams:
        body = []
        for name in srams:
            enable, read, write = (activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_REN", "A_WEN"))
            if abs(enable - read - write) > 0.01 * max(enable, 1e-9):
                fail(f"{name}: the A_MEN duty {enable} is not the A_REN and A_WEN duties together")
            energy = macros[instances[name][0]]["A_CLK"]["energy"]
            rate = activity[f"{name}.A_CLK"][0]
            factor = needs.pop(name, 1.0)
            signoff, access = sram_power(energy, enable, read, write, rate)
            signoff_needed, access_needed = sram_power(energy, read * factor + write, read * factor, write, rate)
            other = power[name][4] - signoff
            body.append([name, ratio(enable), ratio(read), ratio(write), f"{read * cycles:,.0f}",
                         ratio(read * factor), mw(power[name][4]), mw(access + other),
                         mw(signoff - signoff_needed), mw(access - access_needed)])
        out.append(table(["SRAM", "accesses", "reads", "writes", "reads in run", "reads needed", "mW",
                          "by access mW", "saving mW", "saving by access mW"], body))
        out.append("")
        out.append(f"Accesses, reads and writes are the duties of A_MEN, A_REN and A_WEN, one access a cycle, "
                   f"taken over the {cycles:,} cycles of the run. mW is "
                   "the sign-off's. By access mW counts every read and write at the SRAM's Liberty energy per "
                   "access, one a cycle, and adds the other pins' power. The savings are estimates of doing the "
                   "needed reads alone, from the duties and from the accesses.")
    else:
        out.append("The level holds no SRAM.")
    if needs:
        fail(f"--need names no SRAM: {', '.join(needs)}")

    heading("Clock gates")
    gate_rows = []
    for name in gates:
        clock = activity_of(name, "CLK")[0]
        duty = activity_of(name, "GCLK")[0] / clock if clock else 0.0
        gate_rows.append((unit_of(rules, name) or module, name, duty, power[name][4]))
    groups = defaultdict(list)
    for label, name, duty, watts in gate_rows:
        groups[(re.sub(r"\[\d+\]", "[*]", label), re.sub(r"\[\d+\]", "[*]", name))].append((duty, watts))
    body = []
    for (label, pattern), members in sorted(groups.items()):
        duties = [duty for duty, _ in members]
        body.append([label, pattern, len(members), ratio(min(duties)), ratio(statistics.median(duties)),
                     ratio(max(duties)), mw(sum(watts for _, watts in members))])
    out.append(table(["unit", "gates", "count", "least duty", "median duty", "most duty", "mW"], body,
                     ["l", "l"] + ["r"] * 5))
    out.append("")
    out.append("A gate's duty is its GCLK toggle rate over its CLK toggle rate.")
    if args.all_gates:
        out.append("")
        out.append(table(["unit", "gate", "duty", "mW"], [[label, name, ratio(duty), mw(watts)]
                                                          for label, name, duty, watts in gate_rows],
                         ["l", "l", "r", "r"]))

    heading("Register groups")
    uses = {}
    for entry in args.use:
        group, _, terms = entry.partition("=")
        total = 0.0
        for term in terms.split("+"):
            value = 1.0
            for factor in (part.strip() for part in term.split("*")):
                if re.fullmatch(r"[\d.]+(e-?\d+)?", factor):
                    value *= float(factor)
                elif factor in activity:
                    value *= activity[factor][1]
                else:
                    fail(f"--use {entry}: no activity for {factor}")
            total += value
        uses[group] = min(total, 1.0)
    members_of = defaultdict(list)
    for name in flops:
        if name.startswith("spare_"):
            members_of["spare flip-flops"].append(name)
            continue
        base = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*", "", name))
        members_of[re.sub(r"\[\d+\]", "[*]", base)].append(name)
    free = []
    gated = []
    for group, members in members_of.items():
        sources = set().union(*(flop_root[name] for name in members))
        rate = max(root_rate.get(source, 0.0) for source in sources) if sources else 0.0
        clock = [activity_of(name, "CLK")[0] for name in members]
        data = [activity_of(name, "Q", "Q_N")[0] for name in members]
        watts = sum(power[name][4] for name in members)
        duty = statistics.mean(clock) / rate if rate else 0.0
        use = uses.pop(group, None)
        unused = len(members) * (flop_cost + leaf_share) * duty * (1 - use) if use is not None else None
        row = [group, ", ".join(sorted(sources)) or "none", len(members), mw(watts), f"{duty:.3f}",
               f"{statistics.mean(data) / (rate / 2 if rate else frequency):.4f}",
               "" if use is None else f"{use:.4f}", "" if unused is None else mw(unused)]
        on_free_clock = rate and all(abs(value - rate) <= 1e-3 * rate for value in clock)
        (free if on_free_clock else gated).append((watts, row))
    if uses:
        fail(f"--use names no register group: {', '.join(uses)}")
    headers = ["group", "clock", "flip-flops", "mW", "clock duty", "Q toggles a cycle", "used share", "unused mW"]
    for text, chosen in (("On free-running clocks:", free), ("On gated clocks:", gated)):
        shown = [row for watts, row in sorted(chosen, key=lambda item: -item[0]) if watts >= args.least or row[6]]
        rest = [watts for watts, row in chosen if watts < args.least and not row[6]]
        out.append(text)
        out.append("")
        out.append(table(headers, shown, ["l", "l"] + ["r"] * 6))
        out.append("")
        summary = (f"The {sum(row[2] for _, row in chosen):,} flip-flops of these {len(chosen)} groups draw "
                   f"{sum(watts for watts, _ in chosen):.3f} mW")
        if rest:
            summary += f", of which {len(rest)} groups under {args.least:g} mW, not listed, draw {sum(rest):.3f} mW"
        out.append(summary + ".")
        out.append("")
    out.append("The clock duty is the mean CLK toggle rate over that of the group's clock source. Q toggles a cycle "
               "is the mean for one flip-flop. Unused mW charges each load that is clocked without use with the "
               "clock cost of a flip-flop and its share of a leaf buffer.")

    text = [item if "\n" in item else textwrap.fill(item, 118, break_on_hyphens=False, break_long_words=False)
            for item in out]
    print("\n".join(text).lstrip("\n"))


if __name__ == "__main__":
    main()
