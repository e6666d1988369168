#!/usr/bin/env python3
"""Content stamp"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    # Hash each input
    lines = []
    for text in arguments.text:
        lines.append(f"text {hashlib.sha256(text.encode()).hexdigest()}")
    for name in arguments.files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    content = "\n".join(lines) + "\n"

    # Write only on a change, so that make sees the old date otherwise
    stamp = pathlib.Path(arguments.stamp)
    old = stamp.read_text() if stamp.is_file() else None
    if old == content:
        print(f"stamp: {stamp.name} unchanged")
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
