#!/usr/bin/env python3
"""Hand-off constraints without the mean arrival helper or the speed grade's environment."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HELPER_SOURCE = re.compile(r"^\s*source\s+(\S*/opt/signoff/sdc\.tcl)\s*$")
AT_MEAN = re.compile(r"\[\s*at_mean_arrival\s+([A-Za-z_][\w]*)\s*\]")
FORBIDDEN = re.compile(r"(^|[;\[{]\s*)source\s|/opt/|at_mean_arrival|mean_clock_arrival|clock_arrival::")
GRADE_LABEL = re.compile(r"^#\s*Speed grade\s*$")
GRADE_SET = re.compile(r"^set\s+([A-Za-z_]\w*)\s+(.+)$")
PERIOD_VARIABLE = "CLK_S_PERIOD"
ENVIRONMENT = re.compile(r"\benv\(|\bgetenv\b")


def fail(message):
    print(f"handoff_sdc: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def drop_helper(lines):
    """Return the lines without the helper's source line and the label above it."""
    kept = []
    found = False
    for line in lines:
        if HELPER_SOURCE.match(line):
            found = True
            if kept and kept[-1].startswith("#") and len(kept[-1].split()) <= 6:
                kept.pop()
            continue
        kept.append(line)
    return kept, found


def paragraphs(lines, start):
    """Yield (first, end) line ranges of the blank-separated paragraphs from start."""
    index = start
    while index < len(lines):
        end = index
        while end < len(lines) and lines[end].strip():
            end += 1
        yield index, end
        index = end
        while index < len(lines) and not lines[index].strip():
            index += 1


def code_lines(lines):
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def set_names(lines):
    """Return the variables that the lines set, in order."""
    names = []
    for line in code_lines(lines):
        match = GRADE_SET.match(line)
        if match and match.group(1) not in names:
            names.append(match.group(1))
    return names


def uses_variable(text, names):
    return any(re.search(rf"\$\{{?{name}\b", text) for name in names)


def grade_block_end(lines, start):
    """Return the end of the speed grade block that begins at start.

    The block is the paragraph under the "# Speed grade" label and the
    paragraphs after it that only set variables from those that it has set.
    """
    ranges = paragraphs(lines, start)
    _, end = next(ranges)
    known = set(set_names(lines[start:end]))
    for first, last in ranges:
        statements = [GRADE_SET.match(line) for line in code_lines(lines[first:last])]
        if not statements or not all(statements):
            break
        if not all(uses_variable(statement.group(2), known) for statement in statements):
            break
        known.update(statement.group(1) for statement in statements)
        end = last
    return end


def evaluate_grade(block, period, path):
    """Run the grade block in Tcl with the period set and return each variable that it sets."""
    names = set_names(block)
    if not names:
        fail(f"{path}: the speed grade block sets no variable")
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        fail("no tclsh to evaluate the speed grade block")
    script = "\n".join(block) + "\n" + "".join(f"puts [list {name} ${{{name}}}]\n" for name in names)
    environment = dict(os.environ, **{PERIOD_VARIABLE: period})
    result = subprocess.run([tclsh], input=script, text=True, capture_output=True, env=environment)
    if result.returncode != 0:
        fail(f"{path}: the speed grade block fails at {period} ns: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    for name in names:
        try:
            float(values.get(name, ""))
        except ValueError:
            fail(f"{path}: {name} is not a number at {period} ns: '{values.get(name)}'")
    return values


def write_grade(lines, period, path):
    """Return the lines with the speed grade block replaced by its values at the given period."""
    start = next((number for number, line in enumerate(lines) if GRADE_LABEL.match(line)), None)
    if period is None:
        if start is not None or any(PERIOD_VARIABLE in line for line in lines):
            fail(f"{path} depends on the speed grade, so give its period with --period")
        return lines, {}
    if start is None:
        fail(f"--period {period} is given, but {path} has no '# Speed grade' block")
    try:
        if float(period) <= 0:
            raise ValueError
    except ValueError:
        fail(f"--period {period} is not a period in ns")

    end = grade_block_end(lines, start)
    block = lines[start:end]
    if not any(PERIOD_VARIABLE in line for line in block):
        fail(f"{path}: the speed grade block does not read {PERIOD_VARIABLE}")
    values = evaluate_grade(block, period, path)

    # Write each value into the commands below
    rest = lines[end:]
    for name, value in values.items():
        pattern = re.compile(rf"\$(\{{{name}\}}|{name}\b)")
        rest = [line if line.lstrip().startswith("#") else pattern.sub(value, line) for line in rest]
    grade = round(1000.0 / float(period))
    figures = " and ".join(f"{name} ({values[name]} ns)" for name in values)
    note = [
        "# Speed grade",
        f"# This copy holds the {grade} MHz grade. The constraints' {figures}",
        "# are written into the commands below.",
    ]
    out = lines[:start] + note + rest
    check_standalone(out, path, list(values))
    return out, values


def check_standalone(lines, path, names):
    """Refuse a copy that still reads the environment or a grade variable."""
    for number, line in enumerate(lines, 1):
        if PERIOD_VARIABLE in line:
            fail(f"{path}: line {number} of the copy still names {PERIOD_VARIABLE}: {line.strip()}")
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        if ENVIRONMENT.search(code):
            fail(f"{path}: line {number} of the copy still reads the environment: {line.strip()}")
        if uses_variable(code, names):
            fail(f"{path}: line {number} of the copy still uses a speed grade variable: {line.strip()}")


def grade_title(period):
    return f", {round(1000.0 / float(period))} MHz grade" if period is not None else ""


def measurement_sdc(args):
    """Write a copy whose budgets count from the ideal clock, for measuring arrivals."""
    lines, _ = drop_helper(read_lines(args.sdc))
    lines, _ = write_grade(lines, args.period, args.sdc)
    out = [AT_MEAN.sub(lambda match: f"[list -clock {match.group(1)}]", line) for line in lines]
    for number, line in enumerate(out, 1):
        if FORBIDDEN.search(line.split("#", 1)[0].strip()):
            fail(f"{args.sdc} line {number} still needs an installed file: {line.strip()}")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"handoff_sdc: wrote {args.out}")


