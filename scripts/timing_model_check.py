#!/usr/bin/env python3
"""Compares the slack at each port with the block's timing model against that with its netlist.

Each report comes from flow/timing_model_check.tcl at one corner: one line a port with its
setup and hold slack in ps, or none. The model is optimistic where its slack is larger than the
netlist's; the check fails where that exceeds the limit, where a port is timed with the netlist
and not with the model, and where a report cannot be read or lacks a port.
A port that the model leaves out on purpose (--left-out) is not compared: it must have no arc in
the model's Liberty file and must be timed with the netlist.
"""
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

# Interfaces by the RTL's port names, in the order of rtl/violet_host.sv
INTERFACES = [
    ("release", "rel_"),
    ("feedthrough", "ft_"),
    ("hub_request", "hub_req_"),
    ("hub_return", "hub_rsp_"),
    ("doorbell", "db_"),
    ("register", "reg_"),
    ("dispatch", "disp_"),
    ("reset", "rst_n"),
    ("scan", "scan_"),
]
SIDES = ("setup", "hold")
FOOTER = re.compile(r"^#\s*ports\s+(\d+),\s*timed\s+(\d+)\s*$")


class Unreadable(Exception):
    pass


@dataclass
class Port:
    direction: str
    slack: dict


def interface(name):
    for label, prefix in INTERFACES:
        if name.startswith(prefix):
            return label
    return "other"


def slack_value(word, path, number):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path} line {number}: slack {word!r} is no number")


def read_report(path):
    """{port: Port} of one report; every line must be read and the count at its end must match."""
    file = Path(path)
    if not file.is_file():
        raise Unreadable(f"{path} is missing")
    ports = {}
    footer = None
    for number, line in enumerate(file.read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("#"):
            match = FOOTER.match(line)
            if match:
                footer = (int(match.group(1)), int(match.group(2)))
            continue
        if footer is not None:
            raise Unreadable(f"{path} line {number}: a port after the count")
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise Unreadable(f"{path} line {number}: not 'port direction setup hold': {line.strip()}")
        name, direction, setup, hold = words
        if name in ports:
            raise Unreadable(f"{path} line {number}: port {name} twice")
        ports[name] = Port(direction, {"setup": slack_value(setup, path, number),
                                       "hold": slack_value(hold, path, number)})
    if footer is None:
        raise Unreadable(f"{path} has no count line; the session did not finish")
    timed = sum(1 for port in ports.values() if any(value is not None for value in port.slack.values()))
    if footer != (len(ports), timed):
        raise Unreadable(f"{path} counts {footer[0]} ports, {footer[1]} timed; it lists {len(ports)}, {timed} timed")
    if not ports:
        raise Unreadable(f"{path} lists no port")
    return ports


def pins_with_arcs(path, names):
    """Those of the named pins that have a timing group in the Liberty file."""
    file = Path(path)
    if not file.is_file():
        raise Unreadable(f"Liberty {path} is missing")
    text = file.read_text(errors="replace")
    found = set()
    for name in names:
        start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text, re.M)
        if not start:
            raise Unreadable(f"Liberty {path} has no pin {name}")
        # The pin's group ends where the next pin or bus starts
        end = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, start.end())
        if re.search(r"^\s*timing\s*\(", text[start.end():end.start() if end else len(text)], re.M):
            found.add(name)
    return found


def left_out_findings(netlist, model, left_out, with_arcs):
    findings = []
    for name in left_out:
        if name not in netlist or name not in model:
            findings.append(f"{name} is left out of the model, but a report lacks it")
        elif all(value is None for value in netlist[name].slack.values()):
            findings.append(f"{name} is left out of the model, but the netlist does not time it either")
        if name in with_arcs:
            findings.append(f"{name} is left out of the model, but has arcs in its Liberty file")
    return findings


def compare(netlist, model, limit, left_out=()):
    """Findings, and {(interface, direction, side): [(difference, port)]} of the ports timed in both."""
    findings = []
    differences = {}
    for name in sorted(set(netlist) - set(model)):
        findings.append(f"{name} is in the netlist report and not in the model report")
    for name in sorted(set(model) - set(netlist)):
        findings.append(f"{name} is in the model report and not in the netlist report")
    for name in sorted(set(netlist) & set(model) - set(left_out)):
        ours, theirs = netlist[name], model[name]
        if ours.direction != theirs.direction:
            findings.append(f"{name} is an {ours.direction} of the netlist, an {theirs.direction} of the model")
            continue
        for side in SIDES:
            flat, abstract = ours.slack[side], theirs.slack[side]
            if flat is None and abstract is None:
                continue
            if abstract is None:
                findings.append(f"{name} {side}: {flat:.2f} ps with the netlist, not timed with the model")
                continue
            if flat is None:
                findings.append(f"{name} {side}: {abstract:.2f} ps with the model, not timed with the netlist")
                continue
            difference = abstract - flat
            key = (interface(name), ours.direction, side)
            differences.setdefault(key, []).append((difference, name))
            if difference > limit:
                findings.append(f"{name} {side}: model {abstract:.2f} ps, netlist {flat:.2f} ps, "
                                f"optimistic by {difference:.2f} ps")
    return findings, differences


