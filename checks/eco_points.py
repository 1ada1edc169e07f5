#!/usr/bin/env python3
"""Hold the differences between an ECO'd netlist and its start to the registers that the ECO changes."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the proof's folder, with difference.json and points.json")
    parser.add_argument("--register", action="append", required=True, help="a register whose next state may differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    expected = sorted(f"{name}:data" for name in args.register)
    failures = []
    try:
        difference = json.loads((folder / "difference.json").read_text())
        points = json.loads((folder / "points.json").read_text())
        comparison = difference["comparison"]
        diagnosis = points["diagnosis"]
        found = sorted(item["candidate"] for item in comparison["differences"])
        failing = sorted(item["candidate"] for item in diagnosis["failing"])
        lines = [
            f"proof         {difference['verdict']} (exit {difference['exit_code']}), "
            f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} compare points",
            f"sweep         {points['verdict']} (exit {points['exit_code']}), {diagnosis['failing_found']} differ, "
            f"{diagnosis['undecided']} undecided, {len(diagnosis['open'])} open, {len(diagnosis['unmatched'])} unmatched",
        ]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL input: the proof's reports can't be read ({error})")
        return 1

    if difference["exit_code"] != 1 or comparison["differences_truncated"]:
        failures.append("the proof did not end with a complete list of differences")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        failures.append("the proof left compare points out")
    if found != expected:
        failures.append(f"the proof's differences are {found}, not {expected}")
    if diagnosis["undecided"] or diagnosis["open"] or diagnosis["unmatched"]:
        failures.append("the sweep left points undecided, open or unmatched")
    if failing != expected:
        failures.append(f"the sweep's differing points are {failing}, not {expected}")

    for item in diagnosis["failing"]:
        leaves = ", ".join(f"{name.split(':')[0]}={value}" for name, value in sorted(item["leaves"].items()))
        lines.append(f"differs       {item['candidate']}: start {item['values'][0]}, ECO {item['values'][1]} with {leaves}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL the ECO changes more than its register" if failures
                 else f"PASS only the next state of {', '.join(args.register)} differs")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
