#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
from dataclasses import dataclass, field
from pathlib import Path

from layout_files import ROOT

CORNERS = ("ss", "ff")
CLOCKS = ("clk", "regclk")
# Each long bus by the prefixes of its ports, as the RTL names them.
BUSES = {
    "feedthrough": ("ft_in", "ft_out"),
    "hub_return": ("hub_rsp_",),
    "hub_request": ("hub_req_",),
    "dispatch": ("disp_",),
    "release": ("rel_",),
}
TOP_LAYER = 7
# Ports without a functional budget of their own
UNBUDGETED = re.compile(r"^(rst_n|scan_en|scan_in|scan_out)")
# Fields of each record of the dumps
FIELDS = {
    "clocks": {"sink": 6},
    "ports": {"design": 3, "port": 5, "port_register": 3},
    "buses": {"bit": 4, "station": 4, "hop": 10, "end_port": 3},
}


class Failure(Exception):
    pass


# READING
def rtl_ports(path):
    """{port: (direction, high, low)} from the top module's port list; a single bit has no range."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the RTL: {error}")
    ports = {}
    pattern = r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, text, re.M):
        ports[name] = (direction, int(high), int(low)) if high else (direction, None, None)
    if not ports:
        raise Failure(f"no ports in {path}")
    return ports


def width(port):
    _, high, low = port
    return 1 if high is None else abs(high - low) + 1


def port_bits(ports):
    """Every bit of every port, as the timer names it."""
    bits = []
    for name, (_, high, low) in ports.items():
        if high is None:
            bits.append(name)
        else:
            bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return bits


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a whole number")


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def read_dump(folder, kind, corner):
    """The records of one dump; its first line names the corner, its last counts the lines."""
    path = Path(folder) / f"{kind}_{corner}.txt"
    if not path.is_file():
        raise Failure(f"missing dump {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["corner", corner]:
        raise Failure(f"{path}: the first line does not name corner {corner}")
    last = lines[-1].split() if len(lines) > 1 else []
    if len(last) != 2 or last[0] != "end" or last[1] != str(len(lines) - 2):
        raise Failure(f"{path}: no closing line 'end {len(lines) - 2}', the dump is cut short")
    records = []
    for at, line in enumerate(lines[1:-1], start=2):
        tokens = line.split()
        fields = FIELDS[kind].get(tokens[0] if tokens else "")
        if fields is None or len(tokens) != fields:
            raise Failure(f"{path}:{at}: cannot parse '{line}'")
        records.append((f"{path.name}:{at}", tokens))
    return records


# CLOCKS
def read_clocks(folder, corner):
    """{clock: {kind: {pin: arrival}}}, the arrival midway between early and late."""
    sinks = {clock: collections.defaultdict(dict) for clock in CLOCKS}
    for where, (_, clock, kind, pin, early, late) in read_dump(folder, "clocks", corner):
        early, late = number(early, where), number(late, where)
        if early is None or late is None:
            raise Failure(f"{where}: {pin} has no clock arrival")
        if clock not in sinks or kind not in ("flop", "macro", "latch"):
            raise Failure(f"{where}: unknown clock or kind '{clock} {kind}'")
        sinks[clock][kind][pin] = (early + late) / 2
    for clock in CLOCKS:
        if not sinks[clock]["flop"]:
            raise Failure(f"clocks_{corner}.txt: no flop of {clock}")
    return sinks


def clock_figures(sinks):
    """{clock: figures} of the flops, and the macros' offset from the flops' mean."""
    figures = {}
    for clock, kinds in sinks.items():
        arrivals = list(kinds["flop"].values())
        mean = statistics.fmean(arrivals)
        macros = [time - mean for time in kinds["macro"].values()]
        figures[clock] = {
            "flops": len(arrivals), "min": min(arrivals), "mean": mean, "max": max(arrivals),
            "skew": max(arrivals) - min(arrivals), "macros": len(macros),
            "macro_low": min(macros, default=None), "macro_high": max(macros, default=None),
        }
    return figures


# PORTS
def read_ports(folder, corner):
    """Design slacks, {port: (direction, setup, hold)} and {port: [register clock pins]}."""
    design, ports, registers = None, {}, collections.defaultdict(list)
    for where, tokens in read_dump(folder, "ports", corner):
        if tokens[0] == "design":
            design = (number(tokens[1], where), number(tokens[2], where))
        elif tokens[0] == "port":
            ports[tokens[1]] = (tokens[2], number(tokens[3], where), number(tokens[4], where))
        else:
            if tokens[1] not in ports:
                raise Failure(f"{where}: register of {tokens[1]}, which has no port line")
            if tokens[2] == "none":
                raise Failure(f"{where}: a register of {tokens[1]} has no clock pin")
            registers[tokens[1]].append(tokens[2])
    if design is None or not ports:
        raise Failure(f"ports_{corner}.txt: no design slack or no port")
    return design, ports, registers


def port_offsets(registers, sinks, figures, select):
    """{clock: [offsets]}: clock arrival of each port register less its clock's mean."""
    arrivals = {}
    for clock in CLOCKS:
        for kind in ("flop", "macro"):
            for pin, time in sinks[clock][kind].items():
                arrivals[pin] = (clock, time - figures[clock]["mean"])
    offsets = collections.defaultdict(dict)
    for port, pins in registers.items():
        if not select(port):
            continue
        # A port that drives a port directly has no register.
        for pin in (pin for pin in pins if "/" in pin):
            if pin not in arrivals:
                raise Failure(f"port register {pin} of {port} has no clock arrival")
            clock, offset = arrivals[pin]
            offsets[clock][pin] = offset
    return {clock: list(values.values()) for clock, values in offsets.items()}


