#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from feedthrough_pin_order import bus_pins, edge_shape, header, read_pins, statements, unescape

# ASAP7 cell names: buffers and hold buffers keep the value, inverters invert it
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
FLOP_OUTPUTS = {"Q": False, "QN": True}
SHOWN = 20


# CELLS
def cell_pins(paths):
    """{master: {pin: direction}} of the signal pins in the cell LEFs."""
    masters = {}
    for path in paths:
        master = pin = None
        use = direction = ""
        text = Path(path).read_text(errors="replace")
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin, use, direction = words[1], "signal", ""
            elif words[0] == "DIRECTION" and pin:
                direction = words[1].lower()
            elif words[0] == "USE" and pin:
                use = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if use in ("signal", "clock"):
                    masters[master][pin] = direction
                pin = None
    if not masters:
        raise ValueError("the cell LEFs hold no macro")
    return masters


# DEF CONNECTIONS
def read_netlist(path):
    """Masters of the components, the pins of each net and the net of each pin."""
    masters, nets, net_of = {}, {}, {}
    with open(path, errors="replace") as file:
        lines = iter(file)
        header(lines)
        for words in statements(lines, "COMPONENTS"):
            masters[unescape(words[1])] = words[2]
        for words in statements(lines, "NETS"):
            net = unescape(words[1])
            pins = []
            at = 2
            # The connections come before the first '+', the routing after it.
            while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
                pins.append((unescape(words[at + 1]), words[at + 2]))
                at += 4
            nets[net] = pins
            for pin in pins:
                net_of[pin] = net
    if not nets:
        raise ValueError(f"DEF {path} has no NETS")
    return masters, nets, net_of


class Tracer:
    def __init__(self, masters, nets, net_of, cells):
        self.masters, self.nets, self.net_of, self.cells = masters, nets, net_of, cells

    def output(self, instance, names):
        for name in names:
            net = self.net_of.get((instance, name))
            if net:
                return net, name
        return None, None

    def forward(self, net, findings, source=None):
        """Flops reached on D and ports reached, through buffers and inverters only, with each
        one's count of inversions and repeaters. The source is the input port that drives the net."""
        flops, ports = {}, {}
        queue = [(net, 0, 0)]
        seen = set()
        while queue:
            net, inversions, repeaters = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN":
                    if pin != source:
                        ports[pin] = (inversions, repeaters)
                    continue
                master = self.masters.get(instance)
                directions = self.cells.get(master)
                if directions is None:
                    findings.append(f"{instance} is a {master}, which no cell LEF holds")
                    continue
                if directions.get(pin) != "input":
                    continue
                if BUFFER.match(master) or INVERTER.match(master):
                    outputs = [name for name, direction in directions.items() if direction == "output"]
                    after, _ = self.output(instance, outputs)
                    if after:
                        queue.append((after, inversions + bool(INVERTER.match(master)), repeaters + 1))
                elif pin == "D" and "CLK" in directions:
                    flops[instance] = (inversions, repeaters)
        return flops, ports


