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
    "doorbell": ("db_",),
}
# Hops of the bus plan by the keys of flow/figures.tcl, in order along each bus
PLAN = {
    "feedthrough": (
        ("in_to_s1", "ft_in to u_ft.stage1"),
        ("s1_to_s2", "u_ft.stage1 to u_ft.stage2"),
        ("s2_to_out", "u_ft.stage2 to ft_out"),
    ),
    "hub_return": (
        ("pins", "west pins to u_hub.port_*"),
        ("retiming", "u_hub.port_* to u_hub.rsp_*"),
        ("staging", "u_hub.rsp_* to the slots' staging"),
        ("unpacker", "staging to fifo_wdata"),
        ("fifo_write", "fifo_wdata to the FIFO macros' wdata_in"),
    ),
    "dispatch": (
        ("read_address", "u_disp to the FIFO macros' read address"),
        ("read_data", "FIFO macros to u_disp.head"),
        ("pick", "u_disp.head to the skid buffer"),
        ("pins", "skid buffer to the east pins"),
        ("ready", "disp_ready to u_disp"),
        ("pop", "u_disp to the slots' FIFO counts"),
    ),
    "release_loop": (
        ("e0", "E0 release port flops"),
        ("e1", "E1 way read"),
        ("e1_monitors", "E1 acquire monitors"),
        ("e2", "E2 compare"),
        ("e3", "E3 bitmaps"),
        ("e4", "E4 group pick"),
        ("e5", "E5 final pick"),
        ("e6", "E6 bank address"),
        ("e7", "E7 slot load"),
        ("e8", "E8 fetch request"),
        ("e9", "E9 request flops"),
        ("pins", "request to the west pins"),
    ),
    "hub_request": (
        ("arbiter", "slot requests to u_hub"),
        ("grant", "u_hub grant to the slots"),
        ("skid", "skid entry to the output flops"),
        ("pins", "output flops to the west pins"),
        ("ready", "hub_req_ready to u_hub"),
    ),
    "doorbell": (
        ("pins", "west pins to u_db"),
        ("queue", "u_db.port_* to the queue"),
        ("ready", "u_db to db_ready"),
        ("channel_state", "queue to u_chst"),
    ),
}
# Interfaces whose pins are held to their port registers, with their edge
INTERFACES = {
    "release": ("north", ("rel_",)),
    "hub_request": ("west", ("hub_req_",)),
    "hub_return": ("west", ("hub_rsp_",)),
    "doorbell": ("west", ("db_",)),
    "register": ("west", ("reg_",)),
    "dispatch": ("east", ("disp_",)),
}
TOP_LAYER = 7
# Ports without a functional budget of their own
UNBUDGETED = re.compile(r"^(rst_n|scan_en|scan_in|scan_out)")
# Fields of each record of the dumps
FIELDS = {
    "clocks": {"sink": 6},
    "ports": {"design": 3, "port": 5, "port_register": 4},
    "buses": {"bit": 4, "station": 4, "hop": 10, "end_port": 3},
    "plan": {"plan_hop": 5, "plan_path": 11, "plan_wire": 4},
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
    """Design slacks, {port: (direction, setup, hold)}, {port: [register clock pins]} and
    {port: [(register clock pin, distance in um from the pin)]}."""
    design, ports = None, {}
    registers, reach = collections.defaultdict(list), collections.defaultdict(list)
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
            distance = number(tokens[3], where)
            if distance is None:
                raise Failure(f"{where}: the register of {tokens[1]} has no distance")
            registers[tokens[1]].append(tokens[2])
            reach[tokens[1]].append((tokens[2], distance))
    if design is None or not ports:
        raise Failure(f"ports_{corner}.txt: no design slack or no port")
    return design, ports, registers, reach


def instance_name(pin):
    """The instance of a pin without the register suffix of synthesis, as the RTL names it."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\$_[A-Z0-9_]*$", "", instance)


def port_reach(reach, prefixes):
    """The registers next to the ports of one interface, the farthest first."""
    found = [(distance, port, register) for port, pairs in reach.items() if port.startswith(prefixes)
             for register, distance in pairs]
    return sorted(found, reverse=True)


def check_reach(reach, bounds):
    """Findings of the distance from each interface's pins to its port registers."""
    findings = []
    for interface, (_, prefixes) in INTERFACES.items():
        found = port_reach(reach, prefixes)
        if not found:
            findings.append(f"{interface}: no port register found")
            continue
        over = [item for item in found if item[0] > bounds[interface]]
        if over:
            distance, port, register = over[0]
            findings.append(f"{interface}: {len(over)} port registers lie farther than {bounds[interface]:g} um "
                            f"from their pins, the farthest {instance_name(register)} at {distance:.1f} um "
                            f"from {port}")
    return findings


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


# BUS PLAN
@dataclass
class PlanHop:
    bus: str
    key: str
    start: str
    finish: str
    paths: list = field(default_factory=list)
    layers: dict = None


PlanPath = collections.namedtuple("PlanPath", "start end setup hold distance logic repeaters layers")


def layer_list(text, where):
    layers = {}
    for item in ([] if text == "-" else text.split(",")):
        name, _, length = item.partition("=")
        layers[name] = number(length, where)
        layer_number(name, where)
    return layers


def repeater_list(text, where):
    repeaters = [] if text == "-" else [item.split(":") for item in text.split(",")]
    if any(len(item) != 3 for item in repeaters):
        raise Failure(f"{where}: cannot parse the repeaters '{text}'")
    return repeaters


def read_plan(folder, corner):
    """{(bus, key): PlanHop} of one corner, with the worst path to each end of each hop."""
    hops = {}
    for where, tokens in read_dump(folder, "plan", corner):
        name = (tokens[1], tokens[2])
        if tokens[0] == "plan_hop":
            if name in hops:
                raise Failure(f"{where}: hop {tokens[2]} of {tokens[1]} is named twice")
            hops[name] = PlanHop(tokens[1], tokens[2], tokens[3], tokens[4])
            continue
        if name not in hops:
            raise Failure(f"{where}: '{tokens[0]}' of hop {tokens[2]} of {tokens[1]}, which has no hop line")
        hop = hops[name]
        if tokens[0] == "plan_wire":
            hop.layers = layer_list(tokens[3], where)
            continue
        distance = number(tokens[7], where)
        if distance is None:
            raise Failure(f"{where}: no distance")
        hop.paths.append(PlanPath(tokens[3], tokens[4], number(tokens[5], where), number(tokens[6], where),
                                  distance, integer(tokens[8], where), repeater_list(tokens[9], where),
                                  layer_list(tokens[10], where)))
    return hops


def check_plan(hops):
    """Findings of the bus plan at one corner; an empty list passes."""
    findings = []
    expected = {(bus, key) for bus, keys in PLAN.items() for key, _ in keys}
    for bus, key in sorted(set(hops) - expected):
        findings.append(f"{bus}: hop {key} is not in the bus plan")
    for bus, keys in PLAN.items():
        if not any(name[0] == bus for name in hops):
            findings.append(f"{bus}: missing from the bus plan dump")
            continue
        for key, _ in keys:
            hop = hops.get((bus, key))
            if hop is None:
                findings.append(f"{bus}: hop {key} missing from the bus plan dump")
                continue
            if not hop.paths:
                findings.append(f"{bus}: hop {key} has no timed path")
                continue
            if hop.layers is None:
                findings.append(f"{bus}: hop {key} has no wire line")
            untimed = [path.end for path in hop.paths if path.setup is None or path.hold is None]
            if untimed:
                findings.append(f"{bus}: hop {key} has {len(untimed)} ends without a timed setup or hold path, "
                                f"first {untimed[0]}")
            for path in hop.paths:
                high = [name for name in path.layers if layer_number(name, bus) > TOP_LAYER]
                if high:
                    findings.append(f"{bus}: hop {key} has wire on {high[0]}, above M{TOP_LAYER}, to {path.end}")
                    break
    return findings


def plan_structure(hops):
    """The ends of every hop, which both corners must share."""
    return {name: sorted(path.end for path in hop.paths) for name, hop in hops.items()}


def end_group(pin):
    """A register group as the RTL names it: indices folded, the data pin left off, a macro pin kept."""
    group = re.sub(r"\[\d+\]", "[*]", instance_name(pin))
    if "/" in pin:
        pin_name = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
        if pin_name not in ("D", "QN", "CLK"):
            group += "/" + pin_name
    return re.sub(r"\[\*\]$", "", group)


def bare(pin):
    """A pin or port as the RTL names it: a register without its synthesis suffix and pin, a macro
    with its pin."""
    if "/" not in pin:
        return pin
    pin_name = pin.rsplit("/", 1)[1]
    return instance_name(pin) if pin_name in ("D", "QN", "CLK") else f"{instance_name(pin)}/{pin_name}"


def plan_figures(hop):
    repeaters = {}
    most = 0
    for path in hop.paths:
        mine = {name: ("hold" if master.startswith("HB") else kind) for name, master, kind in path.repeaters}
        repeaters.update(mine)
        most = max(most, len(mine))
    timed = [path for path in hop.paths if path.setup is not None]
    held = [path for path in hop.paths if path.hold is not None]
    worst_setup = min(timed, key=lambda path: path.setup, default=None)
    worst_hold = min(held, key=lambda path: path.hold, default=None)
    return {
        "ends": len(hop.paths),
        "registers": len({instance_name(path.end) for path in hop.paths}),
        "groups": collections.Counter(end_group(path.end) for path in hop.paths),
        "distance": max(path.distance for path in hop.paths),
        "wire": max(sum(path.layers.values()) for path in hop.paths),
        "logic": max(path.logic for path in hop.paths),
        "repeaters": len(repeaters), "kinds": collections.Counter(repeaters.values()), "most": most,
        "layers": hop.layers or {},
        "setup": worst_setup, "hold": worst_hold,
    }


def group_worst(hop, group, side):
    values = [getattr(path, side) for path in hop.paths if end_group(path.end) == group]
    return min((value for value in values if value is not None), default=None)


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def print_plan(plans):
    """Each hop of every bus: ends, distance, wire, repeaters, setup at SS and hold at FF."""
    for bus, keys in PLAN.items():
        print(bus)
        for key, title in keys:
            hop, hop_ff = (plans[corner].get((bus, key)) for corner in CORNERS)
            if hop is None or hop_ff is None or not hop.paths or not hop_ff.paths:
                print(f"  {key} ({title}): not timed at both corners")
                continue
            ss, ff = plan_figures(hop), plan_figures(hop_ff)
            setup, hold = ss["setup"], ff["hold"]
            if setup is None or hold is None or ff["setup"] is None or ss["hold"] is None:
                print(f"  {key} ({title}): no setup or hold path at a corner")
                continue
            names = sorted(ss["layers"], key=lambda name: layer_number(name, bus))
            layers = ", ".join(f"{name} {ss['layers'][name]:.0f}" for name in names if ss["layers"][name] > 0)
            kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(ss["kinds"].items()))
            print(f"  {key} ({title}): {hop.start} to {hop.finish}")
            print(f"    ends: {ss['ends']} on {ss['registers']} cells or ports; "
                  f"worst setup at ss and hold at ff by group")
            for name, count in sorted(ss["groups"].items()):
                print(f"      {name} {count}: {signed(group_worst(hop, name, 'setup'))} / "
                      f"{signed(group_worst(hop_ff, name, 'hold'))}")
            print(f"    distance up to {ss['distance']:.1f} um, wire up to {ss['wire']:.1f} um a path, "
                  f"up to {ss['logic']} logic cells a path")
            print(f"    wire (um): {layers or 'none'}")
            print(f"    repeaters: {ss['repeaters']} ({kinds or 'none'}), at most {ss['most']} a path")
            print(f"    setup at ss {signed(setup.setup)} ps, {bare(setup.start)} to {bare(setup.end)}; "
                  f"at ff {signed(ff['setup'].setup)} ps")
            print(f"    hold at ff {signed(hold.hold)} ps, to {bare(hold.end)}; at ss {signed(ss['hold'].hold)} ps")


