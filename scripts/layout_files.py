import os
import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    status: str = "UNPLACED"


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    layers: set = field(default_factory=set)
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Blockage:
    box: tuple
    component: str = ""
    partial: float = 0.0


@dataclass
class Design:
    die: tuple
    core: tuple
    components: dict
    pins: dict
    blockages: list
    regions: dict
    groups: dict
    special_layers: set


def sections(text, name):
    """The statements of one DEF section, each as a list of tokens without its ';'."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(" ;") if statement.strip()]


def point(tokens, at, scale):
    """The point ( x y ) whose '(' stands at index at."""
    return float(tokens[at + 1]) / scale, float(tokens[at + 2]) / scale


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die_numbers = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()
    die = tuple(float(number) / scale for number in die_numbers)

    # The core is the box of the rows; a row's height is the least step between rows.
    rows = [tuple(float(v) for v in match) for match in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)]
    core = die
    if rows:
        heights = sorted({row[1] for row in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
        core = (min(row[0] for row in rows) / scale, heights[0] / scale,
                max(row[0] + row[2] * row[3] for row in rows) / scale, (heights[-1] + pitch) / scale)

    components = {}
    for tokens in sections(text, "COMPONENTS"):
        component = Component(name=tokens[1], master=tokens[2])
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component.status = token
                component.x, component.y = point(tokens, index + 1, scale)
                component.orient = tokens[index + 5]
        components[component.name] = component

    pins = {}
    for tokens in sections(text, "PINS"):
        pin = Pin(name=tokens[1])
        for index, token in enumerate(tokens):
            if token == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif token == "USE":
                pin.use = tokens[index + 1]
            elif token == "LAYER":
                pin.layers.add(tokens[index + 1])
            elif token in ("PLACED", "FIXED") and not pin.placed:
                pin.placed = True
                pin.x, pin.y = point(tokens, index + 1, scale)
        pins[pin.name] = pin

    blockages = []
    for tokens in sections(text, "BLOCKAGES"):
        if tokens[1] != "PLACEMENT":
            continue
        at = tokens.index("RECT")
        box = point(tokens, at + 1, scale) + point(tokens, at + 5, scale)
        blockage = Blockage(box=box)
        if "COMPONENT" in tokens:
            blockage.component = tokens[tokens.index("COMPONENT") + 1]
        if "PARTIAL" in tokens:
            blockage.partial = float(tokens[tokens.index("PARTIAL") + 1])
        blockages.append(blockage)

    regions = {}
    for tokens in sections(text, "REGIONS"):
        boxes = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            boxes.append(point(tokens, index, scale) + point(tokens, index + 4, scale))
            index += 8
        kind = tokens[tokens.index("TYPE") + 1] if "TYPE" in tokens else ""
        regions[tokens[1]] = (boxes, kind)

    groups = {}
    for tokens in sections(text, "GROUPS"):
        end = tokens.index("+") if "+" in tokens else len(tokens)
        region = tokens[tokens.index("REGION") + 1] if "REGION" in tokens else ""
        groups[tokens[1]] = (tokens[2:end], region)

    special_layers = set()
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", match.group(1)))

    return Design(die, core, components, pins, blockages, regions, groups, special_layers)


def read_lef_sizes(paths):
    """{macro: (width, height, class)} of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        kind = ""
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                kind = ""
            elif words[0] == "CLASS" and name:
                kind = words[1]
                if name in sizes:
                    sizes[name] = sizes[name][:2] + (kind,)
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_settings(path=ROOT / "flow" / "settings.tcl"):
    """The plain 'set name value' lines of the flow's settings, with or without a ';#' comment; braces make a list."""
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*(?:;#.*)?$", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def default_lefs(settings):
    """The platform's cell and macro LEFs that the flow reads."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [platform / f"{master}.lef" for master in settings.get("macro_masters", [])]
    return lefs


def netlist_cells(path):
    """The masters of the cells in a flat gate netlist, one entry for each instance."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    masters = []
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            masters.append(match.group(1))
    return masters
