#!/usr/bin/env python3
"""The outline that the floorplan stage (flow/floorplan.tcl, OUTLINE) gives a synthesised netlist, without a layout run."""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

from layout_files import default_lefs, netlist_cells, read_lef_sizes, read_settings

ROWS_A_BLOCK = 8


def read_site(paths, name):
    """(width, height) of the site in the LEF files."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        match = re.search(rf"^SITE {re.escape(name)}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"outline: no site {name} in the LEF files")


def half_up(value):
    # Tcl's round(), which the floorplan stage uses, rounds halves away from zero.
    return math.floor(value + 0.5)


def outline(masters, sizes, settings, site):
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(missing[:5])}")
    twins = settings["scan_twins"]
    twin_of = dict(zip(twins[0::2], twins[1::2]))
    figures = collections.Counter()
    macros = collections.Counter()
    for master in masters:
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros[master] += 1
            figures["macro_area"] += width * height
            continue
        figures["cells"] += 1
        figures["plain_area"] += width * height
        # Flops count at the size of their scan twins, which replace them after the floorplan.
        if master in twin_of:
            figures["flops"] += 1
            width, height, _ = sizes[twin_of[master]]
        figures["cell_area"] += width * height

    # Core width w and height h solve w * h = core area with w + 2m = ratio * (h + 2m). The
    # margin m and the core height are whole blocks of 8 rows, the die width whole sites.
    site_width, row_height = site
    block = ROWS_A_BLOCK * row_height
    core_area = (figures["cell_area"] + figures["macro_area"]) / float(settings["utilisation"])
    margin = math.ceil(float(settings["core_margin"]) / block - 1e-9) * block
    ratio = float(settings["aspect_ratio"])
    core_height = ((1 - ratio) * margin + math.sqrt(((1 - ratio) * margin) ** 2 + ratio * core_area)) / ratio
    core_height = half_up(core_height / block) * block
    die_height = core_height + 2 * margin
    die_width = half_up(ratio * die_height / site_width) * site_width
    core_width = die_width - 2 * margin
    figures.update(core_area=core_area, margin=margin, core_width=core_width, core_height=core_height,
                   die_width=die_width, die_height=die_height)
    return figures, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the synthesised flat netlist")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    parser.add_argument("--settings", default=None, help="the flow's settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings) if arguments.settings else read_settings()
    lefs = arguments.lef or default_lefs(settings)
    masters = netlist_cells(arguments.netlist)
    if not masters:
        sys.exit(f"outline: no cells in {arguments.netlist}")
    f, macros = outline(masters, read_lef_sizes(lefs), settings, read_site(lefs, settings["site"]))

    listed = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    utilisation = float(settings["utilisation"])
    print(f"cells: {f['cells']} standard cells ({f['flops']} flops with a scan twin), {sum(macros.values())} macros ({listed})")
    print(f"cell area: {f['cell_area']:.0f} um2 with scan flops, {f['plain_area']:.0f} um2 before the scan swap")
    print(f"macro area: {f['macro_area']:.0f} um2")
    print(f"core area at {100 * utilisation:.0f}%: {f['core_area']:.0f} um2 before the grids")
    print(f"core: {f['core_width']:.3f} x {f['core_height']:.3f} um ({f['core_width'] * f['core_height']:.0f} um2), "
          f"{100 * (f['cell_area'] + f['macro_area']) / (f['core_width'] * f['core_height']):.1f}% filled")
    print(f"die: {f['die_width']:.3f} x {f['die_height']:.3f} um ({f['die_width'] * f['die_height']:.0f} um2), "
          f"margin {f['margin']:.3f} um")


if __name__ == "__main__":
    main()
