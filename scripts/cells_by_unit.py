#!/usr/bin/env python3
import argparse
import collections
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(instance):
    """The path down to the first u_* level, with generate indexes kept (g_slot[3].u_slot)."""
    parts = instance.lstrip("\\").split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return "(top level)"


def count(netlist):
    units = collections.Counter()
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        units[unit_of(match.group(2))] += 1
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    units = count(arguments.netlist)
    if not units:
        raise SystemExit(f"cells_by_unit: no cells found in {arguments.netlist}")
    width = max(len(name) for name in units)
    print(f"{'unit':<{width}}  cells")
    for name, cells in sorted(units.items()):
        print(f"{name:<{width}}  {cells}")
    print(f"{'total':<{width}}  {sum(units.values())}")

    # Units with several instances, such as the slots, added up by their name
    kinds = collections.defaultdict(list)
    for name, cells in units.items():
        kinds[name.split(".")[-1]].append(cells)
    print()
    print(f"{'unit kind':<{width}}  instances  cells")
    for kind, counts in sorted(kinds.items()):
        print(f"{kind:<{width}}  {len(counts):>9}  {sum(counts)}")


if __name__ == "__main__":
    main()
