import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")
# Cells that the feedthrough passes through between a port or station and the next station or port.
REPEATER = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}
SCAN_PINS = {"SE", "SI"}

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) \S+ ;")
NET_HEAD = re.compile(r"- (\S+)(.*)")
HEAD_WORDS = re.compile(r"\( (\S+) (\S+) \)|\+ USE (\S+)|\+ NONDEFAULTRULE (\S+)|;")
PATH = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)( \d+)?(?: \+ SHAPE (\S+))?( TAPER)?(.*)")
PATH_WORDS = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(VIRTUAL )?\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)|(\S+)")


class Unreadable(Exception):
    pass


class Net:
    def __init__(self, special):
        self.special = special
        self.pins = []
        self.use = None
        self.rule = ""
        self.shapes = defaultdict(set)  # layer: {shape}; wires are joined after reading

    def head(self, text, where):
        left = HEAD_WORDS.sub("", text)
        if left.strip():
            raise Unreadable(f"{where}: cannot read {left.strip()[:60]!r}")
        for inst, pin, use, rule in HEAD_WORDS.findall(text):
            if inst:
                self.pins.append((inst.replace("\\", ""), pin))
            self.use = use or self.use
            self.rule = rule or self.rule

    def path(self, text, vias, where):
        found = PATH.fullmatch(text)
        if not found:
            raise Unreadable(f"{where}: cannot read {text[:60]!r}")
        layer, width, shape, taper, rest = found.groups()
        style = f"{(width or '').strip()}{shape or ''}{'TAPER' if taper else self.rule}"
        point = None
        for x1, y1, x2, y2, virtual, x, y, word in PATH_WORDS.findall(rest):
            if x1:
                if point is None:
                    raise Unreadable(f"{where}: RECT before a point")
                box = (point[0] + int(x1), point[1] + int(y1), point[0] + int(x2), point[1] + int(y2))
                self.shapes[layer].add(("rect",) + box)
            elif x:
                last = point
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last and not virtual:
                    self.shapes[layer].add(("wire", style) + min(last, point) + max(last, point))
            elif word:
                if word not in vias or point is None:
                    raise Unreadable(f"{where}: unknown via or word {word!r}")
                for cut_or_metal in vias[word]:
                    self.shapes[cut_or_metal].add(("via", word) + point)
                # The path goes on from the via's other metal.
                bottom, top = vias[word][0], vias[word][-1]
                layer = top if layer == bottom else bottom

    def join(self):
        # Wires on one track that touch are one wire, however the writer splits them.
        for layer, shapes in self.shapes.items():
            tracks = defaultdict(list)
            others = set()
            for shape in shapes:
                if shape[0] != "wire":
                    others.add(shape)
                elif shape[2] == shape[4]:
                    tracks[(shape[1], "x", shape[2])].append((shape[3], shape[5]))
                elif shape[3] == shape[5]:
                    tracks[(shape[1], "y", shape[3])].append((shape[2], shape[4]))
                else:
                    others.add(shape)
            for (style, axis, at), spans in tracks.items():
                spans.sort()
                start, end = spans[0]
                for low, high in spans[1:] + [(math.inf, math.inf)]:
                    if low <= end:
                        end = max(end, high)
                        continue
                    others.add(("wire", style, at, start, at, end) if axis == "x" else ("wire", style, start, at, end, at))
                    start, end = low, high
            self.shapes[layer] = frozenset(others)


def read_lef(path):
    """(routing and cut layers in order, {via: its layers}) of a technology LEF."""
    layers, vias = [], {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] in ("ROUTING", "CUT") and layer not in layers:
            layers.append(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via:
            vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
            via = layer = None
    order = {name: index for index, name in enumerate(layers)}
    return layers, {name: sorted(own, key=order.__getitem__) for name, own in vias.items()}


def read_def(path, lef_layers, lef_vias):
    """({net: Net}, {instance: (master, x, y)}) of the sections that this script reads."""
    vias = dict(lef_vias)
    nets, cells = {}, {}
    section, net, count, read = None, None, 0, 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.strip()
            words = text.split()
            if section is None:
                if words and words[0] in SECTIONS and len(words) == 3:
                    section, count, read = words[0], int(words[1]), 0
                continue
            if text == f"END {section}":
                if net or read != count:
                    raise Unreadable(f"{where}: {read} statements in {section}, whose head says {count}")
                section = None
                continue
            read += text.startswith("- ")
            if section == "VIAS":
                layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text) or [re.findall(r"\+ RECT (\S+)", text)]
                if not text.startswith("- ") or not layers[0] or not set(layers[0]) <= set(lef_layers):
                    raise Unreadable(f"{where}: cannot read via {text[:60]!r}")
                vias[words[1]] = sorted(set(layers[0]), key=lef_layers.index)
            elif section == "COMPONENTS":
                found = COMPONENT.fullmatch(text)
                if not found:
                    raise Unreadable(f"{where}: cannot read component {text[:60]!r}")
                cells[found[1].replace("\\", "")] = (found[2], int(found[3]), int(found[4]))
            elif text.startswith("- "):
                if net:
                    raise Unreadable(f"{where}: net starts before the last one ended")
                name, rest = NET_HEAD.fullmatch(text).groups()
                net = nets[name.replace("\\", "")] = Net(section == "SPECIALNETS")
                net.head(rest, where)
            elif net and (text.startswith("+ ROUTED") or text.startswith("+ FIXED")
                          or text.startswith("+ COVER") or text.startswith("NEW ")):
                net.path(text.removesuffix(";").rstrip(), vias, where)
            elif net and text.startswith("("):
                net.head(text, where)
            else:
                raise Unreadable(f"{where}: cannot read {text[:60]!r}")
            if net and text.endswith(";"):
                net.join()
                net = None
    if section:
        raise Unreadable(f"{path}: ends inside {section}")
    if not nets:
        raise Unreadable(f"{path}: no NETS section")
    return nets, cells