# FEEDTHROUGH BY BIT
def bit_hops(bit):
    """Per hop of a feedthrough bit: its name, layers with wire, and its repeaters by kind."""
    rows = []
    for hop in sorted(bit.hops, key=lambda hop: hop.level):
        counts = collections.Counter()
        for cell, master, kind in hop.repeaters:
            counts["hold" if master.startswith("HB") else kind] += 1
            # A port buffer that hold repair gave an HB master
            if master.startswith("HB") and cell.startswith("port_buffer"):
                counts["hold_port"] += 1
        layers = {name: length for name, length in hop.layers.items() if length > 0}
        rows.append((hop_name(bit, hop).replace(" to ", "-"), layers, counts, hop.repeaters))
    return rows


def write_feedthrough_bits(path, bits):
    lines = ["bit hop buffers inverters hold_cells layers_um cells"]
    for bit in sorted(bits, key=lambda bit: index_of(bit.port)):
        for name, layers, counts, repeaters in bit_hops(bit):
            wire = ",".join(f"{layer}:{length:.1f}" for layer, length in
                            sorted(layers.items(), key=lambda item: layer_number(item[0], bit.port))) or "-"
            cells = ",".join(f"{cell}:{master}" for cell, master, _ in repeaters) or "-"
            lines.append(f"{bit.port} {name} {counts['buf']} {counts['inv']} {counts['hold']} {wire} {cells}")
    try:
        Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise Failure(f"cannot write {path}: {error}")


