#!/usr/bin/env python3
"""Compare two abstracts of one macro: size, class, pins with their shapes, and obstructions."""
import argparse
import sys
from collections import Counter
from pathlib import Path


def read_macro(path, name):
    """The macro's size, class, pins (direction, use, shapes by layer) in file order, and obstructions by layer."""
    macro = {"size": None, "class": None, "pins": {}, "order": [], "obs": Counter()}
    inside = pin = None
    layer = None
    section = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and section is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": [], "antenna": []}
            macro["order"].append(pin)
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif section == "pin" and words[0].startswith("ANTENNA"):
            macro["pins"][pin]["antenna"].append(tuple(words))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            macro["pins"][pin]["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            macro["obs"][layer] += 1
    if macro["size"] is None:
        raise ValueError(f"no MACRO {name} with a SIZE in {path}")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        old = read_macro(args.old, args.macro)
        new = read_macro(args.new, args.macro)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    differences = 0

    def verdict(rule, same, text):
        nonlocal differences
        differences += 0 if same else 1
        print(f"{'SAME' if same else 'DIFF'} {rule}: {text}")

    verdict("size", old["size"] == new["size"], f"{new['size'][0]:g} x {new['size'][1]:g} um"
            + ("" if old["size"] == new["size"] else f", was {old['size'][0]:g} x {old['size'][1]:g}"))
    verdict("class", old["class"] == new["class"], new["class"] or "none")
    missing = [pin for pin in old["order"] if pin not in new["pins"]]
    added = [pin for pin in new["order"] if pin not in old["pins"]]
    verdict("pin names", not missing and not added, f"{len(new['order'])} pins"
            + (f"; missing {', '.join(missing[:4])}" if missing else "") + (f"; added {', '.join(added[:4])}" if added else ""))
    verdict("pin order", old["order"] == new["order"], "as in the old abstract" if old["order"] == new["order"]
            else "changed")
    for field in ("direction", "use"):
        changed = [pin for pin in old["order"] if pin in new["pins"] and old["pins"][pin][field] != new["pins"][pin][field]]
        verdict(f"pin {field}", not changed, f"{len(changed)} pins changed" + (f" ({', '.join(changed[:4])})" if changed else ""))
    for kind, supply in (("signal", False), ("supply", True)):
        pins = [pin for pin in old["order"] if pin in new["pins"] and (old["pins"][pin]["use"] in ("POWER", "GROUND")) == supply]
        changed = [pin for pin in pins if sorted(old["pins"][pin]["shapes"]) != sorted(new["pins"][pin]["shapes"])]
        layers = sorted({layer for pin in pins for layer, _ in new["pins"][pin]["shapes"]})
        verdict(f"{kind} pin shapes", not changed, f"{len(pins) - len(changed)} of {len(pins)} {kind} pins with equal "
                f"layers and rectangles ({', '.join(layers)})" + (f"; changed {', '.join(changed[:4])}" if changed else ""))
    changed = [pin for pin in old["order"] if pin in new["pins"] and old["pins"][pin]["antenna"] != new["pins"][pin]["antenna"]]
    verdict("pin antenna values", not changed, f"{len(changed)} of {len(old['order'])} pins changed"
            + (f" ({', '.join(changed[:4])})" if changed else ""))
    layers = sorted(set(old["obs"]) | set(new["obs"]))
    verdict("obstructions", old["obs"] == new["obs"], ", ".join(
        f"{layer} {new['obs'][layer]} rectangles" + ("" if old["obs"][layer] == new["obs"][layer] else f" (was {old['obs'][layer]})")
        for layer in layers) or "none")
    print(f"lef: {args.macro} differs in {differences} of 10 rules" if differences else f"lef: {args.macro} equal in every rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
