"""Small layouts for the self-test of the GDS antenna check.

    $PYTHON_EXE tests/cases/antenna_cases.py OUTDIR

writes three GDS files, each with one gate whose poly joins, through
Metal1, Metal2 and their vias, a 20 x 20 um plate of Metal3: a ratio of
metal to gate area far over the kit's limit of 200.

- bare.gds: no diode. The check must fail.
- low_diode.gds: a diode joined to the gate on Metal1. The check must pass.
- high_diode.gds: a diode that only a Metal4 strap joins to the plate. The
  kit's own deck counts it for every layer; the check must not, and must
  fail on Metal3.

The layer numbers are the kit's (Activ 1, GatPoly 5, Cont 6, Metal1 8,
Metal2 10, Via1 19, Via2 29, Metal3 30, Via3 49, Metal4 50).
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10,
    "Via1": 19, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(LAYERS[layer], 0)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, top):
    """A contact-free stack of square vias and landing pads at (x, y) from
    Metal1 up to the named metal."""
    order = [("Metal1", None), ("Metal2", "Via1"), ("Metal3", "Via2"), ("Metal4", "Via3")]
    for metal, via in order:
        box(cell, layout, metal, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
        if via:
            box(cell, layout, via, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        if metal == top:
            break


def gate_with_plate(cell, layout):
    # Transistor: 0.13 um of poly across 0.5 um of Activ, gate area 0.065 um2
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "GatPoly", 0.435, -0.2, 0.565, 1.2)
    # Poly pad on field with a contact up to Metal1
    box(cell, layout, "GatPoly", 0.3, 1.0, 0.7, 1.4)
    box(cell, layout, "Cont", 0.42, 1.12, 0.58, 1.28)
    box(cell, layout, "Metal1", 0.2, 0.9, 0.8, 1.5)
    # Up to Metal3 and the plate
    via_stack(cell, layout, 0.5, 1.2, "Metal3")
    box(cell, layout, "Metal3", 0.2, 0.9, 20.2, 20.9)


def diode(cell, layout, x, y):
    # N diffusion with a contact to a Metal1 pad: 2 x 2 um, over the deck's 0.16 um2
    box(cell, layout, "Activ", x, y, x + 2.0, y + 2.0)
    box(cell, layout, "Cont", x + 0.92, y + 0.92, x + 1.08, y + 1.08)
    box(cell, layout, "Metal1", x + 0.7, y + 0.7, x + 1.3, y + 1.3)


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    gate_with_plate(cell, layout)
    extra(cell, layout)
    layout.write(path)


def low_diode(cell, layout):
    diode(cell, layout, -4.0, 0.0)
    # Metal1 from the diode's pad to the gate's pad
    box(cell, layout, "Metal1", -3.3, 0.9, 0.8, 1.5)
    box(cell, layout, "Metal1", -3.3, 0.7, -2.7, 1.5)


def high_diode(cell, layout):
    diode(cell, layout, -4.0, 0.0)
    # The diode climbs alone to Metal4, and a Metal4 strap lands on the plate
    via_stack(cell, layout, -3.0, 1.0, "Metal4")
    box(cell, layout, "Metal4", -3.3, 0.7, 10.3, 2.3)
    box(cell, layout, "Via3", 9.9, 1.9, 10.1, 2.1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bare.gds"), lambda cell, layout: None)
    write(os.path.join(out, "low_diode.gds"), low_diode)
    write(os.path.join(out, "high_diode.gds"), high_diode)


if __name__ == "__main__":
    main()
