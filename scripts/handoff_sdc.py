#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE_SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
PERIOD = re.compile(r"\[info exists ::env\(PERIOD\)\] \? \$::env\(PERIOD\) : 8\.0")


def inline(path, pin, period, seen):
    if path in seen:
        sys.exit(f"handoff_sdc: {path} sources itself")
    seen = seen | {path}
    lines = []
    for line in path.read_text().splitlines():
        sibling = SOURCE_SIBLING.match(line)
        if sibling:
            included = path.parent / sibling.group(1)
            if not included.is_file():
                sys.exit(f"handoff_sdc: {path} sources {included}, which does not exist")
            lines.append(f"# {included.name}")
            lines += inline(included, pin, period, seen)
            continue
        if SOURCE_HELPER.match(line):
            continue
        if MEAN_ARRIVAL.search(line):
            line = MEAN_ARRIVAL.sub(lambda match: f"[list -clock {match.group(1)} -reference_pin [get_pins {{{pin}}}]]",
                                    line)
        line = PERIOD.sub(period, line)
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the constraints as the project keeps them")
    parser.add_argument("pin_file", help="the reference pin found on the layout")
    parser.add_argument("out")
    parser.add_argument("--layout", required=True, help="the layout the reference pin was found on")
    parser.add_argument("--period", required=True, help="the core clock's period of the grade, in ns")
    args = parser.parse_args()

    pin = Path(args.pin_file).read_text().strip()
    if not pin or len(pin.split()) != 1:
        sys.exit(f"handoff_sdc: no single pin in {args.pin_file}")
    lines = inline(Path(args.sdc), pin, args.period, set())
    text = "\n".join(lines) + "\n"
    left = [line for line in lines if re.match(r"^\s*source\b", line) or "at_mean_arrival" in line or "::env(PERIOD)" in line]
    if left:
        sys.exit(f"handoff_sdc: {args.sdc} still needs {left[0].strip()}")
    if "-reference_pin" not in text:
        sys.exit(f"handoff_sdc: {args.sdc} sets no port delay against the mean clock arrival")

    # port delays count from the clock arrival at a fixed register, the one nearest the mean on this layout
    heading = [f"# {Path(args.sdc).name} with its sourced files inlined, for the core clock at {args.period} ns; port delays",
               f"# count from the clock arrival at {pin}, the register nearest the mean arrival on {args.layout}"]
    Path(args.out).write_text("\n".join(heading) + "\n\n" + text)
    print(f"handoff_sdc: {args.out} against {pin}")


if __name__ == "__main__":
    main()
