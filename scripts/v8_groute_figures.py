#!/usr/bin/env python3
"""Figures of a derivative arrangement at global route, from the dumps of flow/v8_groute_figures.tcl."""
import argparse
import collections
import re
import sys
from pathlib import Path

import route_figures as figures

# Hops that the arrangements are judged by, in order along each bus
BUSES = ("release_loop", "hub_return", "dispatch")
FEEDTHROUGH_HOPS = ("in_to_s1", "s1_to_s2", "s2_to_out")


def read_feedthrough(folder, bits):
    """{hop: [hold cells of each bit]} and the design's hold cells, from the FF dump."""
    path = Path(folder) / "feedthrough_ff.txt"
    if not path.is_file():
        raise figures.Failure(f"missing dump {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "corner ff" or lines[-1] != f"end {len(lines) - 2}":
        raise figures.Failure(f"{path}: not a whole dump of corner ff")
    hops = collections.defaultdict(list)
    design = None
    for at, line in enumerate(lines[1:-1], start=2):
        tokens = line.split()
        if len(tokens) == 5 and tokens[0] == "ft_hop" and tokens[1] in FEEDTHROUGH_HOPS:
            hops[tokens[1]].append(int(tokens[4]))
        elif len(tokens) == 2 and tokens[0] == "design_hold_cells":
            design = int(tokens[1])
        else:
            raise figures.Failure(f"{path}:{at}: cannot parse '{line}'")
    for hop in FEEDTHROUGH_HOPS:
        if len(hops[hop]) != bits:
            raise figures.Failure(f"{path}: hop {hop} has {len(hops[hop])} bits, not {bits}")
    if design is None:
        raise figures.Failure(f"{path}: no count of the design's hold cells")
    return hops, design


def read_worst(folder):
    """The worst setup slack at SS and the start and end of its path, the worst of the paths that
    the report gives, one a path group."""
    path = Path(folder) / "worst_ss.txt"
    if not path.is_file():
        raise figures.Failure(f"missing report {path}")
    text = path.read_text()
    slack = re.search(r"^worst setup slack (-?[\d.]+) ps", text, re.M)
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        value = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if end and value:
            paths.append((float(value.group(1)), block.split()[0], end.group(1)))
    if not (slack and paths):
        raise figures.Failure(f"{path}: no worst slack with its start and end")
    worst = min(paths)
    if abs(worst[0] - float(slack.group(1))) > 0.1:
        raise figures.Failure(f"{path}: the worst path's slack {worst[0]} is not the worst slack {slack.group(1)}")
    return worst


def check_hops(plans):
    """Every hop of the three buses timed at both corners, with a wire line."""
    findings = []
    for bus in BUSES:
        for key, _ in figures.PLAN[bus]:
            for corner in figures.CORNERS:
                hop = plans[corner].get((bus, key))
                if hop is None or not hop.paths:
                    findings.append(f"{bus}: hop {key} has no timed path at {corner}")
                elif hop.layers is None:
                    findings.append(f"{bus}: hop {key} has no wire line at {corner}")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the folder of the dumps")
    parser.add_argument("--name", required=True, help="the arrangement, for the heading")
    parser.add_argument("--bits", type=int, default=576, help="the feedthrough's bits")
    arguments = parser.parse_args()
    try:
        plans = {corner: figures.read_plan(arguments.folder, corner) for corner in figures.CORNERS}
        findings = check_hops(plans)
        if findings:
            raise figures.Failure("; ".join(findings))
        feedthrough, design_hold = read_feedthrough(arguments.folder, arguments.bits)
        slack, start, end = read_worst(arguments.folder)
    except figures.Failure as failure:
        sys.exit(f"FAIL v8_groute_figures: {failure}")

    print(f"arrangement {arguments.name}: figures at global route, wires from the routes")
    print(f"worst setup at ss {slack:+.1f} ps, {figures.instance_name(start)} to {figures.instance_name(end)}")
    for bus in BUSES:
        print(bus)
        total = 0.0
        for key, title in figures.PLAN[bus]:
            ss = figures.plan_figures(plans["ss"][(bus, key)])
            ff = figures.plan_figures(plans["ff"][(bus, key)])
            wire = sum(ss["layers"].values())
            total += wire
            setup = ss["setup"]
            hold = ff["hold"]
            setup_text = "none" if setup is None else (f"{setup.setup:+.1f} ps, {figures.bare(setup.start)} "
                                                       f"to {figures.bare(setup.end)}")
            hold_text = "none" if hold is None else f"{hold.hold:+.1f} ps"
            print(f"  {key} ({title}): {ss['ends']} ends, distance up to {ss['distance']:.1f} um, "
                  f"wire up to {ss['wire']:.1f} um a path, {wire:.0f} um on the hop's worst paths; "
                  f"setup at ss {setup_text}; hold at ff {hold_text}")
        print(f"  wire of the hops' worst paths together: {total:.0f} um")
    print("feedthrough hold cells")
    for hop in FEEDTHROUGH_HOPS:
        counts = feedthrough[hop]
        spread = collections.Counter(min(count, 4) for count in counts)
        print(f"  {hop}: {sum(counts)} hold cells; bits with 0 / 1 / 2 / 3 / 4 or more: "
              + " / ".join(str(spread[index]) for index in range(5)))
    print(f"  design: {design_hold} hold cells in all")


if __name__ == "__main__":
    main()
