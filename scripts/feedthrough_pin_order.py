#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

HEADER = "# bit north_pin x_um layer width_um south_pin x_um layer width_um"

# DEF orientations as (x, y) of a point in the pin's own frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


@dataclass
class Shape:
    layer: str
    x1: float
    y1: float
    x2: float
    y2: float

    @property
    def x(self):
        return (self.x1 + self.x2) / 2

    @property
    def width(self):
        return self.x2 - self.x1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, section):
    """The statements of one DEF section, each as its list of words, up to its ';'."""
    inside = False
    words = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith(section + " ")
            continue
        if stripped.startswith("END " + section):
            return
        words += stripped.split()
        if words and words[-1].endswith(";"):
            if words[0] == "-":
                yield words
            words = []


def header(lines):
    """Scale in units a micron, and the die's box in um."""
    scale = die = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"] and scale:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
            return scale, die
    raise ValueError("no DIEAREA after UNITS")


def pin_shapes(words, scale):
    """The rectangles of one PINS statement in um, placed by each port's location."""
    shapes, pending = [], []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "LAYER":
            layer = words[at + 1]
            numbers = []
            at += 2
            while len(numbers) < 4 and at < len(words):
                if re.fullmatch(r"-?\d+", words[at]):
                    numbers.append(float(words[at]))
                elif words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 1
                at += 1
            pending.append((layer, numbers))
            continue
        if word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5].rstrip(";")
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [(x + cx) / scale for cx, _ in corners]
                ys = [(y + cy) / scale for _, cy in corners]
                shapes.append(Shape(layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
            at += 6
            continue
        at += 1
    return shapes


def read_pins(path, pattern):
    """{port name: [Shape]} of the DEF's pins whose name matches the pattern, and the die."""
    with open(path, errors="replace") as file:
        lines = iter(file)
        scale, die = header(lines)
        pins = {}
        for words in statements(lines, "PINS"):
            name = unescape(words[1])
            if re.fullmatch(pattern, name):
                pins[name] = pin_shapes(words, scale)
    return pins, die


def edge_shape(name, shapes, y):
    """The one shape of a pin that touches the die's edge at y."""
    touching = [shape for shape in shapes if abs(shape.y1 - y) < 1e-6 or abs(shape.y2 - y) < 1e-6]
    if len(touching) != 1:
        raise ValueError(f"{name} has {len(touching)} shapes on the edge at y {y:.3f} um")
    return touching[0]


def bus_pins(pins, bus):
    found = {}
    for name in pins:
        match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the feedthrough pin order from the routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--north", default="ft_in", help="bus on the north edge")
    parser.add_argument("--south", default="ft_out", help="bus on the south edge")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        pattern = rf"({re.escape(arguments.north)}|{re.escape(arguments.south)})\[\d+\]"
        pins, die = read_pins(arguments.def_file, pattern)
        north, south = bus_pins(pins, arguments.north), bus_pins(pins, arguments.south)
        if not north or sorted(north) != list(range(len(north))) or sorted(south) != sorted(north):
            raise ValueError(f"{arguments.north} has bits {len(north)}, {arguments.south} {len(south)}, "
                             "not both 0 to the same last bit")
        lines = [HEADER]
        for bit in sorted(north):
            top = edge_shape(north[bit], pins[north[bit]], die[3])
            bottom = edge_shape(south[bit], pins[south[bit]], die[1])
            lines.append(f"{bit} {north[bit]} {top.x:.3f} {top.layer} {top.width:.3f} "
                         f"{south[bit]} {bottom.x:.3f} {bottom.layer} {bottom.width:.3f}")
    except (ValueError, OSError, KeyError, IndexError) as error:
        sys.exit(f"feedthrough_pin_order: {arguments.def_file}: {error}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
