#!/usr/bin/env python3
"""Plan of the M-1 ECO: for each satisfied flop of u_sched, the nets that its new gates read.

Release 1.0 computes satisfied[i] <= ~reset & ((satisfied[i] & ~load_hit[i] & ~ctrl_clear_hit[i]) | wake_hit[i]).
Release 1.1 computes satisfied[i] <= ~reset & ((satisfied[i] & ~load_hit[i] & ~ctrl_clear_hit[i])
                                              | (wake_hit[i] & blocked[i] & ~ctrl_clear_hit[i])).
So the new D input is old_D & ~ctrl_clear_hit[i] & (blocked[i] | (satisfied[i] & ~load_hit[i])).

The routed netlist has no names for ctrl_clear_hit or load_hit, so both are found by value.
Every net in the fan-in cone of the flop's D input is simulated on random register values:
  ctrl_clear_hit[i] = ctrl_pending & op_active & op_ctrl & ~ctrl_write_enable & (ctrl_write_chid == i)
  load_hit[i]       = the D input of resident[i] with resident[i] at 0, out of reset
The netlist's flops are scan flops with QN only, so register values enter the cones inverted.
"""
import argparse
import collections
import gzip
import random
import re
import sys

PATTERNS = 8192
CHANNELS = 512
WIDE = 4 * PATTERNS
CELLS = {"inv": "INVx1_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R",
         "oai21": "OAI21x1_ASAP7_75t_R", "and3": "AND3x1_ASAP7_75t_R"}
GROUP_SIZE = 32
GROUP_INDEX_BITS = 5
MIN_RISES = 8
THIRDS = [sum(1 << bit for bit in range(part, PATTERNS, 3)) for part in range(3)]
WIDE_THIRDS = [sum(1 << bit for bit in range(part, WIDE, 3)) for part in range(3)]
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DLL|DHL|fake)")
CONTROL = ["ctrl_pending", "op_active", "op_ctrl", "ctrl_write_enable"] + [f"ctrl_write_chid[{bit}]" for bit in range(9)]


def read_liberty(paths):
    """Output pin functions of each cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", cell[2], re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin[2])
                if function and "direction : output" in pin[2]:
                    expression = function[1].replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin[1]] = compile(expression, cell[1], "eval")
            functions[cell[1]] = pins
    return functions


def read_netlist(path):
    """Instances with their master and pin connections, from a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[name.strip()] = (master, connections)
    return instances


