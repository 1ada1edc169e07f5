#!/usr/bin/env python3
# usage: remove_port.py NETLIST PORT > OUT
# the port becomes an inner wire of the top module, as the scan outputs must for a proof with the chains held off
import re
import sys


def main(path, port):
    text = open(path).read()
    header_end = text.index(");")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is no port of the top module")
    kept = ",\n    ".join(name for name in names if name != port)
    text = header[:header.index("(") + 1] + kept + text[header_end:]
    text, count = re.subn(rf"\n\s*output\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;",
                          lambda match: f"\n wire {match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