def read_plan(path):
    """(flops, [(gate, {pin: net})]) in the plan's order."""
    flops, gates = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "flop" and len(words) == 3:
            flops.append(words[1])
        elif words[0] == "gate" and len(words) >= 4 and all("=" in word for word in words[3:]):
            gates.append((words[1], dict(word.split("=", 1) for word in words[3:])))
        else:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()[:60]!r}")
    if not flops or not gates:
        raise Unreadable(f"{path}: no flop or no gate")
    return flops, gates


def feedthrough(nets, cells):
    """Nets from each ft_in port, station flop or ft_out port back through repeaters to a station or port."""
    driver = {}
    for name, net in nets.items():
        for inst, pin in net.pins:
            if pin in OUTPUT_PINS and inst != "PIN":
                driver[name] = inst
    on_pin = defaultdict(dict)
    for name, net in nets.items():
        for inst, pin in net.pins:
            on_pin[inst][pin] = name
    ends = [on_pin[inst]["D"] for inst in on_pin if inst.startswith("u_ft.stage") and "D" in on_pin[inst]]
    ends += [name for name, net in nets.items() if any(inst == "PIN" and pin.startswith("ft_out") for inst, pin in net.pins)]
    found = set()
    for name in ends:
        while name and name not in found:
            found.add(name)
            source = driver.get(name)
            repeats = source and REPEATER.match(cells[source][0])
            name = on_pin[source].get("A") if repeats else None
    return found


def scan_only(nets, cells):
    """Nets whose every load is a scan pin, a scan output or a repeater of such a net."""
    on_pin = defaultdict(dict)
    for name, net in nets.items():
        for inst, pin in net.pins:
            on_pin[inst][pin] = name
    memo = {}

    def scan(name):
        if name is None:
            return False
        if name not in memo:
            memo[name] = False
            loads = [(inst, pin) for inst, pin in nets[name].pins if pin not in OUTPUT_PINS and inst != "PIN"]
            ports = [pin for inst, pin in nets[name].pins if inst == "PIN"]
            memo[name] = bool(loads or ports) and all(p.startswith("scan_") for p in ports) and all(
                pin in SCAN_PINS or (REPEATER.match(cells[inst][0]) and pin == "A" and scan(on_pin[inst].get("Y")))
                for inst, pin in loads)
        return memo[name]

    return {name for name in nets if not nets[name].special and scan(name)}


NEAR = 100  # DEF units, 0.1 um
GRID = 2000


def box(shape):
    return shape[-4:] if shape[0] != "via" else shape[-2:] * 2


