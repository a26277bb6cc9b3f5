#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import os
import sys

import klayout.db as db

# Set the rule
# This is the kit's recommended rule TM2.bR. A TopMetal2 line wider than
# 5 um keeps 5 um from any other where they run side by side for over 50 um.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SHOWN = 10


def fail(message):
    print(f"FAIL metal_spacing: {message}")
    sys.exit(1)


def main():
    path = os.environ.get("METAL_GDS", "build/fmu_top/final.gds")
    top_name = os.environ.get("METAL_TOP", "fmu_top")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

    # Read the layout
    print(f"metal: reading {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    dbu = layout.dbu
    metal_layer = layout.find_layer(*TOPMETAL2)
    if metal_layer is None:
        fail(f"{path} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    metal = db.Region(top.begin_shapes_rec(metal_layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{top_name} has no TopMetal2 shape")
    print(f"metal: {metal.count()} merged TopMetal2 polygons in {top_name}")

    # Keep the parts of lines wider than the limit
    # Shrinking by half the width and growing back removes every part that
    # is 5 um wide or less, as the kit's deck does. Inductors are exempt.
    lines = metal
    inductor_layer = layout.find_layer(*INDUCTOR)
    if inductor_layer is not None:
        lines = metal - db.Region(top.begin_shapes_rec(inductor_layer))
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    print(f"metal: {wide.count()} parts wider than {WIDE_UM:g} um")

    # Measure the space beside each wide part
    # Shielding is off because each wide part lies on its own line, whose
    # edge would otherwise hide the neighbour from it.
    errors = metal.separation_check(
        wide,
        round(SPACE_UM / dbu),
        metrics=db.Metrics.Euclidian,
        min_projection=round(RUN_UM / dbu) + 1,
        shielded=False,
    )
    gaps = {}
    for pair in errors.each():
        box = pair.bbox()
        gaps[(box.left, box.bottom, box.right, box.top)] = pair.distance()
    count = len(gaps)
    if count == 0:
        print(f"PASS metal_spacing: no TopMetal2 pair closer than {SPACE_UM:g} um "
              f"beside a line wider than {WIDE_UM:g} um over more than {RUN_UM:g} um")
        return 0

    # Show the closest pairs
    pairs = sorted((space * dbu, left * dbu, bottom * dbu, right * dbu, top_edge * dbu)
                   for (left, bottom, right, top_edge), space in gaps.items())
    for space, left, bottom, right, top_edge in pairs[:SHOWN]:
        print(f"  {space:.3f} um between ({left:.2f}, {bottom:.2f}) and ({right:.2f}, {top_edge:.2f})")
    print(f"FAIL metal_spacing: {count} TopMetal2 gaps narrower than {SPACE_UM:g} um beside a line "
          f"wider than {WIDE_UM:g} um over more than {RUN_UM:g} um, closest {pairs[0][0]:.3f} um")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # any failure to read or measure must fail the check
        fail(f"cannot measure: {error}")