# BUSES
@dataclass
class Bit:
    bus: str
    port: str
    direction: str
    stations: dict = field(default_factory=lambda: collections.defaultdict(list))
    hops: list = field(default_factory=list)
    end: str = None


Hop = collections.namedtuple("Hop", "level start finish kind setup hold repeaters layers")


def layer_number(name, where):
    match = re.fullmatch(r"M(\d+)", name)
    if name == "Pad":
        return 10
    if not match:
        raise Failure(f"{where}: no wire on layer '{name}'")
    return int(match.group(1))


def read_buses(folder, corner):
    bits = {}
    for where, tokens in read_dump(folder, "buses", corner):
        if tokens[0] == "bit":
            if tokens[2] in bits:
                raise Failure(f"{where}: {tokens[2]} is named twice")
            bits[tokens[2]] = Bit(tokens[1], tokens[2], tokens[3])
            continue
        if tokens[1] not in bits:
            raise Failure(f"{where}: '{tokens[0]}' of {tokens[1]}, which has no bit line")
        bit = bits[tokens[1]]
        if tokens[0] == "station":
            bit.stations[integer(tokens[2], where)].append(tokens[3])
        elif tokens[0] == "end_port":
            bit.end = tokens[2]
        else:
            repeaters = [] if tokens[8] == "-" else [item.split(":") for item in tokens[8].split(",")]
            layers = {}
            for item in ([] if tokens[9] == "-" else tokens[9].split(",")):
                name, _, length = item.partition("=")
                layers[name] = number(length, where)
                layer_number(name, where)
            if any(len(item) != 3 for item in repeaters):
                raise Failure(f"{where}: cannot parse the repeaters '{tokens[8]}'")
            bit.hops.append(Hop(integer(tokens[2], where), tokens[3], tokens[4], tokens[5],
                                number(tokens[6], where), number(tokens[7], where), repeaters, layers))
    return bits


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def check_bus(bus, bits, rtl):
    """Findings of one bus at one corner; an empty list passes."""
    findings = []
    prefixes = BUSES[bus]
    # The feedthrough counts its ft_in bits; each must end at the ft_out of its index.
    entry = prefixes[:1] if bus == "feedthrough" else prefixes
    bus_width = sum(width(port) for name, port in rtl.items() if name.startswith(entry))
    if not bits:
        return [f"{bus}: missing from the dump"]
    if len(bits) != bus_width:
        findings.append(f"{bus}: {len(bits)} bits in the dump, the RTL has {bus_width}")
    if bus == "feedthrough":
        ends = set()
        for bit in bits:
            stations = sum(len(names) for names in bit.stations.values())
            if stations != 2 or sorted(bit.stations) != [1, 2]:
                findings.append(f"feedthrough: {bit.port} has {stations} stations, not 2")
            twin = f"ft_out[{index_of(bit.port)}]"
            if bit.end != twin:
                findings.append(f"feedthrough: {bit.port} ends at {bit.end}, not {twin}")
            if any(hop.kind != "wire" for hop in bit.hops):
                findings.append(f"feedthrough: {bit.port} passes through logic")
            if bit.end:
                ends.add(bit.end)
        out_width = width(rtl["ft_out"]) if "ft_out" in rtl else 0
        if len(ends) != out_width:
            findings.append(f"feedthrough: {len(ends)} ft_out bits reached, the RTL has {out_width}")
    for bit in bits:
        for hop in bit.hops:
            if hop.setup is None or hop.hold is None:
                findings.append(f"{bus}: hop {hop.level} of {bit.port} has no timed setup or hold path")
            for name in hop.layers:
                if layer_number(name, bit.port) > TOP_LAYER:
                    findings.append(f"{bus}: {bit.port} has wire on {name}, above M{TOP_LAYER}")
        if bit.stations and not bit.hops:
            findings.append(f"{bus}: {bit.port} has stations and no hop")
    return findings


