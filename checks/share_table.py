#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending  # noqa: E402

GROUPS = [
    ("bw_cfg", "``bw_*``, ``cfg_*``", "in"),
    ("cq_ready", "``cq_ready``", "in"),
    ("cq_out", "``cq_*`` out", "out"),
    ("st_out", "``st_*``", "out"),
    ("rst_n", "``rst_n``", "in"),
    ("scan_in", "``scan_in``", "in"),
    ("scan_en", "``scan_en``, ``scan_mode``", "in"),
    ("scan_out", "``scan_out``", "out"),
]
CORNERS = ["slow", "fast"]


def read_figures(paths):
    figures = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) < 9:
                sys.exit(f"share_table: unparsed line in {path}: {line}")
            partition, group, mode, corner = fields[:4]
            late, early, mean = (float(value) for value in fields[4:7])
            figures[(partition, group, corner)] = (mode, late, early, mean, fields[7], fields[8])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="figures of the port share sessions")
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--text", required=True, help="plain table for the hand-off")
    parser.add_argument("--rst", help="the same table as reStructuredText")
    parser.add_argument("--layouts", default="", help="the layouts the figures came from, for the heading")
    parser.add_argument("--strict", action="store_true", help="fail on a share over its budget")
    parser.add_argument("--check", default="budgets", help="the check's name in signoff/pending keys, "
                        "kdbf_part/CHECK/PLACEMENT/GROUP/CORNER")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    missing = [f"{partition} {group} {corner}" for partition in args.partitions for group, _, _ in GROUPS
               for corner in CORNERS if (partition, group, corner) not in figures]
    if missing:
        sys.exit(f"share_table: no figures for {', '.join(missing[:6])}" + (" and more" if len(missing) > 6 else ""))

    # one row per placement and port group, the worst share and the earliest arrival at each corner
    rows = []
    over = []
    for partition in args.partitions:
        for group, label, direction in GROUPS:
            row = [partition, label, direction, figures[(partition, group, "slow")][0]]
            for corner in CORNERS:
                mode, late, early, *_ = figures[(partition, group, corner)]
                row += [f"{late:.3f}", f"{early:.3f}"]
                if late > args.budget or early < 0.0:
                    over.append((f"{partition}/{group}/{corner}",
                                 f"{partition} {group} {corner}: {late:.3f} ns, earliest {early:.3f} ns"))
            rows.append(row)

    header = ["placement", "ports", "dir", "mode", "slow share", "slow earliest", "fast share", "fast earliest"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = []
    if args.layouts:
        lines.append(f"top's share of each partition port budget, flat timing on {args.layouts}")
    lines.append(f"budget {args.budget:.2f} ns at most, earliest 0.0 ns at least, from the partition's mean clock "
                 "arrival")
    lines.append("")
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        lines.append("  ".join(str(value).replace("``", "").ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"{len(over)} of {len(rows) * len(CORNERS)} entries over their budget" + (":" if over else ""))
    lines += [f"  {entry}" for _, entry in over]
    Path(args.text).write_text("\n".join(lines) + "\n")

    if args.rst:
        rst_widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
        rule = "  ".join("=" * width for width in rst_widths)
        table = [rule, "  ".join(name.ljust(width) for name, width in zip(header, rst_widths)), rule]
        table += ["  ".join(str(value).ljust(width) for value, width in zip(row, rst_widths)).rstrip() for row in rows]
        table.append(rule)
        Path(args.rst).write_text("\n".join(table) + "\n")

    print(f"share_table: {len(rows)} rows, {len(over)} entries over their budget")
    if not args.strict:
        for _, entry in over:
            print(f"OVER {entry}")
        return

    # over budget fails unless signoff/pending lists the entry, and a listed entry that meets its budget fails too
    judge = pending.Judge(args.check, level="kdbf_part")
    for key, entry in over:
        judge.rule("share", False, entry.split(": ", 1)[1] + f" over {args.budget:.2f} ns", item=key)
    if judge.finish():
        sys.exit(1)


if __name__ == "__main__":
    main()
