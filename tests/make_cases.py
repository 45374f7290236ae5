#!/usr/bin/env python3
import argparse
import copy
import tomllib
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases"
DESCRIPTION = CASES / "layouts.toml"
SIX_SLOTS = CASES / "six_slots.toml"
CHAINS = CASES / "stitch_chains.toml"
SCALE = 1000
SITE = "asap7sc7p5t"
SITE_WIDTH = 0.054
LOGIC_CELL = ("LOGIC10_ASAP7_75t_R", 10.0)
MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram7_256x32": (8.36, 42.0),
}


def units(value):
    return round(value * SCALE)


def point(x, y):
    return f"( {units(x)} {units(y)} )"


def core_of(layout):
    """The box of the rows; a row's height is the least step between rows."""
    rows = layout["rows"]
    heights = sorted(row[1] for row in rows)
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    return (rows[0][0], heights[0], rows[0][0] + layout["row_sites"] * SITE_WIDTH, heights[-1] + pitch)


def blockages(layout):
    """A hard keep-out around each macro, and a pin channel held at a density on its pin side."""
    x1, y1, x2, y2 = core_of(layout)
    keepout = layout["keepout"]
    lines = []
    for name, master, x, y, orient in layout["macros"]:
        width, height = MACRO_SIZES[master]
        ring = (max(x1, x - keepout), max(y1, y - keepout), min(x2, x + width + keepout), min(y2, y + height + keepout))
        lines.append(f"    - PLACEMENT + COMPONENT {name} RECT {point(*ring[:2])} {point(*ring[2:])} ;")

        # FN puts the pins on the east side
        if orient == "FN":
            side = x + width + keepout
            channel = (side, y, side + layout["pin_channel"], y + height)
        else:
            side = x - keepout
            channel = (side - layout["pin_channel"], y, side, y + height)
        lines.append(f"    - PLACEMENT + PARTIAL {layout['channel_density']:.6f} RECT {point(*channel[:2])} {point(*channel[2:])} ;")
    return lines


def station_flops(feedthrough, station, box):
    """The flops of one station in rows from the lower left corner of its region."""
    cells = []
    for bit in range(feedthrough["bits"]):
        row, column = divmod(bit, feedthrough["flops_per_row"])
        x = box[0] + column * feedthrough["flop_width"]
        y = box[1] + row * feedthrough["row_height"]
        cells.append((f"u_ft.stage{station}\\[{bit}\\]$_DFF_P_", feedthrough["flop"], x, y))
    return cells


def feedthrough_pins(feedthrough):
    pins = []
    for bit in range(feedthrough["bits"]):
        x = feedthrough["pin_x"] + bit * feedthrough["pin_pitch"]
        pins.append((f"ft_in[{bit}]", "INPUT", feedthrough["layer"], x, feedthrough["north_y"]))
        pins.append((f"ft_out[{bit}]", "OUTPUT", feedthrough["layer"], x, feedthrough["south_y"]))
    return pins


