# Top timing repair on the routes and hand-off files

source [file join [file dirname [info script]] top_load.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set build [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time on the routed stage's extraction, read for each corner
set routed_spef [file rootname $::env(STAGE_IN)].spef
if {![file exists $routed_spef]} {
  error "top: $::env(STAGE_IN) has no extraction beside it ($routed_spef)"
}
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "top: routed setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]

# Repair the last misses on the routed database
# The nets of new, moved or resized cells lose their wires and are routed
# again with those at block pins and ports, while every other wire stays.
if {$setup_worst < 0 || $hold_worst < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -match_cell_footprint
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  detailed_placement
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "top: $changed cells new, moved or resized by the repair"
  unroute_boundary_nets
  global_route -end_incremental -congestion_report_file $::env(TOP_REPORTS)/congestion_final.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detail_route final
}

# Write the database, netlist and DEF before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_verilog $build/final.v
write_def $build/final.def

# Extract and write the parasitics
# The platform's rules hold one nominal corner, so one SPEF serves both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# Report the final timing
source [file join [file dirname [info script]] top_timing.tcl]
