#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

from check_utilisation import utilisation
from layout_files import ROOT, default_lefs, read_def, read_lef_sizes, read_settings

# The requirements' targets
ASPECT_RATIO = 1.5
STARTING_UTILISATION = 0.52
TOP_LAYER = 7
EDGES = {
    "north": r"rel_.*|ft_in\[\d+\]",
    "south": r"ft_out\[\d+\]|scan_.*",
    "west": r"clk|regclk|rst_n|hub_.*|db_.*|reg_.*",
    "east": r"disp_.*",
}
WATCH = "fakeram_256x128"
STATE = "fakeram_256x64"
FIFO = "fakeregfile_128x64"
RUNLIST = "fakeram7_256x32"
TOLERANCE = 0.01
PACKAGE = ROOT / "rtl" / "vh_pkg.sv"

# SCAN CHAINS
# Masters that the clock and scan traces pass through or stop at
REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_FLOP = re.compile(r"SDFH")
LATCH = re.compile(r"D[HL]L")
# The lockup latch is open while clk is low
LOCKUP_LATCH = re.compile(r"DLL")
SCAN_GATE = re.compile(r"AND2")
LONGEST_TRACE = 1000


class Findings:
    def __init__(self):
        self.failures = []

    def expect(self, condition, rule, text):
        if not condition:
            self.failures.append(f"{rule}: {text}")
        return condition


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def box_of(component, sizes):
    width, height, _ = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def macros_of(design, master):
    return sorted((c for c in design.components.values() if c.master == master), key=lambda c: (c.y, c.x))


def check_outline(found, floorplan, settings, sizes):
    x1, y1, x2, y2 = floorplan.die
    ratio = (x2 - x1) / (y2 - y1)
    found.expect(float(settings["aspect_ratio"]) == ASPECT_RATIO, "outline", f"settings give aspect {settings['aspect_ratio']}")
    found.expect(abs(ratio - ASPECT_RATIO) < 0.005 * ASPECT_RATIO, "outline", f"die is {ratio:.4f} times as wide as tall")
    # Flops count at the size of their scan twins, which replace them after the floorplan.
    twins = settings["scan_twins"]
    scan_sizes = dict(sizes)
    for plain, scan in zip(twins[0::2], twins[1::2]):
        if plain in sizes:
            scan_sizes[plain] = sizes[scan]
    start = utilisation(floorplan, scan_sizes)
    found.expect(float(settings["utilisation"]) == STARTING_UTILISATION, "utilisation", f"settings give {settings['utilisation']}")
    if "frozen_die" not in settings:
        found.expect(abs(start - STARTING_UTILISATION) < 0.005, "utilisation", f"starting utilisation is {100 * start:.1f}%")
        print(f"outline: {x2 - x1:.2f} x {y2 - y1:.2f} um, ratio {ratio:.3f}, starting utilisation {100 * start:.1f}%")
        return
    # The die is the outline frozen at the RTL freeze, sized then from the freeze's cell area
    width, height = (float(value) for value in settings["frozen_die"])
    found.expect(abs(x2 - x1 - width) < TOLERANCE and abs(y2 - y1 - height) < TOLERANCE, "outline",
                 f"die is {x2 - x1:.3f} x {y2 - y1:.3f} um, not the frozen {width:.3f} x {height:.3f} um")
    cx1, cy1, cx2, cy2 = floorplan.core
    macro_area = 0.0
    for component in floorplan.components.values():
        if component.master in settings["macro_masters"]:
            macro_width, macro_height, _ = sizes[component.master]
            macro_area += macro_width * macro_height
    frozen = (float(settings["frozen_cell_area"]) + macro_area) / ((cx2 - cx1) * (cy2 - cy1))
    found.expect(abs(frozen - STARTING_UTILISATION) < 0.005, "utilisation", f"the freeze's starting utilisation is {100 * frozen:.1f}%")
    print(f"outline: {x2 - x1:.2f} x {y2 - y1:.2f} um, ratio {ratio:.3f}, starting utilisation {100 * frozen:.1f}% "
          f"with the freeze's cells, {100 * start:.1f}% with the present cells")


