"""Lists the windows that sign-off DRC draws checked, from the window layouts that each draw keeps.

The command cuts the die into a grid of columns = ceil(width / 10 um) and rows = ceil(height / 10 um)
windows. Each window layout holds every shape that touches the window enlarged by a margin. The
script places a window by the box of its via cuts and names it column,row on the die's grid.

A draw's folder lives in build/ and is lost with it, so an earlier output of this script can be
given as a record: its draws are counted with the folders given, and a folder that the record also
holds must give the same windows.

With the macros' LEF files, it also says where the windows that no draw checked lie: over a macro
(at least half of the window) and in the west half of the die.
"""
import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_lef_sizes  # noqa: E402

WINDOW_UM = 10.0
# GDS layers of the via cuts V1 to V9 in the platform's layer map.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}
# A window's vias reach past it by the cut's margin (0.6 um) and a via's size; 2 um bounds both sides.
SPAN_UM = 2.0


def die_area(def_path):
    """(width, height) in um from the DEF's DIEAREA, with the origin at 0 0."""
    units = None
    for line in open(def_path):
        if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(found.group(1))
        if found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            if units is None:
                sys.exit(f"FAIL drc_windows: {def_path} gives DIEAREA before UNITS")
            left, bottom, right, top = (int(value) / units for value in found.groups())
            if left != 0 or bottom != 0:
                sys.exit(f"FAIL drc_windows: {def_path} has its die origin at {left} {bottom}, not 0 0")
            return right, top
    sys.exit(f"FAIL drc_windows: {def_path} has no DIEAREA")


def window_centre(path):
    """The centre and box of the window layout's via cuts (V1 to V9).

    Vias are cut to the window with its margin, while cells, rails and the nearest tap run past it.
    """
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = kdb.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += kdb.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if box.empty():
        sys.exit(f"FAIL drc_windows: {path} has no via to place its window by")
    return box.center(), box


def place(path, pitch_x, pitch_y):
    """column, row of the window that a window layout holds."""
    centre, box = window_centre(path)
    column = int(centre.x // pitch_x)
    row = int(centre.y // pitch_y)
    # The vias must span most of one window, centred in it; else the place is a guess.
    offset_x = abs(centre.x - (column + 0.5) * pitch_x)
    offset_y = abs(centre.y - (row + 0.5) * pitch_y)
    centred = offset_x <= pitch_x / 4 and offset_y <= pitch_y / 4
    spans_one = pitch_x / 2 <= box.width() <= pitch_x + SPAN_UM and pitch_y / 2 <= box.height() <= pitch_y + SPAN_UM
    if not (centred and spans_one):
        sys.exit(f"FAIL drc_windows: {path} can't be placed (its vias span {box})")
    return column, row


def draw_rules(folder):
    """The rules named in a draw's violations.txt (every one passed as stock), or None without it."""
    path = Path(folder) / "violations.txt"
    if not path.exists():
        return None
    return sorted({line.split()[0] for line in path.read_text().splitlines() if line.strip()})


DRAW_LINE = re.compile(r"(\S+): (\d+) window layouts in (\d+) windows; (.*)")
NEW_LINE = re.compile(r"  \S+: \d+ new, \d+ checked")
SECTIONS = ("new windows by draw, in the order above:", "windows never drawn, by place:", "  over a macro ", "  in the west half ")
CELL = re.compile(r"(\d+),(\d+)")


def read_record(path, die_line):
    """(title lines, {draw: (windows, rules or None, summary)}) from an earlier output of this script.

    Lines before the die line are the title. The counts at the end are made again, and any other
    line fails.
    """
    lines = Path(path).read_text().splitlines()
    if die_line not in lines:
        sys.exit(f"FAIL drc_windows: {path} is not for this die (no line '{die_line}')")
    start = lines.index(die_line)
    title = lines[:start]
    draws = {}
    index = start + 1
    while index < len(lines) and not lines[index].startswith("all draws: "):
        found = DRAW_LINE.fullmatch(lines[index])
        if not found or index + 1 >= len(lines):
            sys.exit(f"FAIL drc_windows: {path} line {index + 1} can't be read: {lines[index]!r}")
        name, layouts, count, summary = found.groups()
        cells = set()
        for each in lines[index + 1].split():
            cell = CELL.fullmatch(each)
            if not cell:
                sys.exit(f"FAIL drc_windows: {path} line {index + 2} has {each!r}, not column,row")
            cells.add((int(cell.group(1)), int(cell.group(2))))
        if len(cells) != int(count):
            sys.exit(f"FAIL drc_windows: {path} gives {name} {count} windows but lists {len(cells)}")
        index += 2
        rules = None
        if index < len(lines) and lines[index].startswith("  rules: "):
            rules = lines[index].split()[1:]
            index += 1
        draws[name] = (cells, rules, f"{layouts} window layouts in {count} windows; {summary}")
    if index >= len(lines) or not draws:
        sys.exit(f"FAIL drc_windows: {path} has no draws or no 'all draws' line")
    tail = lines[index:]
    if len(tail) < 3 or not tail[1].startswith("never drawn: "):
        sys.exit(f"FAIL drc_windows: {path} ends with lines that can't be read: {tail!r}")
    # The sections after these lines are made again from the draws.
    for number, line in enumerate(tail[3:], start=index + 4):
        if not (line.startswith(SECTIONS) or NEW_LINE.fullmatch(line)):
            sys.exit(f"FAIL drc_windows: {path} line {number} can't be read: {line!r}")
    return title, draws


def read_folder(folder, pitch_x, pitch_y):
    """(windows, rules or None, summary) of one draw's folder."""
    paths = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1)))
    if not paths:
        sys.exit(f"FAIL drc_windows: no window layouts in {folder}")
    cells = set()
    for path in paths:
        column, row = place(path, pitch_x, pitch_y)
        if (column, row) in cells:
            sys.exit(f"FAIL drc_windows: {path} lands on window {column},{row} twice in one draw")
        cells.add((column, row))
    violations = Path(folder) / "violations.txt"
    judged = "no violations.txt" if not violations.exists() else f"{len(violations.read_text().splitlines())} markers in violations.txt"
    return cells, draw_rules(folder), f"{len(paths)} window layouts in {len(cells)} windows; {judged}"


