#!/usr/bin/env python3
import argparse
import sys

from layout_files import PHYSICAL_ONLY, default_lefs, read_def, read_lef_sizes, read_settings


def utilisation(design, sizes):
    """Cells, taps and macros over the core's area; fill and decap cells are left out."""
    missing = sorted({c.master for c in design.components.values() if c.master not in sizes})
    if missing:
        raise SystemExit(f"check_utilisation: no LEF size for {', '.join(missing[:5])}")
    area = 0.0
    for component in design.components.values():
        if PHYSICAL_ONLY.match(component.master) and not component.master.startswith("TAPCELL"):
            continue
        width, height, _ = sizes[component.master]
        area += width * height
    x1, y1, x2, y2 = design.core
    return area / ((x2 - x1) * (y2 - y1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    parser.add_argument("--settings", default=None, help="the flow's settings.tcl")
    parser.add_argument("--report-only", action="store_true", help="print the figure and judge nothing")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings) if arguments.settings else read_settings()
    sizes = read_lef_sizes(arguments.lef or default_lefs(settings))
    design = read_def(arguments.def_file)
    if not design.components:
        sys.exit("FAIL utilisation: the DEF has no components")
    share = utilisation(design, sizes)
    ceiling = float(settings["utilisation_ceiling"])
    print(f"utilisation: {100 * share:.1f}% of the core (cells, taps and macros), ceiling {100 * ceiling:.0f}%")
    if arguments.report_only:
        return
    if share > ceiling:
        sys.exit(f"FAIL utilisation: {100 * share:.1f}% is over {100 * ceiling:.0f}%")
    print("PASS utilisation")


if __name__ == "__main__":
    main()
