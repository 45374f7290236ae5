#!/usr/bin/env python3
"""Compares two flat gate-level netlists of the block: ports, cells and connections.

Names may be escaped differently in the two files: \\a.b[3] and a\\.b\\[3\\] both read as a.b[3],
and a bit of a bus, n[3], equals a net named n[3]. Nets are compared by what they join, not by
their names: for every instance pin and port bit the check compares the set of instance pins and
port bits on the same net, after following assign statements. Cells of the kinds given with
--physical-only (taps and fillers, which have no signal pins) may stand in one netlist only.
The check fails on any other difference, and on a netlist that it cannot read.
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"""\\(\S+)\s            # escaped identifier
    | ([A-Za-z_][\w$]*(?:\\.[\w$]*)*)        # identifier, possibly with backslash-escaped characters
    | (\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)        # sized constant
    | (\d+)                                  # number
    | ([()\[\]{}.,;:=#])                     # punctuation
    """, re.X)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1", "tri"}


class Unreadable(Exception):
    pass


def plain(name):
    """A name without the escapes of either writer."""
    return re.sub(r"\\(.)", r"\1", name)


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    at = 0
    found = []
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            return found
        match = TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"{path}: cannot read at {text[at:at + 40]!r}")
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            found.append(("name", escaped))
        elif name is not None:
            found.append(("name", plain(name)))
        elif constant is not None:
            found.append(("const", constant))
        elif number is not None:
            found.append(("number", number))
        else:
            found.append(("mark", mark))
        at = match.end()


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise Unreadable(f"{self.path}: expected {value or kind} at token {self.at}, found {item[1]!r}")
        self.at += 1
        return item[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass


class Netlist:
    def __init__(self):
        self.ports = {}        # name: (direction, msb, lsb) or (direction, None, None)
        self.buses = {}        # wire or port name: (msb, lsb)
        self.cells = {}        # instance: cell
        self.pins = {}         # (instance, pin): [bit names]
        self.aliases = []      # (bit, bit) of assign statements


def bits_of(netlist, name):
    if name in netlist.buses:
        msb, lsb = netlist.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def expression(reader, netlist):
    """The bits of a net expression: a name, a bit or a range of it, a constant or a concatenation."""
    kind, value = reader.peek()
    if kind == "mark" and value == "{":
        reader.take()
        bits = []
        while True:
            bits += expression(reader, netlist)
            if reader.peek() == ("mark", "}"):
                reader.take()
                return bits
            reader.take("mark", ",")
    if kind == "const":
        reader.take()
        width, _, digits = value.partition("'")
        base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
        number = int(digits[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = reader.take("name")
    if reader.peek() == ("mark", "["):
        reader.take()
        msb = int(reader.take("number"))
        if reader.peek() == ("mark", ":"):
            reader.take()
            lsb = int(reader.take("number"))
            reader.take("mark", "]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        reader.take("mark", "]")
        return [f"{name}[{msb}]"]
    return bits_of(netlist, name)


def declaration(reader, netlist, word):
    msb = lsb = None
    if reader.peek() == ("mark", "["):
        reader.take()
        msb = int(reader.take("number"))
        reader.take("mark", ":")
        lsb = int(reader.take("number"))
        reader.take("mark", "]")
    while True:
        name = reader.take("name")
        if msb is not None:
            netlist.buses[name] = (msb, lsb)
        if word in ("input", "output", "inout"):
            netlist.ports[name] = (word, msb, lsb)
        if reader.take("mark") == ";":
            return


def instance(reader, netlist, cell):
    if reader.peek() == ("mark", "#"):
        raise Unreadable(f"{reader.path}: parameters on a {cell} instance")
    name = reader.take("name")
    if name in netlist.cells:
        raise Unreadable(f"{reader.path}: instance {name} twice")
    netlist.cells[name] = cell
    reader.take("mark", "(")
    while reader.peek() != ("mark", ")"):
        reader.take("mark", ".")
        pin = reader.take("name")
        reader.take("mark", "(")
        bits = [] if reader.peek() == ("mark", ")") else expression(reader, netlist)
        reader.take("mark", ")")
        netlist.pins[(name, pin)] = bits
        if reader.peek() == ("mark", ","):
            reader.take()
    reader.take("mark", ")")
    reader.take("mark", ";")


def read_netlist(path, top):
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    reader = Reader(tokens(file.read_text(errors="replace"), path), path)
    netlist = None
    while reader.peek()[0] != "end":
        reader.take("name", "module")
        name = reader.take("name")
        reader.skip_to(";")
        ours = Netlist()
        while reader.peek() != ("name", "endmodule"):
            word = reader.take("name")
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declaration(reader, ours, word)
            elif word == "assign":
                left = expression(reader, ours)
                reader.take("mark", "=")
                right = expression(reader, ours)
                reader.take("mark", ";")
                if len(left) != len(right):
                    raise Unreadable(f"{path}: assign of {len(right)} bits to {len(left)}")
                ours.aliases += list(zip(left, right))
            elif word in KEYWORDS:
                raise Unreadable(f"{path}: {word} where a statement should start")
            else:
                instance(reader, ours, word)
        reader.take("name", "endmodule")
        if name == top:
            netlist = ours
    if netlist is None:
        raise Unreadable(f"{path} has no module {top}")
    return netlist


def groups(netlist):
    """{member: frozenset of members on its net}, members being (instance, pin, bit) and ('port', bit)."""
    parent = {}

    def root(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.aliases:
        parent[root(left)] = root(right)
    members = {}
    for (name, pin), bits in netlist.pins.items():
        for position, bit in enumerate(bits):
            member = (name, pin, position if len(bits) > 1 else 0)
            members.setdefault(root(bit), set()).add(member)
    for port in netlist.ports:
        for bit in bits_of(netlist, port):
            members.setdefault(root(bit), set()).add(("port", bit))
    for constant in ("1'b0", "1'b1"):
        members.setdefault(root(constant), set()).add(("constant", constant))
    found = {}
    for net in members.values():
        frozen = frozenset(net)
        for member in net:
            found[member] = frozen
    return found


def describe(member):
    if member[0] in ("port", "constant"):
        return f"{member[0]} {member[1]}"
    return f"{member[0]}/{member[1]}" + (f"[{member[2]}]" if member[2] else "")


def compare(first, second, names, physical):
    findings = []
    a_name, b_name = names
    for port in sorted(set(first.ports) | set(second.ports)):
        if first.ports.get(port) != second.ports.get(port):
            findings.append(f"port {port}: {first.ports.get(port)} in {a_name}, {second.ports.get(port)} in {b_name}")

    def is_physical(cell):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in physical)

    skipped = Counter()
    for netlist, other, label in ((first, second, a_name), (second, first, b_name)):
        alone = Counter()
        for name, cell in netlist.cells.items():
            if name in other.cells:
                continue
            if is_physical(cell):
                skipped[(label, cell)] += 1
            else:
                alone[cell] += 1
                if sum(alone.values()) <= 5:
                    findings.append(f"instance {name} ({cell}) is only in {label}")
        if sum(alone.values()) > 5:
            findings.append(f"{sum(alone.values())} instances only in {label}: "
                            + ", ".join(f"{count} {cell}" for cell, count in alone.most_common(8)))
    common = sorted(set(first.cells) & set(second.cells))
    differ = [name for name in common if first.cells[name] != second.cells[name]]
    for name in differ[:5]:
        findings.append(f"instance {name} is {first.cells[name]} in {a_name}, {second.cells[name]} in {b_name}")
    if len(differ) > 5:
        findings.append(f"{len(differ)} instances of another cell in all")

    # Connections of the instances in both, by what each pin's net joins
    first_groups, second_groups = groups(first), groups(second)
    kept = set(common)

    def seen(members):
        return frozenset(member for member in members if member[0] in ("port", "constant") or member[0] in kept)

    pins_a = {key for key in first.pins if key[0] in kept}
    pins_b = {key for key in second.pins if key[0] in kept}
    for key in sorted(pins_a ^ pins_b)[:5]:
        findings.append(f"pin {key[0]}/{key[1]} is connected in {a_name if key in pins_a else b_name} only")
    if len(pins_a ^ pins_b) > 5:
        findings.append(f"{len(pins_a ^ pins_b)} pins connected in one netlist only")
    # Each net once: the set of what it joins, left to the instances in both, in each netlist
    nets_a = {seen(net) for net in {id(net): net for net in first_groups.values()}.values()}
    nets_b = {seen(net) for net in {id(net): net for net in second_groups.values()}.values()}
    nets_a.discard(frozenset())
    nets_b.discard(frozenset())
    only_a, only_b = nets_a - nets_b, nets_b - nets_a
    for net, label in [(net, a_name) for net in sorted(only_a, key=sorted)[:3]] + \
            [(net, b_name) for net in sorted(only_b, key=sorted)[:3]]:
        findings.append(f"only {label} has a net that joins {', '.join(sorted(map(describe, net))[:4])}"
                        + (f" and {len(net) - 4} more" if len(net) > 4 else ""))
    if len(only_a) + len(only_b) > 6:
        findings.append(f"{len(only_a)} nets of {a_name} and {len(only_b)} of {b_name} differ in all")
    return findings, skipped, len(common), sum(len(bits) for key, bits in first.pins.items() if key[0] in kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="netlist, such as the hand-off netlist")
    parser.add_argument("second", help="netlist to compare with, such as the sign-off command's")
    parser.add_argument("--top", default="violet_host")
    parser.add_argument("--physical-only", nargs="*", default=[], help="cell patterns that may stand in one only")
    arguments = parser.parse_args()
    names = (Path(arguments.first).name, Path(arguments.second).name)
    if names[0] == names[1]:
        names = (arguments.first, arguments.second)
    try:
        first = read_netlist(arguments.first, arguments.top)
        second = read_netlist(arguments.second, arguments.top)
    except Unreadable as error:
        sys.exit(f"FAIL netlists: {error}")
    findings, skipped, common, connections = compare(first, second, names, arguments.physical_only)
    bits = sum(len(bits_of(first, port)) for port in first.ports)
    print(f"netlists: {names[0]}: {len(first.cells)} instances, {len(first.ports)} ports ({bits} bits); "
          f"{names[1]}: {len(second.cells)} instances, {len(second.ports)} ports")
    print(f"netlists: {common} instances in both, {connections} pin connections compared")
    for (label, cell), count in sorted(skipped.items()):
        print(f"netlists: {count} {cell} only in {label}, physical only")
    for finding in findings:
        print(f"FAIL netlists: {finding}")
    if findings:
        sys.exit(1)
    print("PASS netlists: same ports, cells and connections")


if __name__ == "__main__":
    main()
