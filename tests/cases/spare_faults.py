#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLUSTER = "spare_c00"
LOGIC_NETS = ("scan_out[0]", "scan_out[1]")


def net_span(text, net):
    nets = re.compile(r"^NETS \d+ ;", re.MULTILINE).search(text)
    if nets is None:
        raise ValueError("no NETS section")
    match = re.compile(rf"^ +- {re.escape(net)} ", re.MULTILINE).search(text, nets.end())
    if match is None:
        raise ValueError(f"no net {net}")
    return match.start(), text.index(";\n", match.end()) + 2


def add_to_net(text, net, pair):
    start, end = net_span(text, net)
    head = text.index(")", start) + 1
    return text[:head] + f" {pair}" + text[head:]


def take_off_net(text, pair):
    count = text.count(f" {pair}")
    if count != 1:
        raise ValueError(f"{pair} stands {count} times in the nets")
    return text.replace(f" {pair}", "", 1)


def tied_logic(text):
    # an input of a spare on a logic net in place of its tie net
    pair = f"( {CLUSTER}_xor2_1_0 A )"
    return add_to_net(take_off_net(text, pair), LOGIC_NETS[0], pair)


def output_used(text):
    # a spare's output joins a logic net
    return add_to_net(text, LOGIC_NETS[1], f"( {CLUSTER}_inv_1_0 Y )")


def moved(text):
    # one spare gate two sites east of where the spare stage left it
    pattern = rf"(- {CLUSTER}_nand2_1_0 \S+ \+ FIXED \( )(\d+)( )"
    text, count = re.subn(pattern, lambda m: f"{m[1]}{int(m[2]) + 960}{m[3]}", text)
    if count != 1:
        raise ValueError(f"{count} places of {CLUSTER}_nand2_1_0")
    return text


def cluster_removed(text):
    # every cell of the first cluster taken out of the components
    text, count = re.subn(rf"^ +- {CLUSTER}_\S+ \S+ \+ [^;]*;\n", "", text, flags=re.MULTILINE)
    if count == 0:
        raise ValueError(f"no cell of {CLUSTER}")
    return text


def chained(text, chains):
    # a chain's flop named as a spare: the first flop of the first chain that the report lists
    flops = [line.split()[1] for line in Path(chains).read_text().splitlines() if len(line.split()) == 2]
    if not flops:
        raise ValueError(f"no flop in {chains}")
    flop = flops[0]
    name = re.escape(flop)
    text, count = re.subn(rf"(?<=[ (]){name}(?= )", "spare_c99_chain_0", text)
    if count < 2:
        raise ValueError(f"{flop} stands {count} times in the layout")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="a level's final DEF")
    parser.add_argument("chains", help="the scan chain report of that level")
    parser.add_argument("out", help="folder for the faulty DEFs")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = {"tied_logic": tied_logic, "output_used": output_used, "moved": moved,
              "cluster_removed": cluster_removed, "chained": lambda t: chained(t, args.chains)}
    for name, fault in faults.items():
        try:
            changed = fault(text)
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            return 1
        if changed == text:
            print(f"FAIL {name}: the DEF is unchanged")
            return 1
        (out / f"{name}.def").write_text(changed)
        print(f"wrote {out / name}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
