# GDS view check

import sys

import klayout.db as db

path, level = sys.argv[1:3]

# Read the stream
layout = db.Layout()
layout.read(path)
print("views: read", path)

# Check the top cell
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [level]:
    sys.exit("views: %s has the top cells %s, not %s alone" % (path, ", ".join(top_cells), level))
top = layout.top_cell()

# Check that every cell placed at this level has its layout
# A cell that the stream left empty is an abstract whose GDS was not merged.
# Deeper cells are left alone, since the kit's SRAM layouts hold empty ones.
children = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
if empty:
    sys.exit("views: %s holds %d empty cells, first %s" % (path, len(empty), empty[0]))
box = top.dbbox()
blocks = sorted(cell.name for cell in children if cell.name.startswith(("fmu_", "RM_IHPSG13_")))
print("views: %s holds %s, %.2f x %.2f um, with %d cells placed, none empty, blocks %s" % (
    path, level, box.width(), box.height(), len(children), ", ".join(blocks)))
