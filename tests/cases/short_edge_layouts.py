#!/usr/bin/env python3
"""Writes the two layouts of the short-edge spacing check's self-test.

short_edges_bad.gds holds one gap under its minimum for each rule that
the check measures (M2.S.1, M2.S.2, M2.S.3, M2.S.4-5, M3.S.2, M8.S.2 and
M9.S.2); short_edges_clean.gds holds the same shapes with every gap at its
minimum, and a corner-to-corner gap that the check leaves out.
Usage: short_edge_layouts.py FOLDER
"""

import os
import sys

import klayout.db as db

M2, M3, M8, M9 = 20, 30, 80, 90


def write(path, gaps):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(x1, y1, x2, y2))

    # M2, horizontal wires 18 nm wide. S.4-5: two wire ends face each other.
    box(M2, 0, 0, 1000, 18)
    box(M2, 1000 + gaps["S.4-5"], 0, 2000, 18)
    # S.2: a wire end faces the long side of a wide shape.
    box(M2, 0, 2000, 1000, 2018)
    box(M2, 1000 + gaps["S.2"], 1900, 1090 + gaps["S.2"], 2200)
    # S.3: two ends of 30-nm wide wires face each other.
    box(M2, 0, 4000, 1000, 4030)
    box(M2, 1000 + gaps["S.3"], 4000, 2000, 4030)
    # S.1: two long wires side by side.
    box(M2, 0, 6000, 1000, 6018)
    box(M2, 0, 6018 + gaps["S.1"], 1000, 6036 + gaps["S.1"])
    # A corner-to-corner gap of 10 nm, which the check does not measure.
    box(M2, 3000, 0, 4000, 18)
    box(M2, 4005, 27, 5000, 45)

    # M3, vertical wires 18 nm wide: a wire end faces the side of a wide shape.
    box(M3, 0, 0, 18, 1000)
    box(M3, -100, 1000 + gaps["S.2"], 200, 1090 + gaps["S.2"])

    # M8 and M9: the 40-nm end of a wire faces the side of a 1.7-um strap.
    for layer in (M8, M9):
        box(layer, 0, 0, 40, 1000)
        box(layer, -1000, 1000 + gaps["wide"], 1000, 2700 + gaps["wide"])

    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "short_edges_bad.gds"), {"S.1": 16, "S.2": 20, "S.3": 26, "S.4-5": 22, "wide": 40})
    write(os.path.join(folder, "short_edges_clean.gds"), {"S.1": 18, "S.2": 25, "S.3": 27, "S.4-5": 31, "wide": 43})


if __name__ == "__main__":
    main()
