"""Metal1 shapes of the gates that a GDS antenna report marks.

    $PYTHON_EXE flow/scripts/antenna_gates.py GDS TOPCELL REPORT OUT

REPORT is the KLayout report (lyrdb) of scripts/gds_antenna.sh. Each of its
markers is a gate, drawn as the poly over active in TOPCELL's coordinates.
For each gate this script follows the poly that crosses it, the contacts on
that poly and the Metal1 shapes on those contacts, and writes one line per
Metal1 shape to OUT:

    GATE_X GATE_Y XMIN YMIN XMAX YMAX

in micrometres. The Metal1 shape is the cell pin that the gate hangs on;
the flow's antenna repair puts a diode on the pin whose shape it overlaps.
The script stops with an error when the report cannot be read, when a
marker lies in a cell other than TOPCELL, or when a gate leads to no
Metal1 shape, so that no marker is dropped unseen.
"""
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
# The search window around a gate: a cell row is 3.78 um tall
REACH = 5.0


def fail(message):
    sys.exit(f"antenna_gates: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_gates.py GDS TOPCELL REPORT OUT")
    gds, topcell, report, output = sys.argv[1:5]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    gates = {}
    for item in items.iter("item"):
        cell = item.findtext("cell") or ""
        if cell != topcell:
            fail(f"a marker lies in cell {cell}, not in {topcell}")
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text.split("(", 1)[1].rsplit(")", 1)[0]
        if polygon is None:
            fail(f"a marker of {item.findtext('category')} has no polygon")
        points = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
        gates[tuple(sorted(points))] = points
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        fail(f"{gds} has no cell {topcell}")
    layers = {name: layout.find_layer(*spec) for name, spec in
              (("poly", GATPOLY), ("cont", CONT), ("metal1", METAL1))}
    for name, index in layers.items():
        if index is None:
            fail(f"{gds} has no {name} layer")
    dbu = layout.dbu
    lines = []
    for points in gates.values():
        gate = db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
        centre = gate.bbox().center()
        window = gate.bbox().enlarged(round(REACH / dbu), round(REACH / dbu))

        def shapes(name):
            return db.Region(top.begin_shapes_rec_touching(layers[name], window))

        poly = shapes("poly").merged().interacting(gate)
        contacts = shapes("cont").interacting(poly)
        metal = shapes("metal1").interacting(contacts)
        if metal.is_empty():
            fail(f"the gate at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) reaches no Metal1 shape")
        for shape in metal.each():
            box = shape.bbox()
            lines.append(f"{centre.x * dbu:.3f} {centre.y * dbu:.3f} "
                         f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
    with open(output, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"antenna_gates: {len(gates)} gates, {len(lines)} Metal1 shapes written to {output}")


main()
