"""Setup paths by class, from the tab-separated files of scripts/timing_breakdown.tcl.

    timing_breakdown.py LEVEL FILE [--window NS]

LEVEL is part, top or flat. Each endpoint's worst path falls into the first class whose start and end patterns
match it; a path that no class takes is counted as 'other' and named, so that nothing is left out. The table gives
each class's worst slack, its endpoints within the window, those failing, and its worst path.
"""
import argparse
import re
import sys

PART = [
    ("SRAM read to capture register", r"u_ct\.u_[ab][01]\.u_macro/A_DOUT", r"u_ct\.captured"),
    ("coefficient SRAM read to capture", r"u_coef\.u_c\.u_macro/A_DOUT", r"u_coef\.captured"),
    ("coefficient store (write, tap terms)", r"", r"u_coef\."),
    ("capture to lane input (multiplier operands)", r"u_ct\.captured", r"g_lane\[\d+\]\.u_lane\.(sample|tap)"),
    ("sequencer control to lane input", r"u_seq\.", r"g_lane\[\d+\]\.u_lane\.(sample|tap)"),
    ("tap terms to lane input", r"u_coef\.", r"g_lane\[\d+\]\.u_lane\.(sample|tap)"),
    ("lane multiplier, products", r"g_lane\[\d+\]\.u_lane\.", r"u_mult\.(common|im_term|re_term)"),
    ("lane multiplier, complex combine", r"u_mult\.", r"u_mult\.product"),
    ("lane 40-bit accumulate loop", r"", r"g_lane\[\d+\]\.u_lane\.accumulator"),
    ("shift and saturate into the FIFO", r"", r"u_fifo\."),
    ("sequencer", r"u_seq\.", r"u_seq\."),
    ("port registers into the sequencer", r"^(bw_|cfg_)\w*_q", r"u_seq\."),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("ports", r"", r"^[a-z_]+(\[\d+\])?$"),
]

TOP = [
    ("word-clock crossings (bounded)", r"u_lane_rx|u_phy/|u_phy_ctrl\.wclk", r"u_(write|read)_pointer_sync\.first|u_lock_sync\.first"),
    ("PHY CFG", r"", r"u_phy/CFG"),
    ("descriptor ports", r"^desc_", r""),
    ("descriptor ports", r"", r"^desc_"),
    ("merger and output ports", r"^out_", r""),
    ("merger and output ports", r"", r"^out_"),
    ("merger and output ports", r"", r"u_merge\."),
    ("FFT butterflies", r"", r"u_fft\."),
    ("interpolator MACs", r"", r"u_interp\.g_unit"),
    ("interpolator control and shadow sets", r"", r"u_interp\."),
    ("beam distribution spine", r"", r"u_dist\."),
    ("decoder and status queue", r"", r"u_(dec|status)\."),
    ("deskew", r"", r"u_deskew\."),
    ("partition pins (views)", r"u_part\d/", r""),
    ("partition pins (views)", r"", r"u_part\d/"),
    ("scan ports", r"^scan_", r""),
    ("scan ports", r"", r"^scan_"),
]


def classify(level, start, end):
    if level == "flat":
        start_part = re.match(r"u_part\d/", start)
        end_part = re.match(r"u_part\d/", end)
        if bool(start_part) != bool(end_part) or (start_part and end_part and start_part.group(0) != end_part.group(0)):
            return "across the partition pins (flat)"
        if start_part:
            return "partition: " + classify("part", start[start_part.end():], end[end_part.end():])
        return "top: " + classify("top", start, end)
    for name, start_pattern, end_pattern in (PART if level == "part" else TOP):
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "top", "flat"])
    parser.add_argument("file")
    args = parser.parse_args()

    classes = {}
    period = None
    window = None
    others = []
    froms = []
    with open(args.file) as lines:
        for line in lines:
            if line.startswith("# from "):
                froms.append(line[2:].strip())
                continue
            if line.startswith("#"):
                found = re.search(r"period ([\d.]+) ns, setup paths within ([\d.]+) ns", line)
                if not found:
                    sys.exit(f"FAIL {args.file}: unreadable header: {line.strip()}")
                period, window = float(found.group(1)), float(found.group(2))
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                continue
            if len(fields) != 6:
                sys.exit(f"FAIL {args.file}: unreadable line: {line.strip()}")
            slack = float(fields[0])
            name = classify(args.level, fields[1], fields[2])
            if name.endswith("other"):
                others.append(fields[1] + " -> " + fields[2])
            entry = classes.setdefault(name, {"count": 0, "failing": 0, "worst": None})
            entry["count"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, fields[1], fields[2])
    if period is None:
        sys.exit(f"FAIL {args.file}: no header")

    print(f"{args.level}: period {period:.2f} ns, endpoints within {window:.2f} ns of failing, worst path of each")
    rows = sorted(classes.items(), key=lambda item: item[1]["worst"][0])
    width = max([len(name) for name, _ in rows] + [5])
    print(f"{'class':<{width}}  {'worst':>7}  {'ends':>5}  {'fail':>5}  worst path")
    for name, entry in rows:
        slack, start, end = entry["worst"]
        print(f"{name:<{width}}  {slack:7.3f}  {entry['count']:5d}  {entry['failing']:5d}  {start} -> {end}")
    for line in froms:
        print(f"  worst {line}")
    for path in sorted(set(others))[:10]:
        print(f"  other: {path}")


if __name__ == "__main__":
    main()