def print_feedthrough_bits(bits):
    """Per hop: repeaters and hold cells a bit, and how many bits have wire on each layer."""
    by_hop = collections.defaultdict(list)
    for bit in bits:
        for row in bit_hops(bit):
            by_hop[row[0]].append(row)
    print("hop      bits  buffers  inverters  hold cells (port buffers)  bits with 0/1/2/3/4+ hold cells  "
          "most cells a bit  bits with wire on a layer")
    for name in ("in-S1", "S1-S2", "S2-out"):
        rows = by_hop.get(name, [])
        if not rows:
            continue
        totals = collections.Counter()
        spread = collections.Counter()
        layers = collections.Counter()
        for _, wire, counts, repeaters in rows:
            totals.update(counts)
            spread[min(counts["hold"], 4)] += 1
            layers.update(wire.keys())
        most = max(len(row[3]) for row in rows)
        holds = "/".join(str(spread[count]) for count in range(5))
        used = ", ".join(f"{layer} {count}" for layer, count in
                         sorted(layers.items(), key=lambda item: layer_number(item[0], name)))
        hold = f"{totals['hold']} ({totals['hold_port']})"
        print(f"{name:<8} {len(rows):>4} {totals['buf']:>8} {totals['inv']:>10} {hold:>26}  "
              f"{holds:<32} {most:>16}  {used}")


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