def station_bit(name, prefix):
    match = re.match(rf"{re.escape(prefix)}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def trace_stations(tracer, north, south, first, second, findings):
    """ft_in[i] to the first station's flop of bit i, to the second's, to ft_out[i]."""
    most = 0
    for bit in sorted(north):
        hop_findings = []
        net = tracer.net_of.get(("PIN", north[bit]))
        flops, ports = tracer.forward(net, hop_findings, north[bit]) if net else ({}, {})
        chain = [north[bit]]
        inversions = 0
        for prefix in (first, second):
            wanted = [flop for flop in flops if station_bit(flop, prefix) == bit]
            if len(flops) != 1 or not wanted or ports:
                reached = sorted(flops) + sorted(ports)
                hop_findings.append(f"{' to '.join(chain)} reaches {', '.join(reached) or 'no flop'}, "
                                    f"not only the {prefix} flop of bit {bit}")
                break
            flop = wanted[0]
            inversions += flops[flop][0]
            most = max(most, flops[flop][1])
            net, name = tracer.output(flop, FLOP_OUTPUTS)
            inversions += FLOP_OUTPUTS.get(name, False)
            chain.append(flop)
            flops, ports = tracer.forward(net, hop_findings) if net else ({}, {})
        else:
            if flops or list(ports) != [south[bit]]:
                reached = sorted(flops) + sorted(ports)
                hop_findings.append(f"{' to '.join(chain)} reaches {', '.join(reached) or 'no port'}, "
                                    f"not only {south[bit]}")
            else:
                inversions += ports[south[bit]][0]
                most = max(most, ports[south[bit]][1])
                if inversions % 2:
                    hop_findings.append(f"{south[bit]} is {north[bit]} inverted: {inversions} inversions on the way")
        findings += hop_findings
    return most


# PIN ORDER FILE
def read_order(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 9:
            raise ValueError(f"pin order {path} has a line without 9 fields: {line}")
        bit, north, north_x, north_layer, north_width, south, south_x, south_layer, south_width = words
        entries.append((int(bit), (north, float(north_x), north_layer, float(north_width)),
                        (south, float(south_x), south_layer, float(south_width))))
    if not entries:
        raise ValueError(f"pin order {path} lists no pin")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Checks the feedthrough pin order against the routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the standard cells")
    parser.add_argument("--north", default="ft_in")
    parser.add_argument("--south", default="ft_out")
    parser.add_argument("--first-station", default="u_ft.stage1")
    parser.add_argument("--second-station", default="u_ft.stage2")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    arguments = parser.parse_args()

    findings = []
    try:
        entries = read_order(arguments.pin_order)
        pattern = rf"({re.escape(arguments.north)}|{re.escape(arguments.south)})\[\d+\]"
        pins, die = read_pins(arguments.def_file, pattern)
        north, south = bus_pins(pins, arguments.north), bus_pins(pins, arguments.south)
        shapes = {}
        for bit, name in north.items():
            shapes[name] = edge_shape(name, pins[name], die[3])
        for bit, name in south.items():
            shapes[name] = edge_shape(name, pins[name], die[1])
        cells = cell_pins(arguments.cell_lef)
        tracer = Tracer(*read_netlist(arguments.def_file), cells)
    except (ValueError, OSError) as error:
        sys.exit(f"FAIL pin order: {error}")

    # The file against the DEF
    bits = [bit for bit, _, _ in entries]
    if bits != list(range(len(bits))):
        findings.append(f"the pin order lists bits {bits[:3]}... in place of 0 to {len(bits) - 1} once each")
    if sorted(north) != list(range(len(north))) or sorted(south) != sorted(north):
        findings.append(f"the DEF has {len(north)} {arguments.north} and {len(south)} {arguments.south} pins, "
                        "not one of each for every bit")
    if len(entries) != len(north):
        findings.append(f"the pin order lists {len(entries)} bits, the DEF has {len(north)}")
    for bit, *sides in entries:
        for (name, x, layer, width), wanted in zip(sides, (north, south)):
            if wanted.get(bit) != name:
                findings.append(f"bit {bit}: the pin order names {name}, the DEF {wanted.get(bit)}")
                continue
            shape = shapes[name]
            if (abs(shape.x - x) > arguments.tolerance or shape.layer != layer
                    or abs(shape.width - width) > arguments.tolerance):
                findings.append(f"{name} is at x {shape.x:.3f} um on {shape.layer}, {shape.width:.3f} um wide "
                                f"in the DEF, at {x:.3f} um on {layer}, {width:.3f} um wide in the pin order")

    # Same x on both edges, rising with the bit
    common = sorted(set(north) & set(south))
    xs = []
    for bit in common:
        top, bottom = shapes[north[bit]], shapes[south[bit]]
        if abs(top.x - bottom.x) > arguments.tolerance:
            findings.append(f"bit {bit}: {north[bit]} is at x {top.x:.3f} um, {south[bit]} at {bottom.x:.3f} um")
        xs.append(top.x)
    for bit, (left, right) in enumerate(zip(xs, xs[1:])):
        if right <= left:
            findings.append(f"x falls from bit {common[bit]} to bit {common[bit + 1]}: {left:.3f} to {right:.3f} um")

    # Stations
    most = trace_stations(tracer, {bit: north[bit] for bit in common}, south,
                          arguments.first_station, arguments.second_station, findings)

    layers = sorted({shape.layer for shape in shapes.values()})
    pitches = [right - left for left, right in zip(xs, xs[1:])]
    print(f"pin order: {len(entries)} bits, x {min(xs, default=0):.3f} to {max(xs, default=0):.3f} um, "
          f"layers {', '.join(layers)}")
    if pitches:
        print(f"pin order: pitch {min(pitches):.3f} to {max(pitches):.3f} um")
    print(f"pin order: stations {arguments.first_station} and {arguments.second_station}, "
          f"at most {most} repeaters on one hop")
    if findings:
        for finding in findings[:SHOWN]:
            print(f"FAIL pin order: {finding}")
        if len(findings) > SHOWN:
            print(f"FAIL pin order: {len(findings) - SHOWN} more findings")
        sys.exit(1)
    print("PASS pin order")


if __name__ == "__main__":
    main()