def check_layers(found, design, settings):
    low, high = (layer_number(name) for name in settings["signal_layers"].split("-"))
    found.expect(high == TOP_LAYER, "layers", f"signal routing ends at M{high}")
    found.expect(low is not None and low >= 1, "layers", f"signal routing starts at M{low}")
    for name in settings["pin_layers_horizontal"] + settings["pin_layers_vertical"]:
        found.expect(1 <= (layer_number(name) or 99) <= TOP_LAYER, "layers", f"pin layer {name}")
    for name in design.special_layers:
        number = layer_number(name)
        found.expect(number is not None and number <= TOP_LAYER, "layers", f"supply wire on {name}")
    for pin in design.pins.values():
        for name in pin.layers:
            found.expect(1 <= (layer_number(name) or 99) <= TOP_LAYER, "layers", f"pin {pin.name} on {name}")
        if pin.use in ("POWER", "GROUND"):
            found.expect(pin.layers == {settings["supply_pin_layer"]}, "layers", f"supply pin {pin.name} on {sorted(pin.layers)}")
    found.expect(settings["supply_pin_layer"] == f"M{TOP_LAYER}", "layers", f"supply pins on {settings['supply_pin_layer']}")


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": pin.x - x1, "east": x2 - pin.x, "south": pin.y - y1, "north": y2 - pin.y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


def check_pins(found, design, settings, sizes, pin_order):
    x1, y1, x2, y2 = design.core
    watch = [box_of(c, sizes) for c in macros_of(design, WATCH)]
    state = [box_of(c, sizes) for c in macros_of(design, STATE)]
    span_start = x2 - (x2 - x1) * float(settings["feedthrough_share"])
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signal_pins:
        found.expect(pin.placed, "pins", f"{pin.name} is not placed")
        wanted = [edge for edge, pattern in EDGES.items() if re.fullmatch(pattern, pin.name)]
        if not found.expect(len(wanted) == 1, "pins", f"{pin.name} has no edge in the plan"):
            continue
        edge = edge_of(pin, design.die)
        if not found.expect(edge == wanted[0], "pins", f"{pin.name} is on the {edge} edge, not the {wanted[0]}"):
            continue
        if edge == "west" and watch and state:
            low = max(box[3] for box in state)
            high = min(box[1] for box in watch)
            found.expect(low <= pin.y <= high, "pins", f"{pin.name} at y {pin.y:.2f} is not between the macro rows")
        if pin.name.startswith("rel_") and watch:
            found.expect(max(box[2] for box in watch) < pin.x < span_start, "pins", f"{pin.name} is not just east of the watch row")
        if pin.name.startswith("ft_"):
            found.expect(span_start - TOLERANCE <= pin.x <= design.die[2], "pins", f"{pin.name} is not over the east third")

    bits = sorted(int(m.group(1)) for name in design.pins if (m := re.fullmatch(r"ft_in\[(\d+)\]", name)))
    found.expect(len(bits) == 576, "feedthrough", f"{len(bits)} ft_in bits")
    previous = None
    for bit in bits:
        north = design.pins[f"ft_in[{bit}]"]
        south = design.pins.get(f"ft_out[{bit}]")
        if not found.expect(south is not None, "feedthrough", f"ft_out[{bit}] is missing"):
            continue
        found.expect(abs(north.x - south.x) < TOLERANCE, "feedthrough", f"ft_in[{bit}] is not above ft_out[{bit}]")
        found.expect(north.layers == south.layers, "feedthrough", f"bit {bit} changes layer")
        if previous is not None:
            found.expect(north.x > previous, "feedthrough", f"bit {bit} is out of order")
        previous = north.x

    listed = 0
    if pin_order:
        for line in Path(pin_order).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            bit, x, north, south, layer = line.split()
            listed += 1
            pin = design.pins.get(north)
            found.expect(pin is not None and abs(pin.x - float(x)) < TOLERANCE, "feedthrough", f"pin order file disagrees at {north}")
        found.expect(listed == 576, "feedthrough", f"pin order file lists {listed} bits")


