#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIGN_OFF_SOURCE = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+"
                    r"(?:(-min|-max)\s+)?(-?\d+(?:\.\d+)?)\s+(\S.*)$")


def read_arrivals(path):
    """{clock: (pin, early, late)} from the table of the timing session."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise ValueError(f"{path}: a line without 5 fields: {line}")
        clock, pin, early, late, _ = words
        arrivals[clock] = (pin, float(early), float(late))
    if not arrivals:
        raise ValueError(f"{path} lists no clock")
    return arrivals


def budget(command, side, value, early, late):
    """The delay from the clock port's edge that the budget from the reference register means.

    An input's late arrival counts from the register's late clock, its early arrival from the
    early clock. An output's setup counts from the early capture clock, its hold from the late.
    """
    if command == "set_input_delay":
        return value + (late if side == "-max" else early)
    return value - (early if side == "-max" else late)


def rewrite(lines, arrivals, corner):
    references = {}
    output = []
    for number, line in enumerate(lines, 1):
        if SIGN_OFF_SOURCE.match(line):
            continue
        match = REFERENCE.match(line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                raise ValueError(f"line {number}: no arrival for clock {clock}")
            if not references:
                output.append(f"# At {corner} the budgets count from the clock at these registers;"
                              " each delay below includes its arrival.")
            references[name] = clock
            pin, early, late = arrivals[clock]
            output.append(f"# {clock}: {pin}, {early:.1f} ps early, {late:.1f} ps late")
            continue
        match = BUDGET.match(line)
        if match and match.group(3) in references:
            indent, command, name, side, value, rest = match.groups()
            clock = references[name]
            _, early, late = arrivals[clock]
            for bound in [side] if side else ["-min", "-max"]:
                delay = budget(command, bound, float(value), early, late)
                output.append(f"{indent}{command} -clock {clock} {bound} {delay:.1f} {rest}")
            continue
        # Anything left that leans on the sign-off procedures cannot stand alone.
        code = line.split("#")[0]
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", code):
            raise ValueError(f"line {number} needs the sign-off procedures: {line.strip()}")
        for name in references:
            if re.search(rf"\${name}\b", code):
                raise ValueError(f"line {number} uses ${name} in a form that is not rewritten: {line.strip()}")
        output.append(line)
    if not references:
        raise ValueError("the SDC calls at_mean_arrival nowhere")
    return output


def main():
    parser = argparse.ArgumentParser(description="Writes a hand-off SDC with the port budgets resolved at one corner.")
    parser.add_argument("--sdc", required=True, help="constraints of one mode")
    parser.add_argument("--arrivals", required=True, help="reference registers and their clock arrivals")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        arrivals = read_arrivals(arguments.arrivals)
        lines = rewrite(Path(arguments.sdc).read_text().splitlines(), arrivals, arguments.corner.upper())
    except (ValueError, OSError) as error:
        sys.exit(f"handoff_sdc: {arguments.sdc}: {error}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
