#!/usr/bin/env python3
"""Writes a copy of a Liberty model with one arc made faster, as a bad input of the timing model check.

The case file names the pin, the related pin, the kind of arc and the change in ps:
a late clock-to-output arc (rising_edge without sdf_cond) takes the change on its cell_rise and
cell_fall tables, or on cell_fall alone for the falling output; a setup arc (setup_rising) takes it
on its rise and fall constraints. A negative change makes the arc faster, so that the model
promises more slack than the netlist has.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

# Kind of arc: its timing_type, whether it is the early arc, and the tables that change
KINDS = {
    "clock to output late": ("rising_edge", False, ("cell_rise", "cell_fall")),
    "clock to output late, fall": ("rising_edge", False, ("cell_fall",)),
    "setup": ("setup_rising", False, ("rise_constraint", "fall_constraint")),
}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
GROUP = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")


def shifted(text, change):
    return NUMBER.sub(lambda match: f"{float(match.group()) + change:g}", text)


def timing_groups(lines, pin):
    """(first, last) line of each timing group of the pin."""
    groups = []
    inside = False
    depth = 0
    start = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match and not inside:
            inside = match.group(1) == pin
            depth = 0
        if not inside:
            continue
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            start = number
        depth += line.count("{") - line.count("}")
        if start is not None and depth == 1 and "}" in line and number > start:
            groups.append((start, number))
            start = None
        if depth == 0 and number > 0 and "}" in line:
            inside = False
    return groups


def apply(lines, pin, related, kind, change):
    timing_type, early, tables = KINDS[kind]
    matched = []
    for first, last in timing_groups(lines, pin):
        body = "\n".join(lines[first:last + 1])
        if (re.search(rf'related_pin\s*:\s*"?{re.escape(related)}"?\s*;', body)
                and re.search(rf"timing_type\s*:\s*{timing_type}\s*;", body)
                and ("sdf_cond" in body) == early):
            matched.append((first, last))
    if len(matched) != 1:
        raise ValueError(f"{len(matched)} {kind} arcs of {pin} from {related}, not one")
    first, last = matched[0]
    table = None
    changed = 0
    for number in range(first, last + 1):
        match = GROUP.match(lines[number])
        if match:
            table = match.group(1)
            continue
        line = lines[number]
        if table in tables and line.lstrip().startswith("values"):
            head, rest = line.split("values", 1)
            lines[number] = head + "values" + shifted(rest, change)
            changed += 1
        elif table in tables and line.lstrip().startswith('"'):
            # A further row of the same values
            lines[number] = shifted(line, change)
            changed += 1
        if lines[number].strip() == "}":
            table = None
    if not changed:
        raise ValueError(f"the {kind} arc of {pin} from {related} has no {' or '.join(tables)} values")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", required=True, help="TOML file: pin, related_pin, kind, change_ps")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        case = tomllib.loads(Path(arguments.case).read_text())
        if case.get("kind") not in KINDS:
            raise ValueError(f"kind {case.get('kind')!r} is not one of {', '.join(KINDS)}")
        lines = Path(arguments.liberty).read_text().splitlines()
        changed = apply(lines, case["pin"], case["related_pin"], case["kind"], float(case["change_ps"]))
    except (ValueError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"faster_arc: {arguments.case}: {error}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"faster_arc: {case['kind']} of {case['pin']} from {case['related_pin']} changed by "
          f"{float(case['change_ps']):+.1f} ps on {changed} lines of values")


if __name__ == "__main__":
    main()