def lower(a, b):
    return b if a is None else a if b is None else min(a, b)


def hop_name(bit, hop):
    """Where a hop starts and ends: the port, or station k (S1 next to the port)."""
    if bit.direction == "out":
        return "S1 to out" if hop.level == 1 else f"S{hop.level} to S{hop.level - 1}"
    if hop.level == 1:
        return "in to S1"
    if "/" not in hop.finish:
        return f"S{hop.level - 1} to out"
    return f"S{hop.level - 1} to S{hop.level}"


def bus_figures(bits):
    repeaters = {}
    per_bit = []
    layers = collections.Counter()
    for bit in bits:
        mine = {}
        for hop in bit.hops:
            for name, master, kind in hop.repeaters:
                mine[name] = "hold" if master.startswith("HB") else kind
            for name, length in hop.layers.items():
                layers[name] += length
        repeaters.update(mine)
        per_bit.append(len(mine))
    kinds = collections.Counter(repeaters.values())
    by_hop = {}
    for bit in bits:
        for hop in bit.hops:
            name = (bit.direction, hop.level, hop_name(bit, hop))
            setup, hold = by_hop.get(name, (None, None))
            by_hop[name] = (lower(setup, hop.setup), lower(hold, hop.hold))
    setups = [hop.setup for bit in bits for hop in bit.hops if hop.setup is not None]
    holds = [hop.hold for bit in bits for hop in bit.hops if hop.hold is not None]
    stations = [max(bit.stations, default=0) for bit in bits]
    return {
        "bits": len(bits),
        "stations": (min(stations), max(stations)),
        "first_level": max((len(bit.stations.get(1, [])) for bit in bits), default=0),
        "unloaded": sorted(bit.port for bit in bits if not bit.stations),
        "repeaters": len(repeaters), "most": max(per_bit, default=0),
        "kinds": kinds,
        "layers": dict(layers),
        "setup": min(setups, default=None), "hold": min(holds, default=None),
        "by_hop": by_hop,
    }


def structure(bits):
    """The stations and end of every bit, which both corners must share."""
    shape = {}
    for port, bit in bits.items():
        stations = sorted((level, tuple(names)) for level, names in bit.stations.items())
        shape[port] = (bit.bus, stations, bit.end)
    return shape


# REPORT
def ps(value):
    return "none" if value is None else f"{value:.1f}"


def print_clocks(corner, figures):
    for clock, f in figures.items():
        macros = "none" if f["macro_low"] is None else f"{f['macro_low']:+.1f} to {f['macro_high']:+.1f}"
        print(f"{corner:<6} {clock:<7} {f['flops']:>6} {f['min']:>7.1f} {f['mean']:>7.1f} {f['max']:>7.1f} "
              f"{f['skew']:>6.1f}   {f['macros']} macro pins {macros}")


def print_offsets(corner, name, offsets):
    for clock in CLOCKS:
        values = offsets.get(clock)
        if not values:
            continue
        worst = max(values, key=abs)
        print(f"{corner:<6} {name:<12} {clock:<7} {len(values):>9} {min(values):>+7.1f} {max(values):>+7.1f} "
              f"{worst:>+7.1f}")


def print_bus(bus, by_corner):
    f = by_corner[CORNERS[0]]
    names = sorted(f["layers"], key=lambda name: layer_number(name, bus))
    layers = ", ".join(f"{name} {f['layers'][name]:.0f}" for name in names if f["layers"][name] > 0)
    via_only = [name for name in names if f["layers"][name] == 0]
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(f["kinds"].items()))
    low, high = f["stations"]
    print(f"{bus}: {f['bits']} bits, stations {low}" + (f" to {high}" if high != low else "") + " per bit, "
          f"up to {f['first_level']} registers at the first station of a bit")
    if f["unloaded"]:
        print(f"  bits that reach no register: {' '.join(f['unloaded'])}")
    print(f"  repeaters: {f['repeaters']} ({kinds or 'none'}), at most {f['most']} per bit")
    print(f"  wire (um): {layers or 'none'}" + (f"; vias only to {', '.join(via_only)}" if via_only else ""))
    for corner in CORNERS:
        g = by_corner[corner]
        levels = "; ".join(f"{name} {ps(s)} / {ps(h)}"
                           for (_, _, name), (s, h) in sorted(g["by_hop"].items()))
        print(f"  {corner}: worst setup {ps(g['setup'])} ps, worst hold {ps(g['hold'])} ps ({levels})")


