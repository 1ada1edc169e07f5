#!/usr/bin/env python3
# usage: scale_spef.py IN.spef OUT.spef FACTOR
# scales every capacitance, ground and coupling, and each net's total, for the slow and fast extraction corners as
# the sign-off defines them; resistance stays nominal
import re
import sys

NUMBER = re.compile(r"^(\s*\S+(?:\s+\S+)*?\s+)([-+0-9.eE]+)(\s*)$")


def main(source, target, factor):
    factor = float(factor)
    section = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words and words[0].startswith("*"):
                if words[0] == "*CAP":
                    section = words[0]
                elif words[0] in ("*CONN", "*END", "*D_NET", "*INDUC", "*RES"):
                    section = None
                if words[0] == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
            elif section and words:
                match = NUMBER.match(line)
                if match:
                    line = f"{match.group(1)}{float(match.group(2)) * factor:.6g}{match.group(3)}"
            out.write(line)


if __name__ == "__main__":
    main(*sys.argv[1:])
