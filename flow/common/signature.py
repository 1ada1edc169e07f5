#!/usr/bin/env python3
# usage: signature.py OUT FILE... [-- SETTING...]
import hashlib
import pathlib
import sys


def main(arguments):
    out = pathlib.Path(arguments[0])
    rest = arguments[1:]
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]
    else:
        files, settings = rest, []

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"signature: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines.extend(f"setting  {word}" for word in settings)
    text = "\n".join(lines) + "\n"

    # the file keeps its date while the content is the same, so make reruns a stage
    # only when an input really changed, not when it was touched or checked out again
    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
