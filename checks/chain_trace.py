#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending  # noqa: E402
import verilog_netlist  # noqa: E402

MAX_CHAIN = 1000
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]

# synchronizer modules and the register that samples the other domain
SYNCHRONIZERS = {"kdbf_sync": "first", "kdbf_reset_sync": "first"}
INSTANTIATION = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")


@dataclass
class Connectivity:
    masters: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)
    loads: dict = field(default_factory=lambda: defaultdict(list))
    port_net: dict = field(default_factory=dict)
    net_ports: dict = field(default_factory=lambda: defaultdict(list))
    directions: dict = field(default_factory=dict)
    modules: dict = field(default_factory=dict)

    def connect(self, instance, pin, net):
        self.pin_net[(instance, pin)] = net
        self.loads[net].append((instance, pin))

    def add_port(self, bit, net, direction):
        self.port_net[bit] = net
        self.net_ports[net].append(bit)
        self.directions[bit] = direction


@dataclass
class Chain:
    index: int
    start: str
    end: str = ""
    flops: list = field(default_factory=list)
    inverted: int = 0
    blocks: list = field(default_factory=list)
    error: str = ""


def from_verilog(modules, top):
    built = {}

    def build(name):
        if name in built:
            return built[name]
        module = modules[name]
        view = Connectivity()
        built[name] = view
        for port in module.ports:
            for bit in module.bits(port):
                view.add_port(bit, module.net(bit), module.directions.get(port, ""))
        for instance in module.instances.values():
            view.masters[instance.name] = instance.master
            if instance.master in modules:
                view.modules[instance.master] = build(instance.master)
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    names = [pin]
                elif instance.master in modules:
                    names = modules[instance.master].bits(pin)
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    if net not in ("0", "1", "x", "z"):
                        view.connect(instance.name, pin_bit, module.net(net))
        return view

    if top not in modules:
        raise ValueError(f"no module {top} in the netlists")
    return build(top)


def from_def(layout):
    view = Connectivity()
    for component in layout.components.values():
        view.masters[component.name] = component.master
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = layout.pins[pin].direction.lower() if pin in layout.pins else ""
                view.add_port(pin, net, direction)
            else:
                view.connect(instance, pin, net)
    return view


def reach(view, net, scan_in, scan_out):
    # scan inputs, scan outputs and block scan pins behind buffers and inverters
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in view.net_ports.get(net, []):
            if view.directions.get(port) == "output" and port.startswith(scan_out + "["):
                found.append(("port", port, "", parity))
        for instance, pin in view.loads.get(net, []):
            master = view.masters.get(instance, "")
            if SCAN_FLOP.match(master):
                if pin == "SCD":
                    found.append(("flop", instance, pin, parity))
                continue
            if pin.startswith(scan_in + "["):
                found.append(("block", instance, pin, parity))
                continue
            for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                if pattern.match(master) and pin == input_pin:
                    following = view.pin_net.get((instance, output_pin))
                    if following is not None:
                        stack.append((following, parity ^ inverts))
    return found


def trace(view, index, start, scan_in="scan_in", scan_out="scan_out", prefix=""):
    chain = Chain(index, start)
    net = view.port_net.get(start)
    if net is None:
        chain.error = f"no port {start}"
        return chain
    visited = set()
    last = start

    while True:
        ends = reach(view, net, scan_in, scan_out)
        if not ends:
            chain.error = f"broken after {last}: its net {net} reaches no scan input or scan output"
            return chain
        if len(ends) > 1:
            chain.error = f"forks after {last} to {', '.join(end[1] + (':' + end[2] if end[2] else '') for end in ends)}"
            return chain
        kind, name, pin, parity = ends[0]
        chain.inverted ^= parity

        if kind == "port":
            chain.end = name
            return chain

        if kind == "flop":
            if name in visited:
                chain.error = f"loops back to {prefix}{name}"
                return chain
            visited.add(name)
            chain.flops.append(prefix + name)
            last = prefix + name
            net = view.pin_net.get((name, "Q"))
            if net is None:
                chain.error = f"broken at {prefix}{name}: Q drives nothing"
                return chain
            continue

        master = view.masters[name]
        inner = view.modules.get(master)
        if inner is not None:
            part = trace(inner, index, pin, scan_in, scan_out, f"{prefix}{name}.")
            if part.error:
                chain.error = part.error
                return chain
            chain.flops += part.flops
            chain.inverted ^= part.inverted
            chain.blocks += part.blocks
            out_pin = part.end
        else:
            chain.blocks.append(f"{prefix}{name}:{pin}")
            out_pin = scan_out + pin[len(scan_in):]
        last = f"{prefix}{name}:{out_pin}"
        net = view.pin_net.get((name, out_pin))
        if net is None:
            chain.error = f"broken at {last}: the pin drives nothing"
            return chain