def check_pair_row(found, design, sizes, settings, master, edge):
    rule = f"macros {master}"
    x1, y1, x2, y2 = design.core
    macros = sorted(macros_of(design, master), key=lambda c: c.x)
    if not found.expect(macros and len(macros) % 2 == 0, rule, f"{len(macros)} macros, not pairs"):
        return
    channel = 2 * float(settings["least_channel"])
    for component in macros:
        box = box_of(component, sizes)
        found.expect(component.status == "FIXED", rule, f"{component.name} is not fixed")
        if edge == "north":
            found.expect(abs(box[3] - y2) < TOLERANCE, rule, f"{component.name} is not on the north edge")
        else:
            found.expect(abs(box[1] - y1) < TOLERANCE, rule, f"{component.name} is not on the south edge")
        found.expect(box[2] <= (x1 + x2) / 2 + TOLERANCE, rule, f"{component.name} is not in the west half")
    for first, second in zip(macros[0::2], macros[1::2]):
        found.expect(first.orient == "FN" and second.orient == "N", rule,
                     f"{first.name} and {second.name} are {first.orient} and {second.orient}, not a mirrored pair")
        gap = second.x - box_of(first, sizes)[2]
        found.expect(gap >= channel - TOLERANCE, rule, f"channel between {first.name} and {second.name} is {gap:.2f} um")


def west_channel_free(found, design, sizes, settings, component, rule):
    pin_channel_free(found, design, sizes, settings, component, rule, "west")


def pin_channel_free(found, design, sizes, settings, component, rule, side):
    box = box_of(component, sizes)
    if side == "west":
        channel = (box[0] - float(settings["least_channel"]), box[1], box[0], box[3])
    else:
        channel = (box[2], box[1], box[2] + float(settings["least_channel"]), box[3])
    for other in design.components.values():
        if other is component or sizes.get(other.master, (0, 0, ""))[2] != "BLOCK":
            continue
        found.expect(not overlaps(channel, box_of(other, sizes)), rule, f"{other.name} stands in the pin channel of {component.name}")