def read_arrivals(path):
    """Return {clock: {pin: midway arrival}} from one corner's arrival file."""
    clocks = {}
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: malformed line '{line}'")
        clock, pin, early, late = fields
        clocks.setdefault(clock, {})[pin] = (float(early) + float(late)) / 2
    return clocks


def sdc_pin(name):
    """Quote a pin name for get_pins, with its bus brackets escaped."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def choose_reference(clock, corners):
    """Pick the register nearest the clock's mean arrival at every corner."""
    means = {}
    pins = None
    for corner, clocks in corners.items():
        if clock not in clocks or not clocks[clock]:
            fail(f"no register arrival of {clock} at the {corner} corner")
        times = clocks[clock]
        means[corner] = sum(times.values()) / len(times)
        pins = set(times) if pins is None else pins & set(times)
    if not pins:
        fail(f"no register of {clock} is measured at every corner")
    ranked = sorted(
        (max(abs(corners[corner][clock][pin] - means[corner]) for corner in corners), pin) for pin in pins)
    gap, pin = ranked[0]
    arrivals = {corner: corners[corner][clock][pin] for corner in corners}
    return pin, means, arrivals, gap, len(pins)


def write_sdc(args):
    """Write the hand-off constraints with each mean arrival budget on a reference register."""
    lines = read_lines(args.sdc)
    corners = {}
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"give arrivals as CORNER=FILE, not '{item}'")
        corners[corner] = read_arrivals(path)
    if not corners:
        fail("no arrivals given")

    body, helper = drop_helper(lines)
    body, grade = write_grade(body, args.period, args.sdc)
    clocks = []
    for line in body:
        for clock in AT_MEAN.findall(line):
            if clock not in clocks:
                clocks.append(clock)
    if clocks and not helper:
        fail(f"{args.sdc} calls at_mean_arrival without sourcing the helper")

    # Resolve each clock's reference register
    references = {}
    notes = []
    for clock in clocks:
        pin, means, arrivals, gap, count = choose_reference(clock, corners)
        references[clock] = pin
        figures = ", ".join(
            f"{corner} {means[corner]:.3f} ns (register {arrivals[corner]:.3f})" for corner in corners)
        notes.append(f"#   {clock}: mean of {count} registers {figures}, within {gap * 1000:.1f} ps")
        notes.append(f"#   {clock}: counted from {pin}")
        print(f"handoff_sdc: {clock} counts from {pin}, within {gap * 1000:.1f} ps of the mean at each corner")

    # Replace the helper by the measured reference pins
    out = []
    title = body[0] if body and body[0].startswith("#") else "# Constraints"
    out.append(f"{title}{grade_title(args.period)}, hand-off copy")
    source = f"{args.origin} at a CLK_S period of {args.period} ns" if grade else args.origin
    out.append(f"# Generated by scripts/handoff_sdc.py from {source}")
    out.append(f"# and the clock arrivals measured on {args.layout}. Rebuild it with make handoff, never edit it.")
    rest = body[1:] if body and body[0].startswith("#") else body
    inserted = False
    for line in rest:
        if clocks and not inserted and AT_MEAN.search(line):
            out.append("# Mean clock arrival")
            out.append("# The budgets below count from the mean clock arrival at the registers, as measured on the routed")
            out.append("# layout. Each counts from the clock pin of the register nearest that mean at every corner.")
            out.extend(notes)
            inserted = True
        out.append(AT_MEAN.sub(
            lambda match: f"[list -clock {match.group(1)} -reference_pin [get_pins {sdc_pin(references[match.group(1)])}]]",
            line))

    # Refuse anything that still needs an installed file or the environment
    for number, line in enumerate(out, 1):
        if FORBIDDEN.search(line.split("#", 1)[0].strip()):
            fail(f"{args.sdc}: line '{line.strip()}' still needs an installed file")
    check_standalone(out, args.sdc, list(grade))
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"handoff_sdc: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    measure = commands.add_parser("measure", help="write a copy for measuring the clock arrivals")
    measure.add_argument("--sdc", required=True)
    measure.add_argument("--out", required=True)
    measure.add_argument("--period", help="the speed grade's CLK_S period in ns, for functional constraints")
    write = commands.add_parser("write", help="write the hand-off constraints")
    write.add_argument("--sdc", required=True)
    write.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    write.add_argument("--origin", required=True, help="the committed constraints, as named in the header")
    write.add_argument("--layout", required=True, help="the layout and parasitics, as named in the header")
    write.add_argument("--out", required=True)
    write.add_argument("--period", help="the speed grade's CLK_S period in ns, for functional constraints")
    args = parser.parse_args()
    if args.command == "measure":
        measurement_sdc(args)
    else:
        write_sdc(args)


if __name__ == "__main__":
    main()