def write_def(layout, feedthrough, path):
    cells = []
    for x, y, columns, rows in layout["logic"]:
        for column in range(columns):
            for row in range(rows):
                size = LOGIC_CELL[1]
                cells.append((f"u_sched.logic{len(cells)}", LOGIC_CELL[0], x + column * size, y + row * size))
    cells += [tuple(cell) for cell in layout.get("add_cells", [])]
    pins = [tuple(pin) for pin in layout["pins"]]
    regions = {}
    if feedthrough:
        for station in (1, 2):
            box = feedthrough[f"station_{station}"]
            regions[f"station_{station}"] = (box, station_flops(feedthrough, station, box))
        pins = feedthrough_pins(feedthrough) + pins
    flops = [flop for _, members in regions.values() for flop in members]

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN violet_host ;",
        f"UNITS DISTANCE MICRONS {SCALE} ;",
        f"DIEAREA {point(*layout['die'][:2])} {point(*layout['die'][2:])} ;",
    ]
    core = core_of(layout)
    pitch = core[3] - max(row[1] for row in layout["rows"])
    for x, y, orient in layout["rows"]:
        index = round((y - core[1]) / pitch)
        lines.append(f"ROW ROW_{index} {SITE} {units(x)} {units(y)} {orient} DO {layout['row_sites']} BY 1 STEP {units(SITE_WIDTH)} 0 ;")

    lines.append(f"REGIONS {len(regions)} ;")
    for name, (box, _) in regions.items():
        lines.append(f"    - {name} {point(*box[:2])} {point(*box[2:])} + TYPE FENCE ;")
    lines.append("END REGIONS")

    lines.append(f"COMPONENTS {len(layout['macros']) + len(flops) + len(cells)} ;")
    for name, master, x, y, orient in layout["macros"]:
        lines.append(f"    - {name} {master} + FIXED {point(x, y)} {orient} ;")
    for name, master, x, y in flops + cells:
        lines.append(f"    - {name} {master} + PLACED {point(x, y)} N ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(layout['supply_pins']) + len(pins)} ;")
    for name, use, x, y in layout["supply_pins"]:
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use} + PORT + LAYER M7 "
                     f"( -272 -86000 ) ( 272 86000 ) + FIXED {point(x, y)} N ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} "
                     f"( -12 -12 ) ( 12 12 ) + FIXED {point(x, y)} N ;")
    lines.append("END PINS")

    blocked = blockages(layout)
    lines.append(f"BLOCKAGES {len(blocked)} ;")
    lines += blocked
    lines.append("END BLOCKAGES")

    # The checks read only the layers of the supply wires
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER")
    for layer in layout["supply_layers"]:
        lines.append(f"      + ROUTED {layer} 18 + SHAPE STRIPE ( 1000 1000 ) ( 2000 1000 )")
    lines += ["    ;", "END SPECIALNETS"]

    lines.append(f"GROUPS {len(regions)} ;")
    for name, (_, members) in regions.items():
        lines.append(f"    - {name} {' '.join(member[0] for member in members)} + REGION {name} ;")
    lines += ["END GROUPS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_pin_order(feedthrough, path):
    lines = ["# bit x_um north_port south_port layer"]
    for bit in range(feedthrough["bits"]):
        x = feedthrough["pin_x"] + bit * feedthrough["pin_pitch"]
        lines.append(f"{bit} {x:.3f} ft_in[{bit}] ft_out[{bit}] {feedthrough['layer']}")
    path.write_text("\n".join(lines) + "\n")


def apply_changes(base, changes):
    layout = copy.deepcopy(base)
    for key in ("die", "rows", "row_sites", "supply_layers", "macros", "pins", "logic", "add_cells"):
        if key in changes:
            layout[key] = changes[key]
    layout["macros"] += copy.deepcopy(changes.get("add_macros", []))
    for macro in layout["macros"]:
        if macro[0] in changes.get("orient", {}):
            macro[4] = changes["orient"][macro[0]]
        if macro[0] in changes.get("move_macros", {}):
            macro[2], macro[3] = changes["move_macros"][macro[0]]
    for pin in layout["pins"]:
        if pin[0] in changes.get("move_pins", {}):
            pin[3], pin[4] = changes["move_pins"][pin[0]]
    return layout


def write_netlist(netlist, path):
    """A DEF of ports, cells at the origin and the nets between their pins."""
    ports = dict(netlist["ports"])
    nets = {}
    for name, (_, pins) in netlist["cells"].items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {name} {pin} )")
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN violet_host ;",
        f"UNITS DISTANCE MICRONS {SCALE} ;",
        "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
        f"COMPONENTS {len(netlist['cells'])} ;",
    ]
    for name, (master, _) in netlist["cells"].items():
        lines.append(f"    - {name} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for name, direction in ports.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        port = [f"( PIN {net} )"] if net in ports else []
        lines.append(f"    - {net} {' '.join(port + pins)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def connect(netlist, changes):
    netlist = copy.deepcopy(netlist)
    for cell, pins in changes.get("connect", {}).items():
        netlist["cells"][cell][1].update(pins)
    return netlist


def write_cases(folder, description=DESCRIPTION):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cases = tomllib.loads(Path(description).read_text())
    for name, changes in cases["cases"].items():
        feedthrough = cases["feedthrough"] if changes.get("feedthrough") else None
        write_def(apply_changes(cases["base"], changes), feedthrough, folder / f"{name}.def")
    write_pin_order(cases["feedthrough"], folder / "feedthrough_pin_order.txt")

    # The cases at SLOTS = 6 start from the base with its own changes.
    six_slots = tomllib.loads(SIX_SLOTS.read_text())
    base = apply_changes(cases["base"], six_slots["base_changes"])
    for name, changes in six_slots["cases"].items():
        feedthrough = cases["feedthrough"] if changes.get("feedthrough") else None
        write_def(apply_changes(base, changes), feedthrough, folder / f"{name}.def")

    chains = tomllib.loads(CHAINS.read_text())
    for name, changes in chains["cases"].items():
        write_netlist(connect(chains["base"], changes), folder / f"{name}.def")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="where the DEF cases and the pin order go")
    write_cases(parser.parse_args().folder)
