#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import pending  # noqa: E402

ROUTED_STAGES = ("5_route", "6_final")
SESSION_CHECKS = ("unconstrained", "placement", "macros", "supply", "grid")


def read_findings(path):
    findings = {}
    checked = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 2)
        if len(words) < 2:
            continue
        if words[0] == "checked":
            checked[words[1]] = int(words[2])
        else:
            findings.setdefault(words[0], []).append((words[1], words[2] if len(words) > 2 else ""))
    return findings, checked


def unconstrained_endpoints(path):
    endpoints = []
    counting = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("Warning:"):
            counting = "unconstrained endpoint" in line
        elif counting and line.strip():
            endpoints.append(line.strip())
    return endpoints


def unmatched_constraints(logs, pattern):
    found = {}
    for log in logs:
        for line in Path(log).read_text(errors="replace").splitlines():
            if not pattern.search(line):
                continue
            message = pattern.sub("", line).strip()
            quoted = re.search(r"'([^']+)'", message)
            item = quoted.group(1) if quoted else message
            found.setdefault(item, message)
    return found


def placement_faults(gate, findings):
    faults = [detail for _, detail in findings.get("placement", [])]
    report = gate / "placement.json"
    if not report.is_file():
        return faults
    instances = []
    for tool in json.loads(report.read_text()).values():
        for category in tool.get("category", {}).values():
            for violation in category.get("violations", []):
                instances += [source["name"] for source in violation.get("sources", [])]
    return sorted(set(instances)) or faults


def worst_slack(path, kind):
    match = re.search(rf"worst slack {kind}\s+(\S+)", Path(path).read_text())
    if not match:
        raise ValueError(f"no worst {kind} slack in {path}")
    return float(match.group(1))


def router_violations(path):
    return re.findall(r"^violation type:\s*(.+?)\s*$", Path(path).read_text(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the design, as signoff/pending names it")
    parser.add_argument("--stage", required=True, help="the last stage that the flow ran")
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--gate", required=True, help="the folder of the gate's own session")
    parser.add_argument("--logs", nargs="+", required=True, help="logs that read the constraints")
    parser.add_argument("--unmatched", required=True, help="pattern of the warnings for a constraint that matches nothing")
    parser.add_argument("--pending", default=str(pending.PENDING))
    args = parser.parse_args()

    check = pending.Judge("gate", args.level, args.pending)
    gate = Path(args.gate)
    reports = Path(args.reports)
    routed = args.stage in ROUTED_STAGES
    print(f"gate: {args.level} at {args.stage}")

    try:
        findings, checked = read_findings(gate / "findings.txt")
        missing = [name for name in SESSION_CHECKS + (("unrouted",) if routed else ()) if name not in checked]
        if missing:
            raise ValueError(f"the gate's session checked no {', '.join(missing)}")

        endpoints = unconstrained_endpoints(gate / "unconstrained.txt")
        check.rule_items("unconstrained endpoints", endpoints, f"{len(endpoints)} endpoints")

        unmatched = unmatched_constraints(args.logs, re.compile(args.unmatched))
        check.rule_items("unmatched constraints", list(unmatched), f"{len(unmatched)} objects or paths")

        faults = placement_faults(gate, findings)
        check.rule_items("placement", faults, f"{len(faults)} faults in {checked['placement']} instances")

        macros = [f"{name} {reason}" for name, reason in findings.get("macros", [])]
        check.rule_items("macros", macros, f"{len(macros)} of {checked['macros']} macros unplaced or outside the die")

        pins = [name for name, _ in findings.get("supply", [])]
        check.rule_items("supply pins", pins, f"{len(pins)} of {checked['supply']} supply pins on no net")

        grids = [name for name, _ in findings.get("grid", [])]
        check.rule_items("supply grid", grids, f"{len(grids)} of {checked['grid']} supply nets in several pieces")

        if routed:
            nets = [name for name, _ in findings.get("unrouted", [])]
            check.rule_items("unrouted nets", nets, f"{len(nets)} of {checked['unrouted']} nets without wires")
            violations = router_violations(reports / "route_drc.rpt")
            check.rule_items("router drc", sorted(set(violations)), f"{len(violations)} violations")
        else:
            print(f"NOTE unrouted nets and router drc: not judged, the flow stops at {args.stage}")

        setup = worst_slack(reports / args.stage / "setup_wns.txt", "max")
        check.rule("setup slack", setup >= 0, f"worst {setup:+.3f} ns")
        hold = worst_slack(reports / args.stage / "hold_wns.txt", "min")
        check.rule("hold slack", hold >= 0, f"worst {hold:+.3f} ns")
    except (ValueError, KeyError, OSError) as error:
        check.rule("input", False, str(error))

    failures = check.finish()
    print(f"gate: {failures} rules failed, {check.open} open in signoff/pending" if failures or check.open
          else f"gate: every rule passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
