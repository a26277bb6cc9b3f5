# Partition GDS

import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
table = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Read the DEF with absolute LEF paths
# The platform's technology file names its LEFs relative to the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a
# warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", table + ".lef"),
]
layout = db.Layout()
layout.read(definition, options)
top = layout.cell("fmu_part")
if top is None:
    sys.exit("stream: fmu_part not found in " + definition)
print("stream: read", definition)

# Empty the cells that the GDS files fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' and tables' layouts
for path in [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", table + ".gds"),
]:
    layout.read(path)
    print("stream: merged", path)

# Check for empty cells and lost vias
errors = 0
vias = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.name.startswith("VIA_"):
        vias += 1
    if child.is_empty():
        print("stream: ERROR cell", child.name, "has no layout")
        errors += 1
if vias == 0:
    print("stream: ERROR the DEF's vias were lost")
    errors += 1
orphans = [cell.name for cell in layout.top_cells() if cell.name != "fmu_part"]

# Write the partition alone
result = db.Layout()
result.dbu = layout.dbu
copy = result.create_cell("fmu_part")
copy.copy_tree(top)
result.write(output)
print("stream: wrote", output, "with", vias, "via cells and", len(orphans), "unused library cells left out")
sys.exit(1 if errors else 0)
