#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("entries", help="NAME:SOURCE:STAGE:LOG a line, as the Makefile copies them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    entries = []
    for line in Path(args.entries).read_text().splitlines():
        fields = line.split(":")
        if len(fields) != 4:
            sys.exit(f"handoff_manifest: unparsed entry {line}")
        entries.append(fields)
    listed = {name for name, *_ in entries}
    present = {path.name for path in folder.iterdir()} - {Path(args.out).name}
    if listed != present:
        sys.exit(f"handoff_manifest: listed but missing {sorted(listed - present)}, present but not listed "
                 f"{sorted(present - listed)}")

    # the commit, and whether the working tree differs from it
    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    lines = [f"commit {commit}" + (f", with uncommitted changes to {', '.join(changed)}" if changed else ""),
             "every layout stage was checked against its inputs at this commit by make before the copy",
             "",
             f"{'file':<28} {'bytes':>11}  {'sha256':<64}  {'from':<48} {'stage':<16} log"]
    for name, source, stage, log in sorted(entries):
        data = (folder / name).read_bytes()
        lines.append(f"{name:<28} {len(data):>11}  {hashlib.sha256(data).hexdigest()}  {source:<48} {stage:<16} {log}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(entries)} files at {commit[:12]}" + (" with uncommitted changes" if changed else ""))


if __name__ == "__main__":
    main()
