#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def key_part(text):
    return re.sub(r"\s+", "_", text.strip())


def read_rows(path):
    rows = {}
    if not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        # keys with a colon belong to the sign-off command
        if ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# a miss that signoff/pending lists prints as OPEN, and a row under which nothing fails
# counts as a failure, so that the list shrinks as the misses are mended
class Judge:
    def __init__(self, check, level=None, path=PENDING):
        self.check = check
        self.level = level
        self.rows = read_rows(path)
        self.used = set()
        self.failures = 0
        self.open = 0

    def prefix(self):
        return f"{self.level}/{self.check}/" if self.level else None

    def listed(self, name, item=None):
        prefix = self.prefix()
        if prefix is None:
            return None
        keys = [prefix + key_part(name)]
        if item is not None:
            keys.append(keys[0] + "/" + key_part(str(item)))
        for row, reason in self.rows.items():
            if any(fnmatch.fnmatchcase(key, row) for key in keys):
                self.used.add(row)
                return row, reason
        return None

    def rule(self, name, passed, figure, item=None, listed=None):
        label = name if item is None else f"{name} {item}"
        if passed:
            print(f"PASS {label}: {figure}")
            return False
        if listed is None:
            listed = self.listed(name, item)
        if listed:
            self.open += 1
            print(f"OPEN {label}: {figure} (pending {listed[0]}: {listed[1]})")
            return False
        self.failures += 1
        print(f"FAIL {label}: {figure}")
        return True

    def rule_items(self, name, items, figure, shown=3):
        # one line for a rule judged item by item, open while every failing item is listed
        rows = {}
        unlisted = []
        for item in items:
            listed = self.listed(name, item)
            if listed:
                rows[listed[0]] = listed[1]
            else:
                unlisted.append(item)
        if unlisted:
            figure += ": " + ", ".join(str(item) for item in unlisted[:shown])
            figure += f" and {len(unlisted) - shown} more" if len(unlisted) > shown else ""
        listed = (" ".join(rows), "; ".join(dict.fromkeys(rows.values()))) if rows and not unlisted else False
        return self.rule(name, not items, figure, listed=listed)

    def text_rule(self, passed, text):
        name, _, figure = text.partition(": ")
        return self.rule(name, passed, figure)

    def finish(self):
        prefix = self.prefix()
        if prefix is None:
            return self.failures
        for row in sorted(self.rows):
            if row.startswith(prefix) and row not in self.used:
                self.failures += 1
                print(f"FAIL pending {row}: nothing fails under it, so the row must go")
        return self.failures


def main():
    parser = argparse.ArgumentParser(description="verdict of a check that passes or fails as a whole")
    parser.add_argument("key", help="LEVEL/CHECK/RULE, the key of the check in signoff/pending")
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--figure", default="", help="what the check measured")
    parser.add_argument("--pending", default=str(PENDING))
    args = parser.parse_args()

    parts = args.key.split("/", 2)
    if len(parts) != 3:
        print(f"FAIL input: key {args.key} is not LEVEL/CHECK/RULE")
        return 1
    level, check, name = parts
    judge = Judge(check, level, args.pending)
    print(f"{check}: {level}")
    judge.rule(name, args.status == 0, args.figure or f"exit status {args.status}")
    return 1 if judge.finish() else 0


if __name__ == "__main__":
    sys.exit(main())