def check_macros(found, design, sizes, settings, runlist_pins="west"):
    x1, y1, x2, y2 = design.core
    check_pair_row(found, design, sizes, settings, WATCH, "north")
    check_pair_row(found, design, sizes, settings, STATE, "south")

    fifos = macros_of(design, FIFO)
    rule = f"macros {FIFO}"
    rows = sorted({round(c.y, 3) for c in fifos})
    if found.expect(len(fifos) >= 2 and len(rows) == 2, rule, f"{len(fifos)} FIFOs in {len(rows)} rows"):
        for row in rows:
            count = sum(1 for c in fifos if round(c.y, 3) == row)
            found.expect(count == len(fifos) // 2, rule, f"row at y {row} holds {count}, not {len(fifos) // 2}")
    for component in fifos:
        box = box_of(component, sizes)
        found.expect(component.orient == "N", rule, f"{component.name} is {component.orient}; its pins must face west")
        found.expect((box[0] + box[2]) / 2 > (x1 + x2) / 2, rule, f"{component.name} is not in the east half")
        west_channel_free(found, design, sizes, settings, component, rule)

    rule = f"macros {RUNLIST}"
    orient = {"west": "N", "east": "FN"}[runlist_pins]
    for component in macros_of(design, RUNLIST):
        box = box_of(component, sizes)
        found.expect(component.orient == orient, rule,
                     f"{component.name} is {component.orient}; its pins must face {runlist_pins}")
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        found.expect(x1 + 0.25 * (x2 - x1) <= centre_x <= x1 + 0.6 * (x2 - x1), rule, f"{component.name} is not centre-west")
        found.expect(abs(centre_y - (y1 + y2) / 2) <= (y2 - y1) / 6, rule, f"{component.name} is not midway between the macro rows")
        pin_channel_free(found, design, sizes, settings, component, rule, runlist_pins)


def design_slots(path):
    """SLOTS from a design file's define VH_SLOTS, which the RTL package reads; None without it."""
    defines = json.loads(Path(path).read_text()).get("defines") or {}
    if isinstance(defines, list):
        defines = dict(item.partition("=")[::2] for item in defines)
    if "VH_SLOTS" not in defines:
        return None
    return int(defines["VH_SLOTS"])


def read_slots(package):
    text = Path(package).read_text()
    match = re.search(r"\b(?:parameter|localparam)\s+(?:int\s+)?SLOTS\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"FAIL floorplan: no SLOTS in {package}")
    return int(match.group(1))


def check_macro_count(found, design, sizes, slots):
    # By master name; other masters of class BLOCK count as unplanned macros
    wanted = {WATCH: 4, STATE: 4, FIFO: slots, RUNLIST: 1}
    counts = collections.Counter(c.master for c in design.components.values()
                                 if c.master in wanted or sizes[c.master][2] == "BLOCK")
    for master in sorted(set(wanted) | set(counts)):
        found.expect(counts[master] == wanted.get(master, 0), "macros",
                     f"{counts[master]} {master}, not {wanted.get(master, 0)} at SLOTS = {slots}")
    listed = ", ".join(f"{counts[master]} {master}" for master in wanted)
    print(f"macros: {sum(counts.values())} ({listed}), {sum(wanted.values())} planned at SLOTS = {slots}")


def check_keepouts(found, design, sizes, settings, placed):
    keepout = float(settings["macro_keepout"])
    density = 100 * float(settings["channel_density"])
    x1, y1, x2, y2 = design.core
    macros = [c for c in design.components.values() if sizes[c.master][2] == "BLOCK"]
    rings = {}
    for component in macros:
        box = box_of(component, sizes)
        inside = box[0] >= x1 - TOLERANCE and box[1] >= y1 - TOLERANCE and box[2] <= x2 + TOLERANCE and box[3] <= y2 + TOLERANCE
        found.expect(inside, "macros", f"{component.name} is not inside the core")
        ring = (max(x1, box[0] - keepout), max(y1, box[1] - keepout), min(x2, box[2] + keepout), min(y2, box[3] + keepout))
        rings[component.name] = ring
        hard = [b for b in design.blockages if b.component == component.name and b.partial == 0]
        covered = any(all(abs(a - b) < TOLERANCE for a, b in zip(h.box, ring)) for h in hard)
        found.expect(covered, "keep-outs", f"{component.name} has no hard keep-out of {keepout} um")
        side = box[2] + keepout if component.orient == "FN" else box[0] - keepout
        channels = [b for b in design.blockages if b.partial > 0 and
                    (abs(b.box[0] - side) < TOLERANCE or abs(b.box[2] - side) < TOLERANCE) and
                    b.box[1] <= box[1] + TOLERANCE and b.box[3] >= box[3] - TOLERANCE]
        if found.expect(channels, "keep-outs", f"{component.name} has no pin channel"):
            found.expect(abs(channels[0].partial - density) < 0.5, "keep-outs",
                         f"pin channel of {component.name} is held at {channels[0].partial}%")
    for first in macros:
        for second in macros:
            if first.name < second.name:
                found.expect(not overlaps(box_of(first, sizes), rings[second.name]), "keep-outs",
                             f"{first.name} lies in the keep-out of {second.name}")
    cells = [c for c in placed.components.values() if sizes[c.master][2] != "BLOCK"]
    intruders = 0
    for cell in cells:
        if cell.status == "UNPLACED":
            continue
        box = box_of(cell, sizes)
        if any(overlaps(box, ring) for ring in rings.values()):
            intruders += 1
    found.expect(intruders == 0, "keep-outs", f"{intruders} cells lie in macro keep-outs")
    found.expect(all(c.status != "UNPLACED" for c in cells), "placement", "some cells are unplaced")


def check_stations(found, design, settings):
    x1, y1, x2, y2 = design.core
    span_start = x2 - (x2 - x1) * float(settings["feedthrough_share"])
    for name, pattern, edge in (("station_1", "u_ft.stage1*", "north"), ("station_2", "u_ft.stage2*", "south")):
        region = design.regions.get(name)
        if not found.expect(region is not None, "feedthrough", f"no region {name}"):
            continue
        boxes, kind = region
        found.expect(kind == "FENCE", "feedthrough", f"{name} is a {kind} region, not a fence")
        for box in boxes:
            found.expect(box[0] >= span_start - 0.1 and abs(box[2] - x2) < TOLERANCE, "feedthrough", f"{name} is not over the east third")
            if edge == "north":
                found.expect(abs(box[3] - y2) < TOLERANCE, "feedthrough", f"{name} is not under the north pins")
            else:
                found.expect(abs(box[1] - y1) < TOLERANCE, "feedthrough", f"{name} is not above the south pins")
        members = design.groups.get(name, ([], ""))[0]
        flops = [m for m in members if m.replace("\\", "").startswith(pattern.rstrip("*"))]
        found.expect(len(flops) == 576, "feedthrough", f"{name} holds {len(flops)} station flops, not 576")


def check_scan(found, design):
    plain = [c.name for c in design.components.values() if c.master.startswith("DFFHQN")]
    scan = sum(1 for c in design.components.values() if c.master.startswith("SDFH"))
    found.expect(not plain, "scan", f"{len(plain)} flops without scan, such as {plain[:1]}")
    found.expect(scan > 0, "scan", "no scan flops")
    print(f"scan: {scan} scan flops; chains are judged after stitching")


def read_lef_pins(paths):
    """{master: {pin: direction}} of the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
    return pins


class Netlist:
    """Connections of a DEF's NETS section: the net of each pin, the driver of each net."""

    def __init__(self, path, design, lef_pins):
        self.design = design
        self.net_of = {}
        self.driver = {}
        text = Path(path).read_text()
        match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL chains: {path} has no NETS section")
        for statement in match.group(1).split(" ;"):
            tokens = statement.split()
            if not tokens:
                continue
            net = tokens[1]
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
                cell, pin = tokens[index + 1], tokens[index + 2]
                index += 4
                self.net_of[(cell, pin)] = net
                if cell == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = design.components.get(cell)
                if component is None:
                    sys.exit(f"FAIL chains: net {net} names {cell}, which is no component")
                direction = lef_pins.get(component.master, {}).get(pin)
                if direction is None:
                    sys.exit(f"FAIL chains: no LEF direction for pin {pin} of {component.master}")
                if direction == "OUTPUT":
                    self.driver[net] = (cell, pin)

    def master(self, cell):
        return self.design.components[cell].master

    def source(self, cell, pin, through_gates=False):
        """What drives a pin past repeaters, and past clock gates if asked: (cell, pin), ("PIN", port) or None."""
        for _ in range(LONGEST_TRACE):
            driver = self.driver.get(self.net_of.get((cell, pin)))
            if driver is None or driver[0] == "PIN":
                return driver
            cell = driver[0]
            if REPEATER.match(self.master(cell)):
                pin = "A"
            elif through_gates and CLOCK_GATE.match(self.master(cell)):
                pin = "CLK"
            else:
                return driver
        sys.exit(f"FAIL chains: no end to the trace from {cell} {pin}")

    def clock_of(self, cell):
        """The port that clocks a flop or latch, or what stopped the trace."""
        driver = self.source(cell, "CLK", through_gates=True)
        if driver is None:
            return "nothing"
        if driver[0] == "PIN":
            return driver[1]
        return f"{driver[0]} ({self.master(driver[0])})"

    def scan_source(self, cell):
        """The element before a scan flop's SI, and the latches between: (kind, name, latches)."""
        latches = []
        pin = "SI"
        for _ in range(LONGEST_TRACE):
            driver = self.source(cell, pin)
            if driver is None:
                return "nothing", "", latches
            if driver[0] == "PIN":
                return "port", driver[1], latches
            cell, output = driver
            master = self.master(cell)
            if SCAN_FLOP.match(master) and output == "QN":
                return "flop", cell, latches
            if LATCH.match(master):
                latches.append(cell)
                pin = "D"
            elif SCAN_GATE.match(master) and ("PIN", "scan_en") in (self.source(cell, "A"), self.source(cell, "B")):
                # A scan port gate: one input is scan_en, the other carries the chain
                pin = "B" if self.source(cell, "A") == ("PIN", "scan_en") else "A"
            else:
                return "other", f"{cell} ({master})", latches
        sys.exit(f"FAIL chains: no end to the scan trace at {cell}")


def check_chains(found, path, lef_pins):
    """Scan links: none from regclk to clk, and clk to regclk only through a lockup latch on clk."""
    design = read_def(path)
    netlist = Netlist(path, design, lef_pins)
    flops = sorted(c.name for c in design.components.values() if SCAN_FLOP.match(c.master))
    if not found.expect(flops, "chains", f"no scan flops in {path}"):
        return
    clocks = {name: netlist.clock_of(name) for name in flops}
    for name, clock in clocks.items():
        found.expect(clock in ("clk", "regclk"), "chains", f"clock of {name} traces to {clock}, not clk or regclk")

    following = {}
    heads = []
    crossings = []
    latches_used = set()
    for name in flops:
        kind, before, latches = netlist.scan_source(name)
        latches_used.update(latches)
        if kind == "port":
            if found.expect(re.fullmatch(r"scan_in\[\d+\]", before), "chains", f"SI of {name} comes from port {before}"):
                heads.append(name)
            continue
        if kind == "nothing":
            found.expect(False, "chains", f"SI of {name} has no driver")
            continue
        if not found.expect(kind == "flop", "chains", f"SI of {name} comes from {before}, not a scan flop"):
            continue
        following[before] = name
        start, end = clocks[before], clocks[name]
        if start == "regclk" and end == "clk":
            found.expect(False, "chains", f"regclk flop {before} feeds the SI of clk flop {name}")
        elif start == "clk" and end == "regclk":
            crossings.append(f"{before} to {name} through {','.join(latches) or 'nothing'}")
            found.expect(latches, "chains", f"clk flop {before} feeds the SI of regclk flop {name} without a lockup latch")
        for latch in latches:
            latch_clock = netlist.clock_of(latch)
            found.expect(LOCKUP_LATCH.match(netlist.master(latch)) and latch_clock == "clk", "chains",
                         f"lockup latch {latch} is {netlist.master(latch)} on {latch_clock}, not open while clk is low")

    # Chain lengths from each head, for the summary
    lengths = []
    for name in heads:
        length = 1
        while name in following and length <= len(flops):
            name = following[name]
            length += 1
        lengths.append(length)
    counts = collections.Counter(clocks.values())
    print(f"chains: {len(heads)} from scan_in, {min(lengths, default=0)} to {max(lengths, default=0)} flops; "
          f"{len(flops)} scan flops ({counts['clk']} clk, {counts['regclk']} regclk), lockup latches {len(latches_used)}")
    for crossing in crossings:
        print(f"chains: clk to regclk at {crossing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="DEF written by the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--stitched", help="DEF with the scan chains stitched; its chains are checked")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings; a later file overrides an earlier one (default flow/settings.tcl)")
    parser.add_argument("--pin-order", default=None, help="the feedthrough pin order file")
    parser.add_argument("--package", default=PACKAGE, help="the RTL package that sets SLOTS")
    parser.add_argument("--design", help="a design file whose define VH_SLOTS sets SLOTS, in place of the package's default")
    parser.add_argument("--runlist-pins", choices=("west", "east"), default="west", help="the side that the runlist's pins face")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    arguments = parser.parse_args()
    if bool(arguments.floorplan) != bool(arguments.placed) or not (arguments.placed or arguments.stitched):
        parser.error("give --floorplan with --placed, --stitched, or all three")

    settings = {}
    for path in arguments.settings or [None]:
        settings.update(read_settings(path) if path else read_settings())
    lefs = arguments.lef or default_lefs(settings)
    found = Findings()
    if arguments.placed:
        sizes = read_lef_sizes(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        missing = sorted({c.master for c in placed.components.values() if c.master not in sizes})
        if missing:
            sys.exit(f"FAIL floorplan: no LEF size for {', '.join(missing[:5])}")
        check_outline(found, floorplan, settings, sizes)
        check_layers(found, placed, settings)
        check_pins(found, placed, settings, sizes, arguments.pin_order)
        slots = design_slots(arguments.design) if arguments.design else None
        check_macro_count(found, placed, sizes, slots if slots is not None else read_slots(arguments.package))
        check_macros(found, placed, sizes, settings, arguments.runlist_pins)
        check_keepouts(found, placed, sizes, settings, placed)
        check_stations(found, placed, settings)
        check_scan(found, placed)
    if arguments.stitched:
        check_chains(found, arguments.stitched, read_lef_pins(lefs))

    checked = " and ".join(name for name, given in (("floorplan", arguments.placed), ("chains", arguments.stitched)) if given)
    for failure in found.failures[:40]:
        print(f"FAIL {failure}")
    if found.failures:
        sys.exit(f"FAIL {checked}: {len(found.failures)} findings")
    print(f"PASS {checked}")


if __name__ == "__main__":
    main()
