#!/usr/bin/env python3
"""Compares two sets of the block's Liberty models, corner by corner, arc by arc.

For each corner, kind of arc and interface it prints the largest change of any table value in ps
(new minus old, the change of largest size with its sign), and of the pin capacitances in fF.
Tables are compared at the new table's index points; the old table is interpolated there, or
extrapolated along its edge, as a timer reads it. An arc or pin that only one set has is listed
and fails the comparison, as does a file that cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path

from check_handoff import parse_liberty, read_text
from timing_model_check import INTERFACES, interface

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
# Kinds of arc by timing_type; rising_edge arcs with an sdf_cond hold the early times.
KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "min_pulse_width": "min pulse width",
    "minimum_period": "min period",
    "min_clock_tree_path": "clock tree early",
    "max_clock_tree_path": "clock tree late",
    "combinational": "combinational",
}


class Unreadable(Exception):
    pass


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def arguments_of(group, name):
    values = group.attributes.get(name)
    return values[0] if values else None


class Table:
    """One lookup table: its values, its index lists and their variables."""

    def __init__(self, group, templates):
        template = templates.get(group.name, {})
        self.variables = [template.get(f"variable_{n}") for n in (1, 2)]
        self.indexes = []
        for n in (1, 2):
            own = arguments_of(group, f"index_{n}")
            index = numbers(own) if own is not None else template.get(f"index_{n}")
            if index:
                self.indexes.append(index)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', arguments_of(group, "values") or "")]
        if not rows:
            raise Unreadable(f"table {group.kind} has no values")
        if len(self.indexes) == 2:
            if len(rows) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in rows):
                raise Unreadable(f"table {group.kind}({group.name}) does not match its index")
        elif len(self.indexes) == 1:
            # One index: a single row of values
            rows = [value for row in rows for value in row]
            if len(rows) != len(self.indexes[0]):
                raise Unreadable(f"table {group.kind}({group.name}) does not match its index")
            rows = [rows]
        self.rows = rows

    def points(self):
        """(x, y) of every value, with None for a missing index."""
        if len(self.indexes) == 2:
            return [(x, y) for x in self.indexes[0] for y in self.indexes[1]]
        if len(self.indexes) == 1:
            return [(x, None) for x in self.indexes[0]]
        return [(None, None)]

    def value(self, x, y):
        if len(self.indexes) == 2:
            return bilinear(self.indexes[0], self.indexes[1], self.rows, x, y)
        if len(self.indexes) == 1:
            return linear(self.indexes[0], self.rows[0], x)
        return self.rows[0][0]


def bracket(index, x):
    """Lower position of the pair of index points that x lies between, or the edge pair beyond it."""
    if len(index) == 1:
        return 0
    for position in range(len(index) - 1):
        if x <= index[position + 1]:
            return position
    return len(index) - 2


def linear(index, values, x):
    if len(index) == 1:
        return values[0]
    at = bracket(index, x)
    x0, x1 = index[at], index[at + 1]
    share = (x - x0) / (x1 - x0)
    return values[at] + share * (values[at + 1] - values[at])


def bilinear(xs, ys, rows, x, y):
    column = [linear(ys, row, y) for row in rows]
    return linear(xs, column, x)


def library_of(path):
    root = parse_liberty(read_text(path, "Liberty"))
    libraries = [group for group in root.children if group.kind == "library"]
    if not libraries:
        raise Unreadable(f"{path} has no library")
    return libraries[0]


def templates_of(library):
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            entry = {key: value for key, value in group.attributes.items() if key.startswith("variable_")}
            for n in (1, 2):
                index = arguments_of(group, f"index_{n}")
                if index is not None:
                    entry[f"index_{n}"] = numbers(index)
            templates[group.name] = entry
    return templates


def pins_of(cell):
    """Every pin group of the cell, also those inside buses."""
    for group in cell.children:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from (child for child in group.children if child.kind == "pin")


def read_model(path, top):
    """{pin: capacitance} and {(pin, related, kind, table): Table} of one model."""
    try:
        library = library_of(path)
    except ValueError as error:
        raise Unreadable(str(error))
    templates = templates_of(library)
    cells = [group for group in library.children if group.kind == "cell" and group.name == top]
    if not cells:
        raise Unreadable(f"{path} has no cell {top}")
    capacitances = {}
    tables = {}
    for pin in pins_of(cells[0]):
        if "capacitance" in pin.attributes:
            capacitances[pin.name] = float(pin.attributes["capacitance"])
        for timing in (group for group in pin.children if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in ("rising_edge", "falling_edge"):
                side = "early" if "sdf_cond" in timing.attributes else "late"
                kind = f"clock to output {side}"
            else:
                kind = KINDS.get(timing_type, timing_type)
            related = timing.attributes.get("related_pin", "")
            for group in timing.children:
                if group.kind not in TABLES:
                    continue
                name = group.kind
                if name.endswith("transition"):
                    kind_of_table = f"{kind} transition"
                else:
                    kind_of_table = kind
                key = (pin.name, related, kind_of_table, name)
                if key in tables:
                    raise Unreadable(f"{path}: pin {pin.name} has two {kind_of_table} arcs from {related} ({name})")
                try:
                    tables[key] = Table(group, templates)
                except Unreadable as error:
                    raise Unreadable(f"{path}: pin {pin.name}, {kind_of_table} from {related}: {error}")
    if not tables:
        raise Unreadable(f"{path} has no timing table")
    return capacitances, tables


def group_of(pin):
    return "clock" if pin in ("clk", "regclk") else interface(pin)


def changes(old, new):
    """{(kind, interface): (change, pin)} of the largest change, and the findings."""
    old_caps, old_tables = old
    new_caps, new_tables = new
    findings = []
    largest = {}

    def keep(kind, pin, change):
        key = (kind, group_of(pin))
        if key not in largest or abs(change) > abs(largest[key][0]):
            largest[key] = (change, pin)

    for key in sorted(set(old_tables) - set(new_tables)):
        findings.append(f"only the old set has {key[2]} ({key[3]}) of {key[0]} from {key[1] or 'no pin'}")
    for key in sorted(set(new_tables) - set(old_tables)):
        findings.append(f"only the new set has {key[2]} ({key[3]}) of {key[0]} from {key[1] or 'no pin'}")
    for key in sorted(set(old_tables) & set(new_tables)):
        before, after = old_tables[key], new_tables[key]
        if before.variables != after.variables or len(before.indexes) != len(after.indexes):
            findings.append(f"{key[0]} {key[2]} ({key[3]}): the tables have other variables")
            continue
        change = max((after.value(x, y) - before.value(x, y) for x, y in after.points()), key=abs)
        keep(key[2], key[0], change)
    for pin in sorted(set(old_caps) - set(new_caps)):
        findings.append(f"only the old set has pin {pin}")
    for pin in sorted(set(new_caps) - set(old_caps)):
        findings.append(f"only the new set has pin {pin}")
    for pin in sorted(set(old_caps) & set(new_caps)):
        keep("pin capacitance (fF)", pin, new_caps[pin] - old_caps[pin])
    return largest, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="folder of the old models, such as handoff")
    parser.add_argument("--new", required=True, help="folder of the new models, such as build/handoff/views")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--top", default="violet_host")
    arguments = parser.parse_args()

    failed = False
    order = ["clock"] + [label for label, _ in INTERFACES] + ["other"]
    for corner in arguments.corners:
        name = f"{arguments.top}_{corner}.lib"
        try:
            old = read_model(Path(arguments.old) / name, arguments.top)
            new = read_model(Path(arguments.new) / name, arguments.top)
        except (Unreadable, ValueError, OSError) as error:
            print(f"FAIL liberty {corner.upper()}: {error}")
            failed = True
            continue
        largest, findings = changes(old, new)
        print(f"{corner.upper()}: {arguments.new}/{name} against {arguments.old}/{name}, "
              f"{len(new[1])} tables, new minus old")
        print(f"  {'kind':<34} {'interface':<12} {'change':>10}  pin")
        for kind, group in sorted(largest, key=lambda key: (key[0], order.index(key[1]))):
            change, pin = largest[(kind, group)]
            unit = "fF" if "capacitance" in kind else "ps"
            print(f"  {kind:<34} {group:<12} {change:>+10.2f}  {pin} ({unit})")
        for finding in findings:
            print(f"FAIL liberty {corner.upper()}: {finding}")
        failed = failed or bool(findings)
    if failed:
        sys.exit(1)
    print("liberty: every arc and pin in both sets")


if __name__ == "__main__":
    main()
