# Top global placement

source [file join [file dirname [info script]] top_load.tcl]

# Put the interface registers under their partitions' pins
source [file join [file dirname [info script]] top_interface.tcl]

# Place the read capture against the macro pins
source [file join [file dirname [info script]] read_capture.tcl]
set read_capture [place_read_capture [expr {$::env(MACRO_HALO) + 2.0}]]

# Spread the cells with timing weights
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# Let legalization move the interface registers and read capture again
foreach inst [concat $::interface_registers $read_capture] {
  $inst setPlacementStatus PLACED
}

# Report the slack before repair
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(STAGE_OUT)