def layout_figures(def_file, settings_file, lefs):
    """Utilisation and SLVT share of the routed DEF, by the functions of the existing checks."""
    from check_utilisation import utilisation
    from check_vt_mix import count
    from layout_files import default_lefs, read_def, read_lef_sizes, read_settings

    if not Path(def_file).is_file():
        raise Failure(f"missing DEF {def_file}")
    settings = read_settings(settings_file) if settings_file else read_settings()
    design = read_def(def_file)
    if not design.components:
        raise Failure(f"{def_file}: no components")
    share = utilisation(design, read_lef_sizes(lefs or default_lefs(settings)))
    counts = count(component.master for component in design.components.values())
    total = sum(counts.values())
    if total == 0:
        raise Failure(f"{def_file}: no cells of a known threshold flavour")
    findings = []
    ceiling = float(settings["utilisation_ceiling"])
    limit = float(settings["slvt_share_limit"])
    print(f"utilisation: {100 * share:.1f}% of the core (cells, taps and macros), ceiling {100 * ceiling:.0f}%")
    print(f"SLVT: {counts['SLVT']} of {total} cells, {100 * counts['SLVT'] / total:.1f}%, limit {100 * limit:.0f}%")
    if share > ceiling:
        findings.append(f"utilisation {100 * share:.1f}% is over {100 * ceiling:.0f}%")
    if counts["SLVT"] / total > limit:
        findings.append(f"SLVT share {100 * counts['SLVT'] / total:.1f}% is over {100 * limit:.0f}%")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the folder of the dumps of flow/figures.tcl")
    parser.add_argument("--rtl", default=ROOT / "rtl" / "violet_host.sv", help="the top module")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for utilisation and SLVT share")
    parser.add_argument("--settings", default=None, help="the flow's settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    arguments = parser.parse_args()

    findings = []
    try:
        rtl = rtl_ports(arguments.rtl)
        clocks, ports, buses = {}, {}, {}
        for corner in CORNERS:
            clocks[corner] = read_clocks(arguments.folder, corner)
            ports[corner] = read_ports(arguments.folder, corner)
            buses[corner] = read_buses(arguments.folder, corner)
        if structure(buses["ss"]) != structure(buses["ff"]):
            raise Failure("the stations of the SS and FF dumps differ; they come from different layouts")
        expected = set(port_bits(rtl)) - set(CLOCKS)
        for corner in CORNERS:
            missing = sorted(expected - set(ports[corner][1]))
            if missing:
                raise Failure(f"ports_{corner}.txt lacks {len(missing)} ports of the RTL, first {missing[0]}")

        print("Clock insertion delay, midway between early and late arrival (ps)")
        print("corner clock    flops     min    mean     max   skew   macros against the flops' mean")
        figures = {corner: clock_figures(clocks[corner]) for corner in CORNERS}
        for corner in CORNERS:
            print_clocks(corner, figures[corner])

        print()
        print("Design worst slack (ps)")
        for corner in CORNERS:
            setup, hold = ports[corner][0]
            print(f"{corner:<6} setup {ps(setup)}  hold {ps(hold)}")

        print()
        print("Port registers: clock arrival less the mean of their clock's flops (ps)")
        print("corner ports        clock   registers  min     max   worst")
        for corner in CORNERS:
            registers = ports[corner][2]
            offsets = port_offsets(registers, clocks[corner], figures[corner],
                                   lambda port: not UNBUDGETED.match(port))
            print_offsets(corner, "budgeted", offsets)
            for bus, prefixes in BUSES.items():
                offsets = port_offsets(registers, clocks[corner], figures[corner],
                                       lambda port: port.startswith(prefixes))
                print_offsets(corner, bus, offsets)

        print()
        print("Long buses (setup / hold slack in ps; S1 is the station next to the port)")
        for bus in BUSES:
            by_corner = {}
            for corner in CORNERS:
                bits = [bit for bit in buses[corner].values() if bit.bus == bus]
                findings += [f"{corner}: {text}" for text in check_bus(bus, bits, rtl)]
                if bits:
                    by_corner[corner] = bus_figures(bits)
            if len(by_corner) == len(CORNERS):
                print_bus(bus, by_corner)

        if arguments.def_file:
            print()
            findings += layout_figures(arguments.def_file, arguments.settings, arguments.lef)
    except Failure as failure:
        sys.exit(f"FAIL route_figures: {failure}")

    if findings:
        for finding in findings[:20]:
            print(f"FAIL {finding}")
        if len(findings) > 20:
            print(f"... and {len(findings) - 20} more")
        sys.exit(f"FAIL route_figures: {len(findings)} findings")
    print("PASS route_figures")


if __name__ == "__main__":
    main()
