"""Writes a copy of a GDS with one M2 wire 10 nm wide, far under the deck's M2 width, in one window.

drc_rest.py must fail on it (make drc-rest-bad): no passing draw lists an M2 width rule.
"""
import argparse

import klayout.db as kdb

M2 = (20, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"), help="um, the wire's lower left")
    arguments = parser.parse_args()
    layout = kdb.Layout()
    layout.read(arguments.gds)
    x, y = arguments.at
    layer = layout.layer(*M2)
    layout.top_cell().shapes(layer).insert(kdb.DBox(x, y, x + 1.0, y + 0.010))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