def port_bounds(items):
    """{interface: um} from INTERFACE=UM items; every interface needs one."""
    bounds = {}
    for item in items or []:
        name, _, value = item.partition("=")
        if name not in INTERFACES:
            raise Failure(f"--port-bound {item}: no interface {name}, only {', '.join(INTERFACES)}")
        try:
            bounds[name] = float(value)
        except ValueError:
            raise Failure(f"--port-bound {item}: '{value}' is not a number")
    missing = [name for name in INTERFACES if name not in bounds]
    if missing:
        raise Failure(f"no --port-bound for {', '.join(missing)}")
    return bounds


def print_reach(reach, bounds):
    print("interface    edge   ports  registers  farthest (um)  bound (um)  over  register, port")
    for interface, (edge, prefixes) in INTERFACES.items():
        found = port_reach(reach, prefixes)
        if not found:
            print(f"{interface:<12} {edge:<6} none")
            continue
        distance, port, register = found[0]
        ports = len({item[1] for item in found})
        over = sum(1 for item in found if item[0] > bounds[interface])
        print(f"{interface:<12} {edge:<6} {ports:>5} {len(found):>10} {distance:>14.1f} {bounds[interface]:>11g} "
              f"{over:>5}  {instance_name(register)}, {port}")
    found = port_reach(reach, BUSES["feedthrough"])
    if found:
        print(f"feedthrough (no bound): farthest {found[0][0]:.1f} um, {instance_name(found[0][2])}, {found[0][1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the folder of the dumps of flow/figures.tcl")
    parser.add_argument("--rtl", default=ROOT / "rtl" / "violet_host.sv", help="the top module")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for utilisation and SLVT share")
    parser.add_argument("--settings", default=None, help="the flow's settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    parser.add_argument("--port-bound", action="append", metavar="INTERFACE=UM",
                        help="largest distance from a pin to its port register, for each of " + ", ".join(INTERFACES))
    parser.add_argument("--feedthrough-bits", help="file for the layers and cells of every feedthrough bit")
    arguments = parser.parse_args()

    findings = []
    try:
        bounds = port_bounds(arguments.port_bound)
        rtl = rtl_ports(arguments.rtl)
        clocks, ports, buses, plans = {}, {}, {}, {}
        for corner in CORNERS:
            clocks[corner] = read_clocks(arguments.folder, corner)
            ports[corner] = read_ports(arguments.folder, corner)
            buses[corner] = read_buses(arguments.folder, corner)
            plans[corner] = read_plan(arguments.folder, corner)
        if structure(buses["ss"]) != structure(buses["ff"]):
            raise Failure("the stations of the SS and FF dumps differ; they come from different layouts")
        if plan_structure(plans["ss"]) != plan_structure(plans["ff"]):
            raise Failure("the hop ends of the SS and FF bus plans differ; they come from different layouts")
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
        print("Port registers at their pins: Manhattan distance from the pin's centre to the register's centre")
        reach = ports["ss"][3]
        print_reach(reach, bounds)
        findings += check_reach(reach, bounds)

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

        print()
        print("Feedthrough by bit and hop, from the setup path of each bit")
        feedthrough = [bit for bit in buses["ss"].values() if bit.bus == "feedthrough"]
        print_feedthrough_bits(feedthrough)
        if arguments.feedthrough_bits:
            write_feedthrough_bits(arguments.feedthrough_bits, feedthrough)
            print(f"every bit in {arguments.feedthrough_bits}")

        print()
        print("Bus plan: worst path to each end of a hop, on the flow's extracted wires (slack in ps)")
        for corner in CORNERS:
            findings += [f"{corner}: {text}" for text in check_plan(plans[corner])]
        print_plan(plans)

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
