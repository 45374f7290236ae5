"""Reports M4 shapes closer than the horizontal spacings of 40 nm at the SRAM macros' pins.

The macros have no layout in the GDS. Their LEF pins, all on M4, are drawn at each placed macro
and merged with the routed M4 of the die, and the pairs of facing edges less than 40 nm apart
(projected) are found, side by side and tip to tip on adjacent tracks, as the flow's deck finds them. Each edge lies on a pin or on routed metal off the pins.
The script fails if any edge within reach of a pin lies on routed metal, that is, if a routed wire
comes closer to a macro pin than the rule allows.
"""
import argparse
import collections
import math
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import die_area, macro_boxes, WINDOW_UM  # noqa: E402

M4_LAYER = 40
DRAWN = 0
SPACE_UM = 0.040
TIP_GROW_UM = 0.048


def fail(message):
    sys.exit(f"FAIL macro_pin_spacing: {message}")


def lef_pins(lef_path):
    """(macro, [(layer, box in um)]) of the PIN rectangles of a macro's LEF."""
    macro = None
    pins = []
    in_pin = False
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "END" and in_pin and len(words) > 1 and words[1] != macro:
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT":
            left, bottom, right, top = (float(value) for value in words[1:5])
            pins.append((layer, kdb.DBox(left, bottom, right, top)))
    if macro is None or not pins:
        fail(f"{lef_path} has no macro with pins")
    return macro, pins


def placed_macros(def_path, macros):
    """[(instance, macro, transformation in um)] of the DEF's placed macros."""
    units = None
    found = []
    for line in open(def_path):
        words = line.split()
        if len(words) > 1 and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if len(words) >= 10 and words[0] == "-" and words[2] in macros and words[3] == "+":
            if units is None or words[4] not in ("FIXED", "PLACED"):
                fail(f"{def_path} places {words[1]} in a way that can't be read")
            x, y = int(words[6]) / units, int(words[7]) / units
            found.append((words[1].replace("\\", ""), words[2], words[9], x, y))
    if not found:
        fail(f"{def_path} places none of {sorted(macros)}")
    return found


def orient(name, width, height, x, y):
    """The DEF placement as a transformation of the macro's own coordinates."""
    if name == "N":
        return kdb.DCplxTrans(1, 0, False, x, y)
    if name == "FN":
        return kdb.DCplxTrans(1, 180, True, x + width, y)
    if name == "S":
        return kdb.DCplxTrans(1, 180, False, x + width, y + height)
    if name == "FS":
        return kdb.DCplxTrans(1, 0, True, x, y + height)
    fail(f"macro orientation {name} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the macros' places")
    parser.add_argument("--lef", action="append", required=True, help="a macro's LEF")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    m4 = layout.find_layer(M4_LAYER, DRAWN)
    if m4 is None:
        fail(f"{arguments.gds} has no M4")
    wires = kdb.Region(layout.top_cell().begin_shapes_rec(m4))
    if wires.is_empty():
        fail(f"{arguments.gds} has no M4 shapes")

    # Macro pins, placed
    sizes = {}
    shapes = {}
    for lef in arguments.lef:
        macro, pins = lef_pins(lef)
        shapes[macro] = [box for layer, box in pins if layer == "M4"]
        if len(shapes[macro]) != len(pins):
            fail(f"{lef} has pins on layers other than M4")
    boxes = macro_boxes(arguments.def_path, arguments.lef)
    for box in boxes:
        sizes[(round(box.left, 3), round(box.bottom, 3))] = box
    pins = kdb.Region()
    owner = []
    for instance, macro, orientation, x, y in placed_macros(arguments.def_path, set(shapes)):
        outline = sizes.get((round(x, 3), round(y, 3)))
        if outline is None:
            fail(f"{instance} has no outline from the LEF files")
        trans = orient(orientation, outline.width(), outline.height(), x, y)
        for box in shapes[macro]:
            pins.insert(box.transformed(trans).to_itype(dbu))
        owner.append((instance, outline))
    pins.merge()

    # Facing edges closer than the rule, within reach of a pin: side by side (as M4.S.2), and tip to
    # tip on adjacent tracks, with each shape grown 48 nm across the track first (as M4.S.3).
    merged = (wires + pins).merged()
    space = int(round(SPACE_UM / dbu))
    side = merged.space_check(space, False, kdb.Metrics.Projection).edges().with_angle(90, False)
    grown = merged.sized(0, int(round(TIP_GROW_UM / dbu)), 2)
    tips = grown.space_check(space, False, kdb.Metrics.Projection).edges().with_angle(90, False)
    tips = (tips - side) & merged
    reach = pins.sized(space)
    counts = {}
    for name, found in (("side by side", side), ("tip to tip", tips)):
        near = found.interacting(reach)
        on_pins = near.inside(pins.sized(1))
        counts[name] = (near, on_pins.count(), (near - on_pins).count())
    near = counts["side by side"][0] + counts["tip to tip"][0]
    on_wires = near - near.inside(pins.sized(1))

    width, height = die_area(arguments.def_path)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    by_macro = collections.Counter()
    windows = collections.Counter()
    for edge in near.each():
        edge = edge.to_dtype(dbu)
        x, y = edge.x1, (edge.y1 + edge.y2) / 2
        names = [name for name, outline in owner if outline.enlarged(0.1, 0.1).contains(kdb.DPoint(x, y))]
        by_macro[names[0] if len(names) == 1 else "outside a macro"] += 1
        windows[(int(x // (width / columns)), int(y // (height / rows)))] += 1

    print(f"macro_pin_spacing: {len(owner)} macros, {pins.count()} pin shapes on M4, horizontal space under {SPACE_UM * 1000:.0f} nm")
    for name, (found, on_pins, routed) in counts.items():
        print(f"  {name}: {found.count()} edges within {SPACE_UM * 1000:.0f} nm of a macro pin, {on_pins} on the pins, {routed} on routed M4")
    print("edges by macro:")
    for name, count in sorted(by_macro.items()):
        print(f"  {name}: {count}")
    print(f"windows ({columns} columns of {width / columns:.3f} um, {rows} rows of {height / rows:.3f} um): {len(windows)}")
    print("  " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    for edge in list(on_wires.each())[:10]:
        print(f"  routed edge {edge.to_dtype(dbu)}")
    if on_wires.count():
        print(f"FAIL macro_pin_spacing: {on_wires.count()} routed M4 edges lie closer than {SPACE_UM * 1000:.0f} nm to a macro pin")
        return 1
    print("PASS macro_pin_spacing: no routed M4 lies closer to a macro pin than the rule allows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
