#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the level's netlist, whose port declarations the wrapper takes")
    parser.add_argument("module", help="module to wrap, the name of the view's cell")
    parser.add_argument("out")
    args = parser.parse_args()

    # port declarations of the module, up to its first net or instance
    ports = []
    inside = False
    for line in Path(args.netlist).read_text().splitlines():
        if re.match(rf"^\s*module\s+{re.escape(args.module)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = DECLARATION.match(line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"^\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
            break
    if not ports:
        sys.exit(f"view_wrapper: no port of module {args.module} in {args.netlist}")

    lines = [f"module {args.module}_view ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.module} u_view (\n{connections}\n  );", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"view_wrapper: {len(ports)} ports of {args.module}")


if __name__ == "__main__":
    main()
