# Partition repair after the clock tree

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/corners.tcl
read_db $build/tree.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement

# Repair at both corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 30
source $scripts/repair_test_mode.tcl

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
set stage cts
source $scripts/stage_report.tcl
write_db $build/cts.odb
