# Top global placement

source [file join [file dirname [info script]] top_load.tcl]

# Put the interface registers under their partitions' pins
source [file join [file dirname [info script]] top_interface.tcl]

# Place the read capture against the macro pins
source [file join [file dirname [info script]] read_capture.tcl]
set read_capture [place_read_capture [expr {$::env(MACRO_HALO) + 2.0}]]

# Spread the cells with timing weights
# The density penalty grows by at most 1.0 per step, not the placer's 1.05.
# At 1.05 the placement diverged near an overflow of 0.2 on the partition
# views of the macro input diodes, with the timing weights and without: the
# half-perimeter wire length rose from 2.5 to 29 m, a link's queue was
# spread over the whole spine and setup stood at -12.6 ns after repair. The
# placer's own divergence check, which goes back to its best step, caught
# it in one of five trials on these views and in the one trial on views of
# the partition before routing. At 1.0 it takes about 2,000 steps instead
# of 630 and ends at 2.3 m.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -max_phi_coef 1.0

# Let legalization move the interface registers and read capture again
foreach inst [concat $::interface_registers $read_capture] {
  $inst setPlacementStatus PLACED
}

# Report the slack before repair
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(STAGE_OUT)
