#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

BIT = re.compile(r"^(.*)\[(\d+)\]$")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


@dataclass
class Port:
    direction: str
    bits: tuple = ()
    use: str = "signal"


@dataclass
class Group:
    kind: str
    name: str
    attributes: dict = field(default_factory=dict)
    children: list = field(default_factory=list)


def read_text(path, what):
    file = Path(path)
    if not file.is_file():
        raise ValueError(f"{what} {path} is missing")
    text = file.read_text(errors="replace")
    if not text.strip():
        raise ValueError(f"{what} {path} is empty")
    return text


def bus_bits(first, last):
    step = 1 if last >= first else -1
    return tuple(sorted(range(first, last + step, step)))


def add_bit(ports, name, direction, use="signal"):
    """One pin of a LEF or Liberty file, merged into its bus by the index in its name."""
    match = BIT.match(name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    port = ports.setdefault(base, Port(direction, (), use))
    if port.direction != direction:
        port.direction = "mixed"
    if bit is not None:
        port.bits = tuple(sorted(port.bits + (bit,)))


# NETLIST
def netlist_ports(path, top):
    """{port: Port} of the top module of a Verilog netlist."""
    text = read_text(path, "netlist")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"netlist {path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(body):
        bits = bus_bits(int(msb), int(lsb)) if msb else ()
        ports[name] = Port(direction, bits)
    if not ports:
        raise ValueError(f"netlist {path} declares no ports in {top}")
    return ports


# LEF
def lef_macro(path, top):
    """The size, pins, first shape of each pin and obstruction layers of one macro of a LEF file."""
    text = read_text(path, "LEF")
    size = None
    ports = {}
    shapes = {}
    obstructions = set()
    inside = False
    pin = None
    direction = use = layer = ""
    in_obstruction = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, direction, use = words[1], "", "signal"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1].lower()
        elif words[0] == "USE" and pin:
            use = words[1].lower()
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER" and in_obstruction:
            obstructions.add(words[1])
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and pin not in shapes:
            shapes[pin] = (layer, *map(float, words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            add_bit(ports, pin, direction, use)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if size is None:
        raise ValueError(f"LEF {path} has no macro {top} with a size")
    return size, ports, shapes, obstructions


# LIBERTY
TOKEN = re.compile(r"""/\*.*?\*/                          # comment
    | (\w+)\s*\(([^)]*)\)\s*([{;])                         # group head or complex attribute
    | (\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;                     # simple attribute
    | (\})                                                  # group end
    | \\\n | \s+""", re.S | re.X)


def parse_liberty(text):
    root = Group("root", "")
    stack = [root]
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise ValueError(f"cannot read Liberty at character {at}: {text[at:at + 40]!r}")
        at = match.end()
        head, arguments, opener, key, value, close = match.groups()
        if head and opener == "{":
            group = Group(head, arguments.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif head:
            stack[-1].attributes.setdefault(head, []).append(arguments)
        elif key:
            stack[-1].attributes[key] = value.strip('"')
        elif close:
            if len(stack) == 1:
                raise ValueError("Liberty has an unmatched '}'")
            stack.pop()
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    return root


@dataclass
class Model:
    ports: dict
    supplies: set
    clocks: dict
    late_outputs: dict
    periods: dict
    findings: list


def first_value(group):
    """The first entry of a table: the least input slew and load."""
    values = group.attributes.get("values", [])
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values[0]) if values else []
    return float(numbers[0]) if numbers else None


def liberty_model(path, top):
    """Ports, supplies, clocks with their arcs and least periods, and the clock-to-output of each output."""
    root = parse_liberty(read_text(path, "Liberty"))
    libraries = [group for group in root.children if group.kind == "library"]
    if not libraries:
        raise ValueError(f"Liberty {path} has no library")
    types = {group.name: group for group in libraries[0].children if group.kind == "type"}
    cells = [group for group in libraries[0].children if group.kind == "cell" and group.name == top]
    if not cells:
        raise ValueError(f"Liberty {path} has no cell {top}")
    model = Model({}, set(), {}, {}, {}, [])
    arcs = {}

    def take_pin(pin):
        add_bit(model.ports, pin.name, pin.attributes.get("direction", ""))
        if pin.attributes.get("clock") == "true":
            model.clocks[pin.name] = 0
        for timing in (group for group in pin.children if group.kind == "timing"):
            related = timing.attributes.get("related_pin", "")
            arcs[related] = arcs.get(related, 0) + 1
            if timing.attributes.get("timing_type") == "minimum_period":
                for table in (group for group in timing.children if group.kind == "rise_constraint"):
                    model.periods[pin.name] = first_value(table)
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            # The latest of the arcs: early and late times stand in arcs of their own.
            for table in (group for group in timing.children if group.kind == "cell_rise"):
                value = first_value(table)
                if value is not None:
                    model.late_outputs[pin.name] = max(model.late_outputs.get(pin.name, value), value)

    for group in cells[0].children:
        if group.kind == "pin":
            take_pin(group)
        elif group.kind == "pg_pin":
            model.supplies.add(group.name)
        elif group.kind == "bus":
            for pin in (child for child in group.children if child.kind == "pin"):
                take_pin(pin)
            bus_type = types.get(group.attributes.get("bus_type", ""))
            if bus_type is None:
                model.findings.append(f"bus {group.name} has no type")
                continue
            declared = bus_bits(int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            pins = model.ports.get(group.name, Port("")).bits
            if pins != declared:
                model.findings.append(f"bus {group.name} has {len(pins)} pins, its type {len(declared)} bits")
    for clock in model.clocks:
        model.clocks[clock] = arcs.get(clock, 0)
    return model


# PIN ORDER
def pin_order_findings(path, shapes, height, tolerance):
    """Each line 'bit north_pin x layer width south_pin x layer width' against the LEF's pin shapes."""
    findings = []
    lines = [line.split() for line in read_text(path, "pin order").splitlines()]
    entries = [words for words in lines if words and not words[0].startswith("#")]
    if not entries:
        raise ValueError(f"pin order {path} lists no pin")
    if any(len(words) != 9 for words in entries):
        raise ValueError(f"pin order {path} has a line without 9 fields")
    for words in entries:
        for (name, x, layer, width), edge in ((words[1:5], height), (words[5:9], 0.0)):
            if name not in shapes:
                findings.append(f"pin order: {name} is not a pin in the LEF")
                continue
            shape_layer, x1, y1, x2, y2 = shapes[name]
            if (abs((x1 + x2) / 2 - float(x)) > tolerance or shape_layer != layer
                    or abs(x2 - x1 - float(width)) > tolerance):
                findings.append(f"pin order: {name} is at x {(x1 + x2) / 2:.3f} um on {shape_layer}, "
                                f"{x2 - x1:.3f} um wide in the LEF, at {x} um on {layer}, {width} um wide in the order")
            if edge not in (y1, y2):
                findings.append(f"pin order: {name} does not touch the edge at y {edge:.3f} um")
    return findings, len(entries)


# DEF
def def_die(path):
    """Width and height of the DEF's die, from its header."""
    scale = None
    for line in read_text(path, "DEF").splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"] and scale:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            break
    raise ValueError(f"DEF {path} has no DIEAREA after its UNITS")


# COMPARISONS
def describe(port):
    if not port.bits:
        return f"{port.direction} bit"
    if port.bits == bus_bits(port.bits[0], port.bits[-1]):
        return f"{port.direction} [{port.bits[-1]}:{port.bits[0]}]"
    return f"{port.direction} bits {','.join(map(str, port.bits))}"


def bit_count(ports):
    return sum(len(port.bits) or 1 for port in ports.values())


def compare_ports(reference, other, what):
    findings = []
    for name in sorted(reference):
        if name not in other:
            findings.append(f"{name} is not a pin in the {what}")
        elif (reference[name].direction, reference[name].bits) != (other[name].direction, other[name].bits):
            findings.append(f"{name} is {describe(reference[name])} in the netlist, "
                            f"{describe(other[name])} in the {what}")
    for name in sorted(set(other) - set(reference)):
        findings.append(f"the {what} has pin {name}, which the netlist lacks")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views agree with each other.")
    parser.add_argument("--netlist", required=True, help="netlist without supplies")
    parser.add_argument("--power-netlist", required=True, help="netlist with supplies")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--slow", required=True, help="Liberty model at SS")
    parser.add_argument("--typical", required=True, help="Liberty model at TT")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--pin-order", required=True, help="feedthrough pin order for both neighbours")
    parser.add_argument("--top", default="violet_host")
    parser.add_argument("--clocks", nargs="+", default=["clk", "regclk"])
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um, for the size")
    arguments = parser.parse_args()

    try:
        ports = netlist_ports(arguments.netlist, arguments.top)
        power_ports = netlist_ports(arguments.power_netlist, arguments.top)
        size, lef_ports, shapes, obstructions = lef_macro(arguments.lef, arguments.top)
        order_findings, order_bits = pin_order_findings(arguments.pin_order, shapes, size[1], arguments.tolerance)
        models = {"SS": liberty_model(arguments.slow, arguments.top),
                  "TT": liberty_model(arguments.typical, arguments.top),
                  "FF": liberty_model(arguments.fast, arguments.top)}
        die = def_die(arguments.def_file)
    except (ValueError, OSError) as error:
        sys.exit(f"FAIL handoff: {error}")

    findings = order_findings
    # Supplies: the ports that only the netlist with supplies has.
    supplies = {name for name in power_ports if name not in ports}
    signal_power_ports = {name: port for name, port in power_ports.items() if name in ports}
    findings += compare_ports(ports, signal_power_ports, "netlist with supplies")
    if not supplies:
        findings.append("the netlist with supplies has no supply port")
    lef_signals = {name: port for name, port in lef_ports.items() if port.use in ("signal", "clock")}
    lef_supplies = {name for name, port in lef_ports.items() if port.use in ("power", "ground")}
    findings += compare_ports(ports, lef_signals, "LEF")
    # Clock pins: USE CLOCK on each clock port, and on no other pin.
    lef_clocks = sorted(name for name, port in lef_signals.items() if port.use == "clock")
    for clock in arguments.clocks:
        if clock in lef_signals and lef_signals[clock].use != "clock":
            findings.append(f"the LEF pin {clock} has USE {lef_signals[clock].use.upper()}, not USE CLOCK")
    for name in lef_clocks:
        if name not in arguments.clocks:
            findings.append(f"the LEF pin {name} has USE CLOCK, but is no clock port")
    if lef_supplies != supplies:
        findings.append(f"supplies: {sorted(supplies)} in the netlist, {sorted(lef_supplies)} in the LEF")
    missing_layers = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    if missing_layers:
        findings.append(f"the LEF obstructs no shape on {', '.join(missing_layers)}")

    for corner, model in models.items():
        findings += compare_ports(ports, model.ports, f"{corner} Liberty")
        findings += [f"{corner} Liberty: {finding}" for finding in model.findings]
        if model.supplies != supplies:
            findings.append(f"supplies: {sorted(supplies)} in the netlist, "
                            f"{sorted(model.supplies)} in the {corner} Liberty")
        for clock in arguments.clocks:
            if clock not in model.clocks:
                findings.append(f"the {corner} Liberty has no clock pin {clock}")
            elif model.clocks[clock] == 0:
                findings.append(f"the {corner} Liberty has no arc from clock {clock}")

    width, height = die
    if abs(size[0] - width) > arguments.tolerance or abs(size[1] - height) > arguments.tolerance:
        findings.append(f"the LEF is {size[0]:.3f} x {size[1]:.3f} um, the DEF's die {width:.3f} x {height:.3f} um")

    # Corners: TT must be faster than SS, and FF than TT. A model written with several corners
    # loaded took the SS clock-to-output at FF, or the SS least period of clk.
    for slower, faster in (("SS", "TT"), ("TT", "FF")):
        for clock in arguments.clocks:
            slow_period, fast_period = models[slower].periods.get(clock), models[faster].periods.get(clock)
            if slow_period is None or fast_period is None:
                findings.append(f"clock {clock} has no least period in the {slower} and {faster} Liberty files")
            elif fast_period >= slow_period:
                findings.append(f"clock {clock}: least period {fast_period:.1f} ps at {faster}, "
                                f"{slow_period:.1f} ps at {slower}")
        slow, fast = models[slower].late_outputs, models[faster].late_outputs
        common = sorted(set(slow) & set(fast))
        if not common:
            findings.append(f"no output has a clock-to-output arc in both the {slower} and {faster} Liberty files")
        else:
            not_faster = [name for name in common if fast[name] >= slow[name]]
            if not_faster:
                findings.append(f"{len(not_faster)} outputs are no faster at {faster} than at {slower}, "
                                f"first {not_faster[0]}")

    print(f"handoff: netlist {len(ports)} ports, {bit_count(ports)} bits, {len(supplies)} supplies")
    print(f"handoff: LEF {size[0]:.3f} x {size[1]:.3f} um, {bit_count(lef_signals)} signal pins, "
          f"{len(lef_supplies)} supplies, USE CLOCK on {', '.join(lef_clocks) or 'no pin'}, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    print(f"handoff: DEF die {width:.3f} x {height:.3f} um")
    print(f"handoff: pin order {order_bits} bits")
    for corner, model in models.items():
        arcs = ", ".join(f"{clock} {model.clocks.get(clock, 0)} arcs" for clock in arguments.clocks)
        periods = ", ".join(f"{clock} {model.periods[clock]:.1f} ps" if model.periods.get(clock) is not None
                            else f"{clock} none" for clock in arguments.clocks)
        print(f"handoff: {corner} Liberty {bit_count(model.ports)} pins, {len(model.supplies)} supplies, "
              f"clocks {arcs}, least periods {periods}")
    outputs = {corner: model.late_outputs for corner, model in models.items()}
    common = sorted(set(outputs["SS"]) & set(outputs["TT"]) & set(outputs["FF"]))
    for name in dict.fromkeys(common[:3] + common[-2:]):
        times = ", ".join(f"{corner} {outputs[corner][name]:.1f} ps" for corner in models)
        print(f"handoff: clock-to-output {name}: {times}")
    if findings:
        for finding in findings:
            print(f"FAIL handoff: {finding}")
        sys.exit(1)
    print("PASS handoff")


if __name__ == "__main__":
    main()
