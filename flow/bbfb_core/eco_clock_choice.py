"""Choose the ECO's root delay change from the routed top's measured clock.

Reads the lines that eco_measure.tcl writes for the slow and the fast corner
(corner plan low high buffers delay) and writes the number of root delay
buffers to take out (negative: to add) that brings the port registers'
insertion nearest to plan at both corners: the count whose largest distance
from plan, over both ends of the range at both corners, is least. A tie goes
to the smaller change. The count moves by at most MAX_STEP either way and
never takes out more buffers than the tree has.
"""
import sys

MAX_STEP = 2


def read(path):
    fields = open(path).read().split()
    if len(fields) != 6:
        raise SystemExit(f"eco: {path} does not hold one measurement line")
    corner = fields[0]
    plan, low, high = (float(x) for x in fields[1:4])
    buffers = int(fields[4])
    delay = float(fields[5])
    return corner, plan, low, high, buffers, delay


def cost(measures, count):
    worst = 0.0
    for _, plan, low, high, _, delay in measures:
        for value in (low, high):
            worst = max(worst, abs(value - count * delay - plan))
    return worst


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_clock_choice.py SLOW FAST OUT")
    measures = [read(sys.argv[1]), read(sys.argv[2])]
    corners = [m[0] for m in measures]
    if corners != ["slow", "fast"]:
        raise SystemExit(f"eco: expected the slow and the fast corner, read {corners}")
    buffers = measures[0][4]
    if measures[1][4] != buffers:
        raise SystemExit("eco: the two corners count different root delay buffers")
    if any(m[5] <= 0.0 for m in measures) and buffers > 0:
        raise SystemExit("eco: a root delay buffer measured no delay")
    counts = [c for c in range(-MAX_STEP, MAX_STEP + 1) if c <= buffers]
    choice = min(counts, key=lambda c: (round(cost(measures, c), 4), abs(c)))
    with open(sys.argv[3], "w") as out:
        out.write(f"{choice}\n")
    for count in counts:
        mark = "  chosen" if count == choice else ""
        print(f"eco: {count:+d} root delay buffers out: {cost(measures, count):.3f} ns from plan at worst{mark}")


if __name__ == "__main__":
    main()
