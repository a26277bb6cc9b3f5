# Partition detailed routing

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/corners.tcl
read_db $build/grouted.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# Fill the rows
# Only filler cells are placed. The kit's decap cells break Metal1 rules
# once routed, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Route the wires
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -droute_end_iter 64 \
  -output_drc $build/reports/route_drc.rpt \
  -verbose 1

set stage route
source $scripts/route_antennas.tcl

# Count what the router left
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $build/reports/antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "route: $markers router markers, $antenna_nets nets over the antenna ratio"

# Save the routes before extraction, which drops the router's patches
write_db $build/routed.odb

# Time on the extracted routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
set spef_base $build/routed
source $scripts/spef_corners.tcl
read_spef -corner slow $build/routed_slow.spef
read_spef -corner fast $build/routed_fast.spef
set stage route
source $scripts/stage_report.tcl
set summary [open $reports/route_summary.txt a]
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
