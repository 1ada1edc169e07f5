#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SRAM = r"\u_coef.u_c.u_macro"
PHY = "u_phy"
PARTITION = "u_part0"
FLOP = r"\u_interp.g_active[0].value[35]$_DFF_PP0_"


def instance_span(text, name):
    match = re.search(rf"^ \S+ {re.escape(name)} +\(", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(");\n", match.end()) + 2


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{name} has {count} connections of {pin}")
    return text[:start] + body + text[end:]


def add_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    return text[:end - 2] + f",\n    .{pin}({net})" + text[end - 2:]


def clock_out(top, partition):
    # the partition passes its clock out to one register of the top, which the clock walk does not follow
    header = "module kdbf_part ("
    if not partition.startswith(header) or "\n input clk;\n" not in partition:
        raise ValueError("the partition netlist does not start with kdbf_part and its clk input")
    partition = header + "clk_copy,\n    " + partition[len(header):]
    partition = partition.replace("\n input clk;\n", "\n input clk;\n output clk_copy;\n", 1)
    last = partition.rindex("endmodule")
    partition = partition[:last] + " assign clk_copy = clk;\n" + partition[last:]

    top = reconnect(top, FLOP, "CLK", "part0_clk_copy")
    top = add_pin(top, PARTITION, "clk_copy", "part0_clk_copy")
    first = top.index("\n wire ")
    top = top[:first] + "\n wire part0_clk_copy;" + top[first:]
    return top, partition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's final netlist")
    parser.add_argument("partition", help="the partition's final netlist")
    parser.add_argument("out", help="folder for the faulty netlists")
    args = parser.parse_args()

    top = Path(args.top).read_text()
    partition = Path(args.partition).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        (out / "sram_open_part.v").write_text(reconnect(partition, SRAM, "A_CLK", "1'b0"))
        (out / "phy_open_top.v").write_text(reconnect(top, PHY, "CCLK", "1'b0"))
        top_copy, partition_copy = clock_out(top, partition)
    except ValueError as error:
        print(f"FAIL input: {error}")
        return 1
    (out / "clock_out_top.v").write_text(top_copy)
    (out / "clock_out_part.v").write_text(partition_copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