def trace_all(view, scan_in="scan_in", scan_out="scan_out"):
    starts = sorted((bit for bit in view.port_net if bit.startswith(scan_in + "[")),
                    key=lambda bit: int(bit[len(scan_in) + 1:-1]))
    return [trace(view, int(bit[len(scan_in) + 1:-1]), bit, scan_in, scan_out) for bit in starts]


def synchronizer_stages(design_path):
    design = json.loads(Path(design_path).read_text())
    patterns = []
    for path in design["files"]:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for module, instance in INSTANTIATION.findall(text):
            if module in SYNCHRONIZERS:
                register = SYNCHRONIZERS[module]
                patterns.append(re.compile(
                    rf"(^|\.){re.escape(instance)}\.{re.escape(register)}(_reg|\[|\$|$)"))
    return patterns


def read_report(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            chains[int(words[0])].append(words[1].replace("\\", ""))
    if not chains:
        raise ValueError(f"no chains in {path}")
    return chains


def judge(chains, first_stages, report=None, expected=None, scan_in="scan_in", scan_out="scan_out", verdict=None):
    failures = 0

    def rule(passed, text):
        nonlocal failures
        if verdict is not None:
            failures += verdict(passed, text)
            return
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    if expected is not None:
        rule(len(chains) == expected, f"chain count: {len(chains)}, {expected} expected")
    for chain in chains:
        label = f"chain {chain.index}"
        if chain.error:
            rule(False, f"{label}: {chain.error}")
            continue
        wanted = scan_out + chain.start[len(scan_in):]
        rule(chain.end == wanted, f"{label} ends: {chain.start} to {chain.end}")
        rule(0 < len(chain.flops) <= MAX_CHAIN or (not chain.flops and chain.blocks),
             f"{label} length: {len(chain.flops)} flops of at most {MAX_CHAIN}"
             + (f", through {', '.join(chain.blocks)}" if chain.blocks else ""))
        if chain.flops:
            last = chain.flops[-1]
            synchronizer = any(pattern.search(last) for pattern in first_stages)
            rule(not synchronizer, f"{label} last flop: {last}"
                 + (" is a synchronizer's first stage" if synchronizer else ""))
        if report is not None and chain.index in report:
            planned = report[chain.index]
            rule(planned == chain.flops, f"{label} against the chain report: {len(chain.flops)} traced, "
                 f"{len(planned)} planned" + ("" if planned == chain.flops else ", order or members differ"))
    if report is not None:
        missing = sorted(set(report) - {chain.index for chain in chains})
        rule(not missing, f"chain report: chains {missing or 'all'} "
             + ("missing from the netlist" if missing else "found in the netlist"))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design file, for the synchronizers in its RTL")
    parser.add_argument("--report", help="the flow's chain report")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--header", required=True, help="defines for the shift bench")
    parser.add_argument("--description", help="the traced chains, flip-flop by flip-flop, for the hand-off set")
    args = parser.parse_args()

    inputs = [*args.netlist, args.design] + ([args.report] if args.report else [])
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAIL input: missing {' '.join(missing)}")
        return 1
    modules = verilog_netlist.read(args.netlist)
    view = from_verilog(modules, args.top)
    chains = trace_all(view)
    report = read_report(args.report) if args.report else None
    check = pending.Judge("scan", args.top)
    judge(chains, synchronizer_stages(args.design), report, args.chains, verdict=check.text_rule)
    if not chains:
        check.rule("chains", False, f"{args.top} has no scan_in port")
    if check.finish() or not chains:
        return 1

    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join(str(chain.inverted) for chain in chains)
    Path(args.header).write_text(
        f"`define SCAN_DESIGN {args.top}\n"
        f"`define SCAN_CHAINS {len(chains)}\n"
        f"`define SCAN_LENGTHS '{{{lengths}}}\n"
        f"`define SCAN_INVERTED '{{{inverted}}}\n")
    if args.description:
        lines = [f"# scan chains of {args.top}, traced from scan_in to scan_out in the netlist {' '.join(args.netlist)}",
                 "# chain K: its ports, length and inversion, then its flip-flops in shift order, the first nearest scan_in"]
        for chain in chains:
            through = f", through {' '.join(chain.blocks)}" if chain.blocks else ""
            lines.append(f"chain {chain.index} {chain.start} to {chain.end}, {len(chain.flops)} flip-flops, "
                         f"inverted {chain.inverted}{through}")
            lines += [f"  {flop}" for flop in chain.flops]
        Path(args.description).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
