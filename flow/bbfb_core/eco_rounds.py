"""Decide whether the top's ECO runs a further round.

Reads the flow's final report of the last round (the 'worst slack max' and
'worst slack min' lines that write_stage.tcl writes on the extracted wires)
and exits 0 for a further round, while setup lies below the aim or hold is
missed and rounds are left; 1 to stop; 2 where the report cannot be read.

usage: eco_rounds.py REPORT ROUND ROUNDS AIM
"""
import math
import re
import sys


def slack(text, kind, path):
    found = re.findall(rf"^worst slack {kind} (\S+)$", text, re.M)
    if len(found) != 1:
        print(f"eco: {path} holds {len(found)} 'worst slack {kind}' lines, not one")
        sys.exit(2)
    try:
        value = float(found[0])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        print(f"eco: cannot read 'worst slack {kind} {found[0]}' in {path}")
        sys.exit(2)
    return value


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    path = sys.argv[1]
    try:
        text = open(path).read()
        done, rounds, aim = int(sys.argv[2]), int(sys.argv[3]), float(sys.argv[4])
    except (OSError, ValueError) as error:
        print(f"eco: {error}")
        sys.exit(2)
    setup = slack(text, "max", path)
    hold = slack(text, "min", path)
    figures = f"round {done}: setup {setup:+.3f} ns, hold {hold:+.3f} ns on the extracted wires"
    if setup >= aim and hold >= 0.0:
        print(f"eco: {figures}, at or above the aim of {aim:.3f} ns: no further round")
        sys.exit(1)
    if done >= rounds:
        print(f"eco: {figures}, below the aim of {aim:.3f} ns after {done} of {rounds} rounds: stops")
        sys.exit(1)
    print(f"eco: {figures}, below the aim of {aim:.3f} ns: round {done + 1} of at most {rounds}")
    sys.exit(0)


if __name__ == "__main__":
    main()
