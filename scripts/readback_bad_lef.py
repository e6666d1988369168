#!/usr/bin/env python3
"""Bad abstract for the read-back's own test."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the good abstract")
    parser.add_argument("--out", required=True)
    parser.add_argument("--shrink", type=float, default=0.0, help="um taken off the outline's height")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"), help="move one pin's shapes by DX, DY um")
    args = parser.parse_args()
    text = Path(args.lef).read_text()

    # Shrink the outline
    if args.shrink:
        text, count = re.subn(r"(SIZE\s+\S+\s+BY\s+)(\S+)",
                              lambda match: f"{match.group(1)}{float(match.group(2)) - args.shrink:g}", text, count=1)
        if count != 1:
            sys.exit(f"readback_bad_lef: no SIZE in {args.lef}")
        print(f"readback_bad_lef: outline {args.shrink} um lower")

    # Move one pin
    if args.move:
        name, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
        match = re.search(rf"PIN {re.escape(name)}\n.*?END {re.escape(name)}\n", text, re.S)
        if not match:
            sys.exit(f"readback_bad_lef: no pin {name} in {args.lef}")

        def shift(rect):
            x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
            return f"{rect.group(1)}{x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"

        moved = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, match.group(0))
        text = text[:match.start()] + moved + text[match.end():]
        print(f"readback_bad_lef: pin {name} moved by {dx} {dy} um")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
