#!/usr/bin/env python3
import argparse
import collections
import sys

from layout_files import PHYSICAL_ONLY, netlist_cells, read_def, read_settings

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT"}


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def count(masters):
    """Cells by threshold flavour; macros and taps, fill and decap are left out."""
    counts = collections.Counter()
    for master in masters:
        kind = flavour(master)
        if kind and not PHYSICAL_ONLY.match(master):
            counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a DEF, or a gate netlist (.v)")
    parser.add_argument("--settings", default=None, help="the flow's settings.tcl")
    parser.add_argument("--report-only", action="store_true", help="print the figures and judge nothing")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings) if arguments.settings else read_settings()
    limit = float(settings["slvt_share_limit"])
    if arguments.design.endswith(".v"):
        masters = netlist_cells(arguments.design)
    else:
        masters = [component.master for component in read_def(arguments.design).components.values()]
    counts = count(masters)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL vt_mix: no cells of a known flavour in {arguments.design}")
    share = counts["SLVT"] / total
    parts = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT"))
    print(f"vt_mix: {total} cells ({parts}); SLVT {100 * share:.1f}%, limit {100 * limit:.0f}%")
    if arguments.report_only:
        return
    if share > limit:
        sys.exit(f"FAIL vt_mix: SLVT is {100 * share:.1f}% of the cells, over {100 * limit:.0f}%")
    print("PASS vt_mix")


if __name__ == "__main__":
    main()
