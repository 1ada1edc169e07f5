#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# supply pins and placed instances of the routed top, in database units
def read_def(path):
    units = None
    pins = collections.defaultdict(list)
    places = {}
    section = None
    pin = None
    shapes = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("PINS", "COMPONENTS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1] if "SPECIAL" in words else None
                elif pin and words[:2] == ["+", "PORT"]:
                    shapes = []
                elif pin and words[:2] == ["+", "LAYER"]:
                    shapes.append([int(words[i]) for i in (4, 5)])
                elif pin and words[1] in ("FIXED", "PLACED"):
                    pins[pin] += [(int(words[3]) + x, int(words[4]) + y) for x, y in shapes]
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[(int(match.group(1)), int(match.group(2)))] = words[1]
    if units is None or not pins:
        fail(f"{path}: no units or no supply pins")
    return units, pins, places


# ports, instances and the connections of the extracted top
def read_ext(path):
    scale = None
    ports = {}
    uses = {}
    parent = {}

    def root(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "scale":
                scale = float(words[3])
            elif words[0] == "port":
                ports[words[1].strip('"')] = (int(words[3]), int(words[4]))
            elif words[0] == "use":
                uses[words[2]] = (int(words[5]), int(words[8]))
            elif words[0] in ("merge", "equiv"):
                first, second = root(words[1].strip('"')), root(words[2].strip('"'))
                parent[first] = second
    if scale is None or not ports:
        fail(f"{path}: no scale line or no ports")
    return scale, ports, uses, root, list(parent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ext", help="the top's extraction from the sign-off's lvs folder")
    parser.add_argument("def_file", help="the routed top's DEF")
    parser.add_argument("--isolated", nargs="+", default=[], help="supplies that may reach only pins of their name")
    arguments = parser.parse_args()

    units, pins, places = read_def(arguments.def_file)
    scale, ports, uses, root, nodes = read_ext(arguments.ext)

    # an extraction unit is scale hundredths of a micron
    def to_def(x, y):
        return round(x * scale * units / 100), round(y * scale * units / 100)

    at = {to_def(*corner): name for name, corner in ports.items()}
    instances = {name: places.get(to_def(*offset), name) for name, offset in uses.items()}
    members = collections.defaultdict(list)
    for node in nodes:
        members[root(node)].append(node)

    failed = False
    owner = {}
    for net in sorted(pins):
        found = [at[corner] for corner in pins[net] if corner in at]
        if not found:
            print(f"FAIL {net}: none of its {len(pins[net])} pin shapes is among the extracted ports")
            failed = True
            continue
        classes = {root(port) for port in found}
        if len(classes) != 1:
            print(f"FAIL {net}: its {len(found)} pins fall on {len(classes)} extracted nets")
            failed = True
        joined = collections.Counter()
        names = collections.defaultdict(set)
        for group in classes:
            if group in owner:
                print(f"FAIL {net}: shares an extracted net with {owner[group]}")
                failed = True
            owner[group] = net
            for node in members[group]:
                if "/" in node:
                    instance, pin = node.split("/", 1)
                    joined[pin] += 1
                    names[pin].add(instances.get(instance, instance))
        pin_text = ", ".join(f"{pin} of {count}" for pin, count in sorted(joined.items()))
        print(f"{net}: {len(found)} of {len(pins[net])} pin shapes are ports, on {len(classes)} extracted net, joined to {pin_text or 'nothing'}")
        if net in arguments.isolated:
            others = sorted(pin for pin in joined if pin != net)
            if others or not joined:
                print(f"FAIL {net}: reaches {', '.join(others) or 'no instance'}")
                failed = True
            else:
                print(f"PASS {net}: only the {net} pin of {', '.join(sorted(names[net]))}")
    print("supply nets: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
