#!/usr/bin/env python3
# TopMetal2 layouts for the spacing check

import sys

import klayout.db as db


def line(cell, layer, left, bottom, width, length):
    cell.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + length))


def write(path, with_fault):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fmu_top")
    metal = layout.layer(134, 0)

    # Add lines that the rule allows
    # A wide strap alone, two narrow lines 3 um apart, and a wide strap
    # 3 um from a narrow line over a run of only 40 um.
    line(top, metal, 0, 0, 10, 200)
    line(top, metal, 100, 0, 2, 200)
    line(top, metal, 105, 0, 2, 200)
    line(top, metal, 200, 0, 10, 200)
    line(top, metal, 213, 80, 2, 40)

    # Add two wide straps 3 um apart over 200 um
    if with_fault:
        line(top, metal, 300, 0, 10, 200)
        line(top, metal, 313, 0, 10, 200)
    layout.write(path)
    print(f"case: wrote {path}")


write(sys.argv[1], with_fault=False)
write(sys.argv[2], with_fault=True)
