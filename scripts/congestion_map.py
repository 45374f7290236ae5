#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

from layout_files import default_lefs, read_def, read_lef_sizes, read_settings

# Pixels per um
SCALE = 4
WHITE = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (190, 190, 190)
# Gcells by how far their usage goes into the reserved quarter of the tracks
SHADES = {0: (255, 200, 0), 1: (255, 120, 0), 2: (220, 0, 0)}

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion")
USAGE = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_congestion(path):
    """Gcell edges from the global router's congestion report: (box, over) each."""
    edges = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("srcs:"):
                continue
            if VIOLATION.fullmatch(line):
                if entry is not None:
                    sys.exit(f"FAIL congestion_map: {path}:{number}: entry without a box")
                entry = {}
            elif (match := USAGE.fullmatch(line)) and entry is not None:
                entry["over"] = int(match.group(3))
            elif (match := BOX.match(line)) and entry is not None:
                if "over" not in entry:
                    sys.exit(f"FAIL congestion_map: {path}:{number}: box without usage")
                box = tuple(float(value) for value in match.groups())
                edges.append((box, entry["over"]))
                entry = None
            else:
                sys.exit(f"FAIL congestion_map: {path}:{number}: cannot read '{line}'")
    if entry is not None:
        sys.exit(f"FAIL congestion_map: {path}: the last entry has no box")
    return edges


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                    + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF, for the die and the macros")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(arguments.lef or default_lefs(settings))
    design = read_def(arguments.def_file)
    if design.die is None:
        sys.exit("FAIL congestion_map: the DEF has no die area")
    edges = read_congestion(arguments.report)

    x1, y1, x2, y2 = design.die
    width = int((x2 - x1) * SCALE) + 1
    height = int((y2 - y1) * SCALE) + 1
    pixels = [WHITE] * (width * height)

    def fill(box, colour, border_only=False):
        left, bottom, right, top = (int((value - origin) * SCALE)
                                    for value, origin in zip(box, (x1, y1, x1, y1)))
        for y in range(max(bottom, 0), min(top, height - 1) + 1):
            for x in range(max(left, 0), min(right, width - 1) + 1):
                if border_only and left < x < right and bottom < y < top:
                    continue
                # The image's first row is the die's north edge.
                pixels[(height - 1 - y) * width + x] = colour

    macros = [component for component in design.components.values() if component.master in settings["macro_masters"]]
    for component in macros:
        macro_width, macro_height, _ = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        fill((component.x, component.y, component.x + macro_width, component.y + macro_height), MACRO)
    for box, over in sorted(edges, key=lambda edge: edge[1]):
        fill(box, SHADES[min(max(over, 0), 2)])
    fill(design.die, OUTLINE, border_only=True)
    write_png(arguments.out, pixels, width, height)

    worst = max((over for _, over in edges), default=None)
    print(f"congestion map: {len(edges)} gcell edges into the reserve, worst {worst} tracks over, "
          f"{len(macros)} macros, {width} x {height} px")


if __name__ == "__main__":
    main()
