#!/usr/bin/env python3
"""Compares the slack of each boundary arc with the block's timing model against that with its netlist.

Each report comes from flow/timing_model_check.tcl at one corner and mode: one line an arc, that is
a port, its check (setup or hold), the data transition at the port, the launching and the capturing
clock edge, with its slack in ps; or one line a port without an arc, with its logic value.
The model is optimistic where its slack is larger than the netlist's. The check fails where that
exceeds the limit, where an arc or a port is in one report only, and where a report cannot be read.
A port that the model leaves out on purpose (--left-out) is not compared: it must have no arc in
the model's Liberty file and must be timed with the netlist. A port that neither view times must
be listed (--untimed), must have no arc in the Liberty file, and must hold the same value in both.
"""
import argparse
import re
import sys
from dataclasses import dataclass, field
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
CHECKS = ("setup", "hold")
TRANSITIONS = ("rise", "fall")
EDGES = ("rise", "fall")
VALUES = ("0", "1", "X")
HEADER = re.compile(r"^#\s*timing model check: view (\w+), corner (\w+), mode (\w+), constraints (\S+)\s*$")
COLUMNS = "# port direction check transition launch_clock launch_edge capture_clock capture_edge slack_ps"
FOOTER = re.compile(r"^#\s*ports\s+(\d+),\s*timed\s+(\d+),\s*arcs\s+(\d+)\s*$")


class Unreadable(Exception):
    pass


@dataclass
class Port:
    direction: str
    # (check, transition, launch clock, launch edge, capture clock, capture edge): slack in ps
    arcs: dict = field(default_factory=dict)
    # Logic value of a port without an arc
    value: str = None


@dataclass
class Report:
    view: str
    corner: str
    mode: str
    ports: dict


def interface(name):
    for label, prefix in INTERFACES:
        if name.startswith(prefix):
            return label
    return "other"


def arc_name(key):
    check, transition, launch, launch_edge, capture, capture_edge = key
    return f"{check} {transition} ({launch} {launch_edge} to {capture} {capture_edge})"


def read_arc(words, path, number):
    name, direction, check, transition, launch, launch_edge, capture, capture_edge, slack = words
    if check not in CHECKS or transition not in TRANSITIONS:
        raise Unreadable(f"{path} line {number}: check {check!r} or transition {transition!r} unknown")
    for clock, edge in ((launch, launch_edge), (capture, capture_edge)):
        if (clock, edge) != ("none", "none") and edge not in EDGES:
            raise Unreadable(f"{path} line {number}: clock edge {clock} {edge!r} unknown")
    try:
        value = float(slack)
    except ValueError:
        raise Unreadable(f"{path} line {number}: slack {slack!r} is no number")
    return (check, transition, launch, launch_edge, capture, capture_edge), value


