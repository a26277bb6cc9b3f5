# Top GDS

import os
import sys

import klayout.db as db

definition, partition_gds, partition_lef, output = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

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
    partition_lef,
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
layout = db.Layout()
layout.read(definition, options)
top = layout.cell("fmu_top")
if top is None:
    sys.exit("stream: fmu_top not found in " + definition)
print("stream: read", definition)

# Empty the abstracts that the GDS files fill
# Each emptied cell is marked a ghost, so that the first file that holds
# it fills it and a later copy of the same cell is skipped.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Merge the partition, the cells and the SRAMs
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in [partition_gds,
             os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
            [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]:
    layout.read(path, merge)
    print("stream: merged", path)

# Check for empty cells and lost vias
errors = 0
vias = 0
partitions = 0
for instance in top.each_inst():
    if instance.cell.name == "fmu_part":
        partitions += 1
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("VIA_"):
        vias += 1
    if child.is_empty() or child.is_ghost_cell():
        print("stream: ERROR cell", child.name, "has no layout")
        errors += 1
if vias == 0:
    print("stream: ERROR the DEF's vias were lost")
    errors += 1
if partitions != 4:
    print("stream: ERROR the top holds", partitions, "partition instances, not 4")
    errors += 1

# Write the top and its tree alone
result = db.Layout()
result.dbu = layout.dbu
copy = result.create_cell("fmu_top")
copy.copy_tree(top)
result.write(output)
print("stream: wrote", output, "with", partitions, "partitions and", vias, "via cells")
sys.exit(1 if errors else 0)
