# Placement repair

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize the cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
global_connect
