"""Lists the 10 um windows that a sign-off DRC run checked, from the window layouts it kept."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0


def window_boxes(folder):
    boxes = {}
    for path in sorted(Path(folder).glob("window*.gds")):
        number = int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1))
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        # Rails, straps and the die outline run past the window. The window is placed by the
        # median centre of the layers whose shapes stay near it.
        xs = []
        ys = []
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            layer_box = region.bbox().to_dtype(layout.dbu)
            if region.count() < 10 or layer_box.width() > 3 * WINDOW_UM or layer_box.height() > 3 * WINDOW_UM:
                continue
            xs.append(layer_box.center().x)
            ys.append(layer_box.center().y)
        if not xs:
            sys.exit(f"FAIL drc_windows: {path} has no window")
        box = kdb.DPoint(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
        boxes[number] = box
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a draw")
    arguments = parser.parse_args()
    seen = {}
    for folder in arguments.folders:
        boxes = window_boxes(folder)
        if not boxes:
            sys.exit(f"FAIL drc_windows: no window layouts in {folder}")
        cells = set()
        for box in boxes.values():
            column = int(box.x // WINDOW_UM)
            row = int(box.y // WINDOW_UM)
            cells.add((column, row))
        violations = Path(folder) / "violations.txt"
        judged = "no violations.txt" if not violations.exists() else f"{len(violations.read_text().splitlines())} markers in violations.txt"
        # The centre is an estimate, so two windows next to each other can land in one cell.
        print(f"{folder}: {len(boxes)} window layouts in {len(cells)} cells of 10 um; {judged}")
        print("  " + " ".join(f"{column},{row}" for column, row in sorted(cells)))
        for cell in cells:
            seen.setdefault(cell, []).append(folder)
    print(f"all draws: {len(seen)} distinct windows of 10 um (column,row from the die's origin)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
