# Placement repair

# Repair slew, capacitance and fanout
# Every repair keeps 20% below the Liberty limits of slew and capacitance,
# so that no pin of the final database comes within 10% of them.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize the cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
global_connect
