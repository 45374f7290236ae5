"""Runs the flow's KLayout deck on the 10 um windows that no sign-off DRC draw has checked.

The sign-off command checks a draw of the die's windows on each run and favours the windows with
more wires, so windows over the macros are rarely drawn. This script is the stand-in for those
windows only. Each window is cut as the window layouts of the draws are: every shape that touches
the window enlarged by 0.6 um, whole. Taps within 30 um (the deck's latch-up distance) come along
whole, and the SRAM macros, which have no layout, are drawn as the pins of their LEF.

A marker counts where it touches its window and is not inside a macro pin on its own layer (a pin
drawn alone breaks rules that the macro's real layout would not). The check fails on a marker of a
rule that none of the draws lists in its violations.txt, since every listed rule passed there; on a
deck that did not finish; and on a window, folder or file that can't be read. Draws whose folders
are gone are taken from drc_windows.py's list of them (--record), with the rules it lists.
"""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as kdb
import klayout.rdb as krdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_windows  # noqa: E402

MARGIN_UM = 0.6
LATCH_UP_UM = 30.0
TAP_PREFIX = "TAPCELL"
# GDS layers of the metals in the platform's layer map; drawn shapes are datatype 0, pins 251.
METAL_LAYERS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DRAWN = 0
PIN = 251
# The deck runs flat on one window; these lines set up tiled, threaded or verbose runs.
RUN_SETUP = re.compile(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", re.M)


def fail(message):
    sys.exit(f"FAIL drc_rest: {message}")


def lef_pins(lef_path):
    """{macro: [(layer, box in um)]} for the PIN rectangles of a LEF file."""
    pins = {}
    macro = layer = None
    in_pin = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = []
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
            macro = None
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT":
            left, bottom, right, top = (float(value) for value in words[1:5])
            pins[macro].append((layer, kdb.DBox(left, bottom, right, top)))
    return pins


def draw_macro_pins(layout, lef_folder):
    """Draws each empty macro cell's LEF pins; returns {layer: [pin boxes placed on the die]}."""
    placed = {}
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.bbox().empty():
            continue
        lef = Path(lef_folder) / f"{cell.name}.lef"
        if not lef.exists():
            continue
        pins = lef_pins(lef).get(cell.name)
        if not pins:
            fail(f"{lef} has no pins of {cell.name}")
        for layer, box in pins:
            if layer not in METAL_LAYERS:
                fail(f"{lef}: pin layer {layer} is not in the layer map")
            cell.shapes(layout.layer(METAL_LAYERS[layer], DRAWN)).insert(box)
        search = top.begin_instances_rec()
        search.targets = cell.name
        for found in search.each():
            trans = found.dtrans() * found.inst_dtrans()
            for layer, box in pins:
                placed.setdefault(layer, []).append(box.transformed(trans))
    if not placed:
        fail(f"no macro cell of the GDS is empty with a LEF in {lef_folder}")
    return placed


def taps(layout):
    """[(tap cell, placement)] of every tap on the die."""
    search = layout.top_cell().begin_instances_rec()
    search.targets = f"{TAP_PREFIX}*"
    found = [(each.inst_cell(), each.trans() * each.inst_trans()) for each in search.each()]
    if not found:
        fail("the GDS has no tap cells")
    return found


def cut(layout, window, tap_list, path):
    """Writes the shapes that touch the window's zone whole, with the taps near it."""
    top = layout.top_cell()
    part = kdb.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    reach = window.enlarged(LATCH_UP_UM, LATCH_UP_UM).to_itype(layout.dbu)
    near = [(tap, place) for tap, place in tap_list if reach.overlaps(tap.bbox().transformed(place))]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN and not (info.datatype == PIN and info.layer in METAL_LAYERS.values()):
            continue
        cell.shapes(part.layer(info.layer, DRAWN)).insert(kdb.Region(top.begin_shapes_rec_touching(index, zone)))
    # The taps are placed as cells, one copy of each tap master.
    copies = {}
    for tap, place in near:
        if tap.cell_index() not in copies:
            copy = part.create_cell(tap.name)
            copy.copy_tree(tap)
            copies[tap.cell_index()] = copy.cell_index()
        cell.insert(kdb.CellInstArray(copies[tap.cell_index()], place))
    part.write(str(path))


def run_deck(deck, gds, klayout):
    report = gds.with_suffix(".lyrdb")
    log = gds.with_suffix(".log")
    command = [klayout, "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    # KLayout exits 0 when the report can't be written, and prints ERROR.
    text = log.read_text()
    if status != 0 or "DECK FINISHED" not in text or "ERROR" in text or not report.exists():
        fail(f"the deck did not finish on {gds} (exit {status}; see {log})")
    return report


def rule_name(category):
    """The rule's name as the draws' violations.txt gives it.

    The deck leaves one name blank (its description starts with the name), and gives some names
    twice, run into their description ("LIG.LISD.S.7LIG.LISD.S.7 : Min. ...").
    """
    name = category.name().strip() or category.description.strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def markers(report_path, window, pins):
    """([(rule, box)] of the markers that count in this window, [rule] of those inside a macro pin)."""
    database = krdb.ReportDatabase("")
    database.load(str(report_path))
    categories = {category.rdb_id(): category for category in database.each_category()}
    if not categories:
        fail(f"{report_path} has no rule categories")
    found = []
    in_pins = []
    for item in database.each_item():
        rule = rule_name(categories[item.category_id()])
        boxes = [value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() else value.edge_pair().bbox()
                 if value.is_edge_pair() else value.edge().bbox() if value.is_edge() else None for value in item.each_value()]
        if not boxes or any(each is None for each in boxes):
            fail(f"{report_path}: a marker of {rule} has a value that is not a shape")
        box = kdb.DBox()
        for each in boxes:
            box += each
        if not box.touches(window):
            continue
        layer = rule.split(".")[0]
        if any(box.inside(pin.enlarged(0.001, 0.001)) for pin in pins.get(layer, [])):
            in_pins.append(rule)
            continue
        found.append((rule, box))
    return found, in_pins


def stock_rules(draws):
    """The rules in the violations.txt of each draw that lists them; every draw passed with them."""
    rules = set()
    for cells, listed, summary in draws.values():
        rules |= set(listed or [])
    if not rules:
        fail("the draws list no rule at all")
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die area")
    parser.add_argument("--deck", required=True, help="the flow's asap7.lydrc")
    parser.add_argument("--lef-folder", required=True, help="the platform's lef/, for the macros' pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", action="append", help="column,row of a window to run, once for each; default: those that no draw checked")
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--record", help="drc_windows.py's list of the draws on the same layout, for draws whose folders are gone")
    parser.add_argument("draws", nargs="*", help="drc folders of sign-off runs on the same layout, one a draw")
    arguments = parser.parse_args()
    if not arguments.draws and not arguments.record:
        fail("no draw folder and no record")

    for folder in arguments.draws:
        if not (Path(folder) / "violations.txt").exists():
            fail(f"{Path(folder) / 'violations.txt'} is missing")
    _, grid, _, draws = drc_windows.all_draws(arguments.def_path, arguments.draws, arguments.record)
    columns, rows, pitch_x, pitch_y = grid
    checked = set()
    for cells, _, _ in draws.values():
        checked |= cells
    if arguments.window:
        todo = [tuple(int(value) for value in each.split(",")) for each in arguments.window]
    else:
        todo = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in checked]
    if not todo:
        fail("no window to run")
    accepted = stock_rules(draws)

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    text = ElementTree.parse(arguments.deck).findtext("text")
    if not text:
        fail(f"{arguments.deck} holds no deck text")
    deck = out / "deck.drc"
    deck.write_text(RUN_SETUP.sub("", text) + '\nputs "DECK FINISHED"\n')

    layout = kdb.Layout()
    layout.read(arguments.gds)
    pins = draw_macro_pins(layout, arguments.lef_folder)
    tap_list = taps(layout)
    windows = {}
    # The decks run while the next windows are cut.
    with ThreadPoolExecutor(arguments.j) as pool:
        runs = {}
        for column, row in todo:
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"window {column},{row} is off the die's {columns} x {rows} grid")
            window = kdb.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            windows[column, row] = window
            gds = out / f"window_{column}_{row}.gds"
            cut(layout, window, tap_list, gds)
            runs[column, row] = pool.submit(run_deck, deck, gds, arguments.klayout)
        reports = {key: run.result() for key, run in runs.items()}

    counts = {}
    lines = []
    left_out = {}
    for key, window in windows.items():
        found, in_pins = markers(reports[key], window, pins)
        for rule in in_pins:
            left_out[rule] = left_out.get(rule, 0) + 1
        for rule, box in found:
            counts.setdefault(rule, [0, set()])
            counts[rule][0] += 1
            counts[rule][1].add(key)
            lines.append(f"{key[0]},{key[1]} {rule} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    (out / "markers.txt").write_text("".join(lines))

    print(f"drc_rest: the deck ran on {len(windows)} windows of the die's {columns * rows}; {len(checked)} were checked by the {len(draws)} draws")
    beyond = sorted(rule for rule in counts if rule not in accepted)
    for rule in sorted(counts):
        mark = "not in any draw" if rule in beyond else "listed by the draws"
        print(f"  {rule}: {counts[rule][0]} markers in {len(counts[rule][1])} windows ({mark})")
    shown = ", ".join(f"{rule} {count}" for rule, count in sorted(left_out.items()))
    print(f"  left out: {sum(left_out.values())} markers inside a macro pin on their own layer ({shown or 'none'})")
    print(f"markers in {Path(arguments.out) / 'markers.txt'}")
    if beyond:
        fail(f"{len(beyond)} rules with markers that no passing draw lists: {', '.join(beyond)}")
    print(f"PASS drc_rest: {sum(count for count, _ in counts.values())} markers, all in rules that the passing draws list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