def read_report(path):
    """Report of one session; every line must be read and the counts at its end must match."""
    file = Path(path)
    if not file.is_file():
        raise Unreadable(f"{path} is missing")
    header = None
    ports = {}
    footer = None
    for number, line in enumerate(file.read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if footer is not None:
            raise Unreadable(f"{path} line {number}: a line after the count")
        if words[0].startswith("#"):
            if HEADER.match(line) and header is None and number == 1:
                header = HEADER.match(line).groups()
            elif line.strip() == COLUMNS and number == 2:
                pass
            elif FOOTER.match(line):
                footer = tuple(int(group) for group in FOOTER.match(line).groups())
            else:
                raise Unreadable(f"{path} line {number}: unknown line: {line.strip()}")
            continue
        if header is None:
            raise Unreadable(f"{path} line {number}: no header line before the ports")
        if len(words) not in (4, 9) or words[1] not in ("input", "output") or (len(words) == 4) != (words[2] == "none"):
            raise Unreadable(f"{path} line {number}: neither an arc nor 'port direction none value': {line.strip()}")
        name, direction = words[0], words[1]
        port = ports.setdefault(name, Port(direction))
        if port.direction != direction:
            raise Unreadable(f"{path} line {number}: port {name} is an input and an output")
        if len(words) == 4:
            if port.arcs or port.value is not None or words[3] not in VALUES:
                raise Unreadable(f"{path} line {number}: port {name} twice, or value {words[3]!r} unknown")
            port.value = words[3]
            continue
        if port.value is not None:
            raise Unreadable(f"{path} line {number}: port {name} has arcs and none")
        key, slack = read_arc(words, path, number)
        if key in port.arcs:
            raise Unreadable(f"{path} line {number}: {name} {arc_name(key)} twice")
        port.arcs[key] = slack
    if footer is None:
        raise Unreadable(f"{path} has no count line; the session did not finish")
    timed = sum(1 for port in ports.values() if port.arcs)
    arcs = sum(len(port.arcs) for port in ports.values())
    if footer != (len(ports), timed, arcs):
        raise Unreadable(f"{path} counts {footer[0]} ports, {footer[1]} timed, {footer[2]} arcs; "
                         f"it lists {len(ports)}, {timed} timed, {arcs} arcs")
    if not ports:
        raise Unreadable(f"{path} lists no port")
    return Report(*header[:3], ports)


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


def listed(name, names):
    """A port is listed by its own name or by its bus's."""
    return any(name == entry or name.startswith(entry + "[") for entry in names)


def untimed_ports(netlist, untimed):
    return sorted(name for name in netlist.ports if listed(name, untimed))


@dataclass
class Comparison:
    findings: list
    # [(difference, port, key)] of the arcs in both reports
    differences: list


def compare(netlist, model, limit, left_out=(), untimed=()):
    findings = []
    differences = []
    if (netlist.corner, netlist.mode) != (model.corner, model.mode):
        findings.append(f"the netlist report is of {netlist.corner} {netlist.mode}, "
                        f"the model report of {model.corner} {model.mode}")
    for name in sorted(set(netlist.ports) - set(model.ports)):
        findings.append(f"{name} is in the netlist report and not in the model report")
    for name in sorted(set(model.ports) - set(netlist.ports)):
        findings.append(f"{name} is in the model report and not in the netlist report")
    for name in sorted(set(netlist.ports) & set(model.ports)):
        ours, theirs = netlist.ports[name], model.ports[name]
        if ours.direction != theirs.direction:
            findings.append(f"{name} is an {ours.direction} of the netlist, an {theirs.direction} of the model")
            continue
        if name in left_out:
            continue
        if listed(name, untimed):
            if ours.arcs or theirs.arcs:
                findings.append(f"{name} is listed as untimed, but has {len(ours.arcs)} arcs with the netlist "
                                f"and {len(theirs.arcs)} with the model")
            elif ours.value != theirs.value:
                findings.append(f"{name} is {ours.value} with the netlist and {theirs.value} with the model")
            continue
        if not ours.arcs and not theirs.arcs:
            findings.append(f"{name} is timed in neither view and not listed as untimed")
            continue
        for key in sorted(set(ours.arcs) - set(theirs.arcs)):
            findings.append(f"{name} {arc_name(key)}: {ours.arcs[key]:.2f} ps with the netlist, "
                            "no such arc with the model")
        for key in sorted(set(theirs.arcs) - set(ours.arcs)):
            findings.append(f"{name} {arc_name(key)}: {theirs.arcs[key]:.2f} ps with the model, "
                            "no such arc with the netlist")
        for key in sorted(set(ours.arcs) & set(theirs.arcs)):
            difference = theirs.arcs[key] - ours.arcs[key]
            differences.append((difference, name, key))
            if difference > limit:
                findings.append(f"{name} {arc_name(key)}: model {theirs.arcs[key]:.2f} ps, "
                                f"netlist {ours.arcs[key]:.2f} ps, optimistic by {difference:.2f} ps")
    if not differences:
        findings.append("no arc is in both reports")
    return Comparison(findings, differences)


def listed_findings(netlist, model, left_out, untimed, with_arcs):
    """The left-out and untimed ports against the reports and the Liberty file."""
    findings = []
    for name in left_out:
        if name not in netlist.ports or name not in model.ports:
            findings.append(f"{name} is left out of the model, but a report lacks it")
        elif not netlist.ports[name].arcs:
            findings.append(f"{name} is left out of the model, but the netlist does not time it either")
    for entry in untimed:
        if not any(listed(name, [entry]) for name in netlist.ports):
            findings.append(f"{entry} is listed as untimed, but the netlist report has no such port")
    for name in sorted(with_arcs):
        if name in left_out:
            findings.append(f"{name} is left out of the model, but has arcs in its Liberty file")
        else:
            findings.append(f"{name} is listed as untimed, but has arcs in the model's Liberty file; "
                            "compare it in the mode that times it")
    return findings


def by_port(netlist, model, left_out=(), untimed=()):
    """[(difference, port, check)] of the least slack of each port and check, as a comparison by port reads it."""
    differences = []
    for name in sorted(set(netlist.ports) & set(model.ports)):
        if name in left_out or listed(name, untimed):
            continue
        for check in CHECKS:
            ours = [slack for key, slack in netlist.ports[name].arcs.items() if key[0] == check]
            theirs = [slack for key, slack in model.ports[name].arcs.items() if key[0] == check]
            if ours and theirs:
                differences.append((min(theirs) - min(ours), name, check))
    return differences


def table(comparison, netlist, corner):
    """Per interface and direction: the largest optimistic and pessimistic difference of each check."""
    lines = [f"{corner}: model slack minus netlist slack (ps) by arc; positive is optimistic",
             f"{'interface':<12} {'dir':<6} {'arcs':>5}  "
             + "  ".join(f"{check + ' most opt.':>15} {check + ' most pess.':>16}" for check in CHECKS)
             + "  worst arcs"]
    groups = {}
    for difference, name, key in comparison.differences:
        group = groups.setdefault((interface(name), netlist.ports[name].direction), {})
        group.setdefault(key[0], []).append((difference, name, key))
    order = [label for label, _ in INTERFACES] + ["other"]
    for label, direction in sorted(groups, key=lambda group: (order.index(group[0]), group[1])):
        cells = []
        worst = []
        group = groups[(label, direction)]
        for check in CHECKS:
            items = group.get(check, [])
            if not items:
                cells.append(f"{'none':>15} {'none':>16}")
                continue
            high, low = max(items), min(items)
            cells.append(f"{high[0]:>+15.2f} {low[0]:>+16.2f}")
            worst.append(f"{high[1]} {high[2][0]} {high[2][1]} / {low[1]} {low[2][0]} {low[2][1]}")
        count = sum(len(items) for items in group.values())
        lines.append(f"{label:<12} {direction:<6} {count:>5}  " + "  ".join(cells) + "  " + "; ".join(worst))
    return lines


def counts(differences):
    """Arcs compared by check and transition, as 'setup rise 1733, ...'."""
    tally = {}
    for _, _, key in differences:
        tally[key[:2]] = tally.get(key[:2], 0) + 1
    return ", ".join(f"{check} {transition} {tally.get((check, transition), 0)}"
                     for check in CHECKS for transition in TRANSITIONS)


def extreme(items, largest):
    """The arc of the largest (or least) difference, as '+0.77 ps: port check transition (edges)'."""
    difference, name, key = max(items) if largest else min(items)
    return f"{difference:+.2f} ps, {name} {arc_name(key)}"


def format_slack(values):
    return ", ".join(f"{arc_name(key)} {slack:.2f} ps" for key, slack in sorted(values.items())) or "none"


def compress(names):
    """scan_in[0] scan_in[1] ... as scan_in[0:1] (2), for the lists of ports."""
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


def load(arguments):
    """Both reports and the left-out and untimed ports that have arcs in the Liberty file."""
    netlist = read_report(arguments.netlist)
    model = read_report(arguments.model)
    if (arguments.left_out or arguments.untimed) and not arguments.liberty:
        raise Unreadable("--left-out and --untimed need --liberty")
    names = list(arguments.left_out) + untimed_ports(netlist, arguments.untimed)
    with_arcs = pins_with_arcs(arguments.liberty, names) if names else set()
    return netlist, model, with_arcs


def arguments_parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", required=True, help="report of the netlist session")
    parser.add_argument("--model", required=True, help="report of the model session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="ps by which the model may be optimistic")
    parser.add_argument("--reference", default="netlist", help="name of the netlist's run, for the report")
    parser.add_argument("--left-out", nargs="*", default=[], help="ports that the model leaves out on purpose")
    parser.add_argument("--untimed", nargs="*", default=[],
                        help="ports or buses that neither view times, each for a reason given where the list is kept")
    parser.add_argument("--liberty", help="the model's Liberty file, which must give the listed ports no arc")
    return parser


def main():
    arguments = arguments_parser(__doc__.splitlines()[0]).parse_args()
    corner = arguments.corner.upper()
    try:
        netlist, model, with_arcs = load(arguments)
    except Unreadable as error:
        sys.exit(f"FAIL timing model {corner}: {error}")
    if netlist.corner.upper() != corner:
        sys.exit(f"FAIL timing model {corner}: the netlist report is of corner {netlist.corner}")
    comparison = compare(netlist, model, arguments.limit, arguments.left_out, arguments.untimed)
    findings = comparison.findings + listed_findings(netlist, model, arguments.left_out, arguments.untimed, with_arcs)

    print(f"timing model {corner}: model against {arguments.reference}, mode {netlist.mode}, "
          f"{len(netlist.ports)} ports, {sum(len(port.arcs) for port in netlist.ports.values())} arcs with the "
          f"netlist, {sum(len(port.arcs) for port in model.ports.values())} with the model, "
          f"limit {arguments.limit:.1f} ps optimistic")
    for line in table(comparison, netlist, corner):
        print(line)
    if comparison.differences:
        compared = {name for _, name, _ in comparison.differences}
        print(f"{corner}: {len(comparison.differences)} arcs compared on {len(compared)} ports: "
              f"{counts(comparison.differences)}")
        print(f"{corner}: largest optimism {extreme(comparison.differences, True)}")
        print(f"{corner}: largest pessimism {extreme(comparison.differences, False)}")
        ports = by_port(netlist, model, arguments.left_out, arguments.untimed)
        if ports:
            difference, name, check = max(ports)
            print(f"{corner}: by port, the least slack of each port and check: largest optimism "
                  f"{difference:+.2f} ps, {name} {check}")
    for name in arguments.left_out:
        if name in netlist.ports and name in model.ports:
            print(f"{corner}: {name} left out of the model, no arc in its Liberty file; with the netlist "
                  f"{format_slack(netlist.ports[name].arcs)}; with the model {format_slack(model.ports[name].arcs)}")
    untimed = untimed_ports(netlist, arguments.untimed)
    print(f"{corner}: listed as untimed, no arc in either view or in the Liberty file: {len(untimed)} ports"
          + (f", {compress(untimed)}" if untimed else ""))
    if findings:
        for finding in findings:
            print(f"FAIL timing model {corner}: {finding}")
        sys.exit(1)
    print(f"PASS timing model {corner}")


if __name__ == "__main__":
    main()
