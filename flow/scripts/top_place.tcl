# Top global placement

source [file join [file dirname [info script]] top_load.tcl]

# Put the interface registers under their partitions' pins
source [file join [file dirname [info script]] top_interface.tcl]

# Spread the cells with timing weights
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# Let legalization move the interface registers again
foreach inst $::interface_registers {
  $inst setPlacementStatus PLACED
}

# Report the slack before repair
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(STAGE_OUT)
