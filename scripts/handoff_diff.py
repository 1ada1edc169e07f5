#!/usr/bin/env python3
"""Compare two hand-off sets file by file: equal, or what differs."""
import argparse
import hashlib
import pathlib
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:e-?\d+)?")
STAMP = re.compile(r"^\s*(date|revision|generated|comment)\b|generated-by|sha256|6_final\.odb [0-9a-f]{12}", re.I)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def text_difference(old, new):
    """Changed lines, and the largest change of a number where only numbers changed."""
    old_lines = [line for line in old.read_text(errors="replace").splitlines() if not STAMP.search(line)]
    new_lines = [line for line in new.read_text(errors="replace").splitlines() if not STAMP.search(line)]
    if len(old_lines) != len(new_lines):
        return f"{len(old_lines)} lines against {len(new_lines)}"
    changed = 0
    largest = 0.0
    numeric = True
    for before, after in zip(old_lines, new_lines):
        if before == after:
            continue
        changed += 1
        if NUMBER.sub("#", before) != NUMBER.sub("#", after):
            numeric = False
            continue
        for a, b in zip(NUMBER.findall(before), NUMBER.findall(after)):
            largest = max(largest, abs(float(a) - float(b)))
    if not changed:
        return "equal but for stamps"
    if numeric:
        return f"{changed} lines, numbers only, at most {largest:.4g} apart"
    return f"{changed} lines"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = pathlib.Path(args.old)
    new = pathlib.Path(args.new)
    names = sorted({path.name for path in old.iterdir()} | {path.name for path in new.iterdir()})
    if not names:
        sys.exit("FAIL input: both sets are empty")
    width = max(len(name) for name in names)
    for name in names:
        before = old / name
        after = new / name
        if not before.exists() or not after.exists():
            verdict = "only in " + ("the new set" if after.exists() else "the old set")
        elif before.read_bytes() == after.read_bytes():
            verdict = f"equal ({digest(after)})"
        elif name.endswith((".gds", ".odb")):
            verdict = f"differs ({digest(before)} to {digest(after)})"
        else:
            verdict = f"differs: {text_difference(before, after)}"
        print(f"{name:{width}}  {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