def all_draws(def_path, folders, record):
    """(die line, grid, title, {draw: (windows, rules, summary)}) from the folders and the record."""
    width, height = die_area(def_path)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x = width / columns
    pitch_y = height / rows
    die_line = f"die {width} x {height} um: {columns} columns of {pitch_x:.3f} um, {rows} rows of {pitch_y:.3f} um, {columns * rows} windows"
    title, draws = read_record(record, die_line) if record else ([], {})
    for folder in folders:
        cells, rules, summary = read_folder(folder, pitch_x, pitch_y)
        if folder in draws and draws[folder][0] != cells:
            sys.exit(f"FAIL drc_windows: {folder} checked other windows than the record gives for it")
        draws[folder] = (cells, rules, summary)
    return die_line, (columns, rows, pitch_x, pitch_y), title, draws


def macro_boxes(def_path, lef_paths):
    """Boxes in um of the placed instances of the LEF files' BLOCK macros in the DEF."""
    sizes = {name: size for name, size in read_lef_sizes(lef_paths).items() if size[2] == "BLOCK"}
    if not sizes:
        sys.exit("FAIL drc_windows: the LEF files hold no BLOCK macro")
    units = None
    boxes = []
    placed = re.compile(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    for line in open(def_path):
        if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(found.group(1))
        found = placed.match(line)
        if found and found.group(1) in sizes:
            width, height, _ = sizes[found.group(1)]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(found.group(2)) / units, int(found.group(3)) / units
            boxes.append(kdb.DBox(left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit(f"FAIL drc_windows: {def_path} places no macro of the LEF files")
    return boxes


def over_macro(column, row, grid, boxes):
    """True where macros cover at least half of the window."""
    pitch_x, pitch_y = grid[2], grid[3]
    window = kdb.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
    covered = sum((window & box).area() for box in boxes if window.overlaps(box))
    return covered >= window.area() / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die area")
    parser.add_argument("--record", help="an earlier output of this script, for the same layout")
    parser.add_argument("--title", help="first line of the output; default: the record's title")
    parser.add_argument("--lef", action="append", default=[], help="a macro's LEF, for where the windows left lie")
    parser.add_argument("folders", nargs="*", help="drc folders of sign-off runs, one a draw")
    arguments = parser.parse_args()
    if not arguments.folders and not arguments.record:
        sys.exit("FAIL drc_windows: no draw folder and no record")
    die_line, grid, title, draws = all_draws(arguments.def_path, arguments.folders, arguments.record)
    columns, rows = grid[0], grid[1]
    for line in [arguments.title] if arguments.title else title:
        print(line)
    print(die_line)
    seen = set()
    for name, (cells, rules, summary) in draws.items():
        print(f"{name}: {summary}")
        print("  " + " ".join(f"{column},{row}" for column, row in sorted(cells)))
        if rules is not None:
            print("  rules: " + " ".join(rules))
        seen |= cells
    print(f"all draws: {len(seen)} of {columns * rows} windows (column,row from the die's origin)")
    never = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in seen]
    print(f"never drawn: {len(never)}")
    print("  " + " ".join(f"{column},{row}" for column, row in never))
    print("new windows by draw, in the order above:")
    checked = set()
    for name, (cells, rules, summary) in draws.items():
        print(f"  {name}: {len(cells - checked)} new, {len(checked | cells)} checked")
        checked |= cells
    if arguments.lef:
        boxes = macro_boxes(arguments.def_path, arguments.lef)
        print("windows never drawn, by place:")
        covered = [cell for cell in never if over_macro(cell[0], cell[1], grid, boxes)]
        print(f"  over a macro (at least half the window): {len(covered)}")
        west = [cell for cell in never if (cell[0] + 0.5) * grid[2] < columns * grid[2] / 2]
        print(f"  in the west half (window centre): {len(west)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
