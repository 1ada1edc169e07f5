#!/usr/bin/env python3
# usage: hold_register.py NETLIST INSTANCE VALUE > OUT
# a proof's copy of a netlist in which one flip-flop is taken out and its outputs held at the value that its reset
# gives (Q at VALUE, Q_N at its complement)
import re
import sys


def main(path, instance, value):
    text = open(path).read()
    name = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
    pattern = re.compile(r"\n\s*\w+\s+" + re.escape(name.rstrip()) + r"\s*\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"hold_register: {instance} is not one instance of {path}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", found[0]))
    if "Q" not in pins:
        sys.exit(f"hold_register: {instance} has no Q connection")
    held = [f"  assign {pins['Q'].strip()} = 1'b{value};"]
    if "Q_N" in pins:
        held.append(f"  assign {pins['Q_N'].strip()} = 1'b{1 - int(value)};")
    text = pattern.sub(lambda match: "\n" + "\n".join(held), text, count=1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
