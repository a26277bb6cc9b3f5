# Top detailed routing

source [file join [file dirname [info script]] top_load.tcl]

# Fill the rows
# Decap cells break Metal1 rules once routed, so only fillers are placed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Route the wires
file mkdir $::env(TOP_REPORTS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
lassign [detail_route route] markers antenna_nets

# Save the routes before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)

# Time on the extracted routes
# The extraction is written out and read back for each corner, because
# extract_parasitics in a session with two corners times them wrongly.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUT)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] top_timing.tcl]
set summary [open $::env(TOP_REPORTS)/route_summary.txt a]
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