def table(differences, corner):
    """Per interface and direction: the largest optimistic and pessimistic difference of each side."""
    lines = [f"{corner}: model slack minus netlist slack (ps); positive is optimistic",
             f"{'interface':<12} {'dir':<6} {'ports':>5}  "
             + "  ".join(f"{side + ' most opt.':>15} {side + ' most pess.':>16}" for side in SIDES)
             + "  worst ports"]
    order = [label for label, _ in INTERFACES] + ["other"]
    keys = sorted({key[:2] for key in differences}, key=lambda key: (order.index(key[0]), key[1]))
    for label, direction in keys:
        cells = []
        worst = []
        count = 0
        for side in SIDES:
            items = differences.get((label, direction, side), [])
            count = max(count, len(items))
            if not items:
                cells.append(f"{'none':>15} {'none':>16}")
                continue
            high, low = max(items), min(items)
            cells.append(f"{high[0]:>+15.2f} {low[0]:>+16.2f}")
            worst.append(f"{side} {high[1]} / {low[1]}")
        lines.append(f"{label:<12} {direction:<6} {count:>5}  " + "  ".join(cells) + "  " + "; ".join(worst))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="report of the netlist session")
    parser.add_argument("--model", required=True, help="report of the model session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="ps by which the model may be optimistic")
    parser.add_argument("--reference", default="netlist", help="name of the netlist's run, for the report")
    parser.add_argument("--left-out", nargs="*", default=[], help="ports that the model leaves out on purpose")
    parser.add_argument("--liberty", help="the model's Liberty file, which must give the left-out ports no arc")
    arguments = parser.parse_args()
    corner = arguments.corner.upper()

    try:
        netlist = read_report(arguments.netlist)
        model = read_report(arguments.model)
        if arguments.left_out and not arguments.liberty:
            raise Unreadable("--left-out needs --liberty")
        with_arcs = pins_with_arcs(arguments.liberty, arguments.left_out) if arguments.left_out else set()
    except Unreadable as error:
        sys.exit(f"FAIL timing model {corner}: {error}")
    findings, differences = compare(netlist, model, arguments.limit, arguments.left_out)
    findings += left_out_findings(netlist, model, arguments.left_out, with_arcs)
    if not differences:
        findings.append("no port is timed in both reports")

    timed = sum(1 for port in netlist.values() if any(value is not None for value in port.slack.values()))
    print(f"timing model {corner}: model against {arguments.reference}, {len(netlist)} ports, {timed} timed "
          f"with the netlist, limit {arguments.limit:.1f} ps optimistic")
    for line in table(differences, corner):
        print(line)
    for name in arguments.left_out:
        if name in netlist and name in model:
            values = ", ".join(f"{side} {format_slack(netlist[name].slack[side])} with the netlist, "
                               f"{format_slack(model[name].slack[side])} with the model" for side in SIDES)
            print(f"{corner}: {name} left out of the model, no arc in its Liberty file: {values}")
    untimed = sorted(name for name, port in netlist.items()
                     if all(value is None for value in port.slack.values())
                     and all(value is None for value in model.get(name, port).slack.values()))
    print(f"{corner}: not timed in either view: {len(untimed)} ports" + (f", {compress(untimed)}" if untimed else ""))
    if findings:
        for finding in findings:
            print(f"FAIL timing model {corner}: {finding}")
        sys.exit(1)
    print(f"PASS timing model {corner}")


def format_slack(value):
    return "none" if value is None else f"{value:.2f} ps"


def compress(names):
    """scan_in[0] scan_in[1] ... as scan_in[0:1], for the list of untimed ports."""
    buses = {}
    singles = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = singles + [f"{base}[{min(bits)}:{max(bits)}] ({len(bits)})" for base, bits in sorted(buses.items())]
    return ", ".join(parts)


if __name__ == "__main__":
    main()