def plain(name):
    """Instance or net name without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        for name, (master, connections) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if net and (pin in outputs or (SEQUENTIAL.match(master) and pin in ("QN", "Q"))):
                    self.driver[net] = (name, pin)
        self.flop_by_register = {}
        for name, (master, connections) in instances.items():
            if SEQUENTIAL.match(master) and "QN" in connections:
                register = re.sub(r"\$.*$", "", plain(name))
                self.flop_by_register[register] = name

    def flop(self, register):
        if register not in self.flop_by_register:
            sys.exit(f"eco_plan: no flop for register {register}")
        return self.flop_by_register[register]

    def cone(self, net):
        """Gates in topological order and the leaf nets (flop outputs, ports, constants)."""
        order, leaves, seen = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(self.driver[current][0])
                continue
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or SEQUENTIAL.match(self.instances[source[0]][0]):
                leaves.add(current)
                continue
            stack.append((current, True))
            master, connections = self.instances[source[0]]
            for pin, input_net in connections.items():
                if pin not in self.functions[master] and input_net:
                    stack.append((input_net, False))
        return order, leaves

    def simulate(self, order, values, mask):
        """Evaluates the gates of order on bit-parallel values, which it extends."""
        for name in order:
            master, connections = self.instances[name]
            inputs = {pin: values[net] for pin, net in connections.items() if pin not in self.functions[master] and net}
            for pin, expression in self.functions[master].items():
                if pin in connections:
                    values[connections[pin]] = eval(expression, {}, inputs) & mask


def constant(net):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return -1
    return None


def leaf_values(leaves, generator, mask, forced, width=None):
    values = {}
    for net in leaves:
        fixed = constant(net)
        if net in forced:
            values[net] = forced[net] & mask
        elif fixed is not None:
            values[net] = fixed & mask
        else:
            # A third of the patterns draw each bit at 1/2, a third at 1/8 and a third at 7/8,
            # so that wide conjunctions and disjunctions both occur.
            width = width or PATTERNS
            thirds = THIRDS if width == PATTERNS else WIDE_THIRDS
            first, second, third = (generator.getrandbits(width) for _ in range(3))
            values[net] = ((first & thirds[0]) | (first & second & third & thirds[1])
                           | ((first | second | third) & thirds[2]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), read_liberty(args.liberty))
    missing = sorted({master for master, _ in netlist.instances.values()
                      if master not in netlist.functions and not SEQUENTIAL.match(master) and not master.startswith(("TAP", "FILL", "DECAP"))})
    if missing:
        sys.exit(f"eco_plan: no Liberty function for {', '.join(missing[:8])}")
    mask = (1 << PATTERNS) - 1
    generator = random.Random(args.seed)

    def qn(register):
        return netlist.instances[netlist.flop(register)][1]["QN"]

    # Control registers enter as QN; exhaustive over the 13 registers, with the rest random.
    control_qn = [qn("u_sched." + name) for name in CONTROL]
    exhaustive = {}
    for position, net in enumerate(control_qn):
        bits = 0
        for pattern in range(PATTERNS):
            if not (pattern >> position) & 1:
                bits |= 1 << pattern
        exhaustive[net] = bits
    value = {name: ~exhaustive[net] & mask for name, net in zip(CONTROL, control_qn)}
    clear_common = value["ctrl_pending"] & value["op_active"] & value["op_ctrl"] & ~value["ctrl_write_enable"] & mask
    out_of_reset = {qn("u_reset_core.stage2"): 0}

    rows = []
    for channel in range(CHANNELS):
        satisfied = netlist.flop(f"u_sched.satisfied[{channel}]")
        blocked = netlist.flop(f"u_sched.blocked[{channel}]")
        resident = netlist.flop(f"u_sched.resident[{channel}]")
        old_d = netlist.instances[satisfied][1]["D"]
        resident_d = netlist.instances[resident][1]["D"]
        satisfied_qn = netlist.instances[satisfied][1]["QN"]
        resident_qn = netlist.instances[resident][1]["QN"]

        order, leaves = netlist.cone(old_d)
        cone_nets = [netlist.instances[name][1][pin] for name in order
                     for pin in netlist.functions[netlist.instances[name][0]] if pin in netlist.instances[name][1]]

        # ctrl_clear_hit[i]
        clear = clear_common
        for bit in range(9):
            wanted = value[f"ctrl_write_chid[{bit}]"] if (channel >> bit) & 1 else ~value[f"ctrl_write_chid[{bit}]"]
            clear &= wanted & mask
        values = leaf_values(leaves, generator, mask, {**exhaustive, **out_of_reset})
        netlist.simulate(order, values, mask)
        clear_net = None
        for net in cone_nets:
            if values[net] == (~clear & mask):
                clear_net = (net, "low")
                break
            if values[net] == clear:
                clear_net = (net, "high")
                break
        if clear_net is None:
            sys.exit(f"eco_plan: channel {channel}: no net equals ctrl_clear_hit")

        # ~load_hit[i], from resident[i]'s D input with resident[i] at 0 and out of reset.
        # load_hit[i] rises only when group i / 32 holds index i % 32, so three patterns in
        # four hold that index, and half hold satisfied[i] high.
        resident_order, resident_leaves = netlist.cone(resident_d)
        wide = (1 << WIDE) - 1
        group, index = divmod(channel, GROUP_SIZE)
        held = {resident_qn: -1, **out_of_reset}
        chosen = generator.getrandbits(WIDE) | generator.getrandbits(WIDE)
        for bit in range(GROUP_INDEX_BITS):
            net = qn(f"u_sched.group_index[{group * GROUP_INDEX_BITS + bit}]")
            if (index >> bit) & 1:
                held[net] = ~chosen & generator.getrandbits(WIDE)
            else:
                held[net] = chosen | generator.getrandbits(WIDE)
        held[satisfied_qn] = generator.getrandbits(WIDE)
        values = leaf_values(leaves | resident_leaves, generator, wide, held, WIDE)
        netlist.simulate(resident_order, values, wide)
        netlist.simulate(order, values, wide)
        load = values[resident_d]

        # Patterns with ctrl_clear_hit[i] high are left out of the comparison, since the new
        # gates AND the term with ~ctrl_clear_hit[i] anyway.
        registers = {name: ~values.get(net, 0) & wide for name, net in zip(CONTROL, control_qn)}
        clear = registers["ctrl_pending"] & registers["op_active"] & registers["op_ctrl"] & ~registers["ctrl_write_enable"]
        for bit in range(9):
            register = registers[f"ctrl_write_chid[{bit}]"]
            clear &= register if (channel >> bit) & 1 else ~register
        kept = ~clear & wide
        satisfied_now = ~values[satisfied_qn] & wide
        rises = bin(load & kept).count("1")
        coincidences = bin(satisfied_now & load & kept).count("1")
        # satisfied[i] alone equals satisfied[i] & ~load_hit[i] unless the two rise together.
        if rises < MIN_RISES or coincidences < MIN_RISES:
            sys.exit(f"eco_plan: channel {channel}: load_hit rose {rises} times, {coincidences} with satisfied[i]")
        position = {net: number for number, net in enumerate(cone_nets)}
        stay = find_stay(cone_nets, position, values, load, satisfied_now, kept, wide)
        if stay is None:
            sys.exit(f"eco_plan: channel {channel}: no net or pair of nets gives ~load_hit")

        prefix = f"eco_m1_{channel}"
        gates = build_gates(prefix, old_d, clear_net, stay, satisfied_qn, netlist.instances[blocked][1]["QN"])
        check_gates(gates, values, load, satisfied_now, netlist.instances[blocked][1]["QN"], old_d, clear_net,
                    kept, wide, generator, channel)
        rows.append((plain(satisfied), gates))

    with open(args.out, "w") as handle:
        handle.write("# instance master pin=net ... ; the last gate of each flop drives its new D input\n")
        for flop_name, gates in rows:
            handle.write(f"flop {flop_name} {gates[-1][2]['Y']}\n")
            for name, master, pins in gates:
                connections = " ".join(f"{pin}={plain(net)}" for pin, net in pins.items())
                handle.write(f"gate {name} {master} {connections}\n")
    kinds = collections.Counter(len(gates) for _, gates in rows)
    print(f"eco_plan: {len(rows)} satisfied flops, {sum(len(g) for _, g in rows)} gates; "
          f"flops by gate count: {dict(sorted(kinds.items()))}")


def find_stay(cone_nets, position, values, load, satisfied_now, kept, wide):
    """A net for ~load_hit or for satisfied & ~load_hit, else two nets whose OR gives ~load_hit.

    Each answer is (kind, [(net, inverted), ...]), nearest the flop first."""
    unload = ~load & wide
    stay = satisfied_now & unload
    single = []
    for net in cone_nets:
        for kind, reference in (("alone", unload), ("with_satisfied", stay)):
            if values[net] & kept == reference & kept:
                single.append((position[net], kind, [(net, False)]))
            elif ~values[net] & kept == reference & kept:
                single.append((position[net], kind, [(net, True)]))
    if single:
        best = max(single, key=lambda item: item[0])
        return best[1], best[2]
    # Terms that never rise with load_hit, then a pair of them that covers every other pattern
    terms = []
    for net in cone_nets:
        for inverted in (False, True):
            term = (~values[net] if inverted else values[net]) & kept
            if term and not term & load:
                terms.append((position[net], net, inverted, term))
    terms.sort(reverse=True)
    wanted = unload & kept
    for first in range(len(terms)):
        for second in range(first + 1, len(terms)):
            if terms[first][3] | terms[second][3] == wanted:
                return "pair", [(terms[first][1], terms[first][2]), (terms[second][1], terms[second][2])]
    return None


def build_gates(prefix, old_d, clear_net, stay, satisfied_qn, blocked_qn):
    """Gates of the new D input: old_d & ~ctrl_clear_hit & (blocked | (satisfied & ~load_hit))."""
    gates = []

    def gate(suffix, master, pins):
        output = f"{prefix}_{suffix}"
        gates.append((f"{prefix}_{suffix}_cell", master, {**pins, "Y": output}))
        return output

    def inverse(net, inverted, suffix):
        return gate(suffix, CELLS["inv"], {"A": net}) if not inverted else net

    kind, nets = stay
    if kind == "alone":
        # The net is ~load_hit, or its inverse; OAI21 takes load_hit.
        load_hit = inverse(nets[0][0], nets[0][1], "load")
        keep = gate("keep", CELLS["oai21"], {"A1": satisfied_qn, "A2": load_hit, "B": blocked_qn})
    elif kind == "with_satisfied":
        # keep = blocked | stay = NAND2(blocked_qn, ~stay)
        unstay = inverse(nets[0][0], nets[0][1], "unstay")
        keep = gate("keep", CELLS["nand2"], {"A": blocked_qn, "B": unstay})
    else:
        # ~load_hit = first | second, so load_hit = NOR2 of the two
        first = nets[0][0] if not nets[0][1] else gate("first", CELLS["inv"], {"A": nets[0][0]})
        second = nets[1][0] if not nets[1][1] else gate("second", CELLS["inv"], {"A": nets[1][0]})
        load_hit = gate("load", CELLS["nor2"], {"A": first, "B": second})
        keep = gate("keep", CELLS["oai21"], {"A1": satisfied_qn, "A2": load_hit, "B": blocked_qn})
    clear = clear_net[0] if clear_net[1] == "low" else gate("clear", CELLS["inv"], {"A": clear_net[0]})
    gate("d", CELLS["and3"], {"A": old_d, "B": clear, "C": keep})
    return gates


def check_gates(gates, values, load, satisfied_now, blocked_qn, old_d, clear_net, kept, wide, generator, channel):
    """Simulates the new gates with blocked[i] at random and compares with the formula."""
    local = dict(values)
    local[blocked_qn] = generator.getrandbits(WIDE)
    blocked_now = ~local[blocked_qn] & wide
    functions = {"inv": lambda p: ~p["A"], "nand2": lambda p: ~(p["A"] & p["B"]), "nor2": lambda p: ~(p["A"] | p["B"]),
                 "oai21": lambda p: ~((p["A1"] | p["A2"]) & p["B"]), "and3": lambda p: p["A"] & p["B"] & p["C"]}
    kinds = {master: kind for kind, master in CELLS.items()}
    for name, master, pins in gates:
        inputs = {pin: local[net] for pin, net in pins.items() if pin != "Y"}
        local[pins["Y"]] = functions[kinds[master]](inputs) & wide
    clear = local[clear_net[0]] if clear_net[1] == "high" else ~local[clear_net[0]] & wide
    expected = local[old_d] & ~clear & (blocked_now | (satisfied_now & ~load)) & wide
    if local[gates[-1][2]["Y"]] & kept != expected & kept:
        sys.exit(f"eco_plan: channel {channel}: the new gates do not give the new D input")


if __name__ == "__main__":
    main()