def grid_cells(x1, y1, x2, y2):
    return [(gx, gy) for gx in range(x1 // GRID, x2 // GRID + 1) for gy in range(y1 // GRID, y2 // GRID + 1)]


def distance(shape, points, xs):
    """Distance in DEF units from a shape to the nearest of points (sorted by x, xs their x)."""
    x1, y1, x2, y2 = box(shape)
    best = math.inf
    start = bisect.bisect_left(xs, x1)
    for step in (1, -1):
        at = start if step == 1 else start - 1
        while 0 <= at < len(points):
            x, y = points[at]
            dx = max(x1 - x, 0, x - x2)
            if dx > best:
                break
            best = min(best, math.hypot(dx, max(y1 - y, 0, y - y2)))
            at += step
    return best


def main():
    parser = argparse.ArgumentParser(description="Nets that the ECO rerouted, by class.")
    parser.add_argument("start", help="the routed DEF before the ECO")
    parser.add_argument("eco", help="the routed DEF after the ECO")
    parser.add_argument("plan", help="the ECO plan")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), TECH_LEF))
    arguments = parser.parse_args()
    try:
        layers, lef_vias = read_lef(arguments.lef)
        flops, gates = read_plan(arguments.plan)
        was, was_cells = read_def(arguments.start, layers, lef_vias)
        now, now_cells = read_def(arguments.eco, layers, lef_vias)
    except (OSError, Unreadable) as error:
        sys.exit(f"FAIL eco_reroutes: {error}")

    # The stage looks each net up when a gate connects to it, so a new net that a later gate
    # reads counts as touched in its figure.
    new, touched, stage_count = set(), set(), set()
    for _, pins in gates:
        for net in pins.values():
            if net in was:
                touched.add(net)
            if net in was or net in new:
                stage_count.add(net)
            else:
                new.add(net)
    d_nets = {inst: name for name, net in was.items() for inst, pin in net.pins if pin == "D"}
    for flop in flops:
        if flop not in d_nets:
            sys.exit(f"FAIL eco_reroutes: flop {flop} has no D net in the start")
        touched.add(d_nets[flop])
        stage_count.add(d_nets[flop])
    one_side = sorted((was.keys() - now.keys()) | (now.keys() - was.keys() - new))
    if one_side:
        sys.exit(f"FAIL eco_reroutes: {len(one_side)} nets are in one DEF only and are not new, first {one_side[0]}")
    missing = [gate for gate, _ in gates if gate not in now_cells]
    if missing:
        sys.exit(f"FAIL eco_reroutes: {len(missing)} new gates are not in the ECO DEF, first {missing[0]}")

    def shapes(side, name):
        return {layer: own for layer, own in side[name].shapes.items() if own} if name in side else {}

    rerouted = {name for name in was.keys() | now.keys() if shapes(was, name) != shapes(now, name)}
    others = rerouted - new - touched
    ft, scan = feedthrough(was, was_cells), scan_only(was, was_cells)

    def kind(name):
        net = was[name]
        if net.special:
            return "supply"
        if net.use == "CLOCK":
            return "clock"
        return "feedthrough" if name in ft else "scan" if name in scan else "signal"

    signal_nets = [{name for name, net in side.items() if not net.special} for side in (was, now)]
    print(f"nets: {len(signal_nets[0])} in the start, {len(signal_nets[1])} after the ECO, {len(new)} new")
    print(f"existing nets whose pins changed: {len(touched)}; the stage's figure of {len(stage_count)} "
          f"adds {len(stage_count - touched)} new nets that a later gate reads")
    print(f"rerouted: {len(rerouted)} nets")
    print(f"  new            {len(rerouted & new):5d}")
    print(f"  pins changed   {len(rerouted & touched):5d}")
    print(f"  other          {len(others):5d}")
    classes = defaultdict(list)
    for name in sorted(others):
        classes[kind(name)].append(name)
    for name in ("clock", "feedthrough", "scan", "signal", "supply"):
        print(f"    {name:12s} {len(classes[name]):5d}")

    print("layer  nets with wires  nets changed  other nets changed")
    for layer in layers:
        wired = sum(1 for name in was if layer in shapes(was, name))
        changed = {name for name in rerouted if shapes(was, name).get(layer) != shapes(now, name).get(layer)}
        print(f"{layer:5s} {wired:16d} {len(changed):13d} {len(changed & others):19d}")

    # Shapes that the route added, on a grid, to find what took the place of a removed shape.
    added = defaultdict(list)
    for name in rerouted:
        for layer, own in shapes(now, name).items():
            for shape in own - shapes(was, name).get(layer, set()):
                x1, y1, x2, y2 = box(shape)
                for cell in grid_cells(x1 - NEAR, y1 - NEAR, x2 + NEAR, y2 + NEAR):
                    added[(layer, cell)].append((x1, y1, x2, y2, name))

    def beside(name):
        """Kinds of the rerouted nets whose added shapes lie within NEAR of this net's removed ones."""
        found = set()
        for layer, own in shapes(was, name).items():
            for shape in own - shapes(now, name).get(layer, set()):
                x1, y1, x2, y2 = box(shape)
                for cell in grid_cells(x1, y1, x2, y2):
                    for a1, b1, a2, b2, other in added[(layer, cell)]:
                        if other != name and a1 <= x2 + NEAR and a2 >= x1 - NEAR and b1 <= y2 + NEAR and b2 >= y1 - NEAR:
                            found.add("new" if other in new else "pins" if other in touched else "other")
        return ",".join(sorted(found)) or "-"

    # For each other net: the metal layers where it changed, the share of its old shapes that it
    # kept, how far its changed shapes lie from the nearest new cell, and what lies in their place.
    points = sorted((now_cells[gate][1], now_cells[gate][2]) for gate, _ in gates)
    xs = [x for x, _ in points]
    print("class        net                    metals changed     kept  nearest farthest  beside")
    for name in sorted(others, key=lambda name: (kind(name), name)):
        old, fresh = shapes(was, name), shapes(now, name)
        diff = [layer for layer in layers if old.get(layer) != fresh.get(layer)]
        changed = set().union(*(old.get(layer, set()) ^ fresh.get(layer, set()) for layer in diff))
        every = set().union(*old.values()) if old else set()
        kept = len(every & set().union(*fresh.values())) / len(every) if every else 0.0
        far = [distance(shape, points, xs) / 1000 for shape in changed]
        metals = ",".join(layer for layer in diff if layer.startswith("M"))
        print(f"{kind(name):12s} {name:22s} {metals:18s} {kept:4.0%} {min(far):7.2f} {max(far):8.2f}  {beside(name)}")
    print("(nearest and farthest: um from a changed shape to the nearest new cell; beside: kinds of the "
          f"rerouted nets that added a shape within {NEAR / 1000} um of a removed one)")

if __name__ == "__main__":
    main()
