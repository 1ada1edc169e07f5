#!/usr/bin/env python3
"""Hold the differences between an ECO'd netlist and its start to the ECO's new register."""
import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the proof's folder, with held.json and points.json")
    parser.add_argument("--register", required=True, help="the ECO's new register in the ECO'd netlist")
    parser.add_argument("--dead", default=r"spare_c\d+_sdfrbp_1_0", help="registers that may stand unused")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    failures = []
    try:
        held = json.loads((folder / "held.json").read_text())
        points = json.loads((folder / "points.json").read_text())
        diagnosis = points["diagnosis"]
        unmatched = [(item["design"], item["register"], item["cause"]) for item in diagnosis["unmatched"]]
        lines = [
            f"held          {held['verdict']} (exit {held['exit_code']}), the new register at 0",
            f"sweep         {points['verdict']} (exit {points['exit_code']}), {diagnosis['failing_found']} differ, "
            f"{diagnosis['undecided']} undecided, {len(diagnosis['open'])} open, {len(unmatched)} without partner",
        ]
        lines += [f"note          {note}" for note in diagnosis.get("notes", [])]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL input: the proof's reports can't be read ({error})")
        return 1

    if held["exit_code"] != 0:
        failures.append("with the new register held at 0 the ECO'd netlist is not equal to its start")
    if diagnosis["failing_found"] or diagnosis["undecided"] or diagnosis["open"]:
        failures.append("the sweep found points that differ, stay undecided or stay open")
    new = [entry for entry in unmatched if entry[1] == args.register]
    dead = [entry for entry in unmatched if re.fullmatch(args.dead, entry[1]) and entry[2] == "dead"]
    other = [entry for entry in unmatched if entry not in new and entry not in dead]
    if new != [("candidate", args.register, "no partner")]:
        failures.append(f"the new register {args.register} is not the one register without partner")
    for design, register, cause in other:
        failures.append(f"register {register} of the {design} has no partner ({cause})")
    lines.append(f"unmatched     {args.register} (new), {len(dead)} unused spare flip-flops")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL the ECO changes more than its register" if failures
                 else f"PASS the ECO differs from its start only through {args.register}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
