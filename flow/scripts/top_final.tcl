# Top timing repair on the routes and hand-off files

source [file join [file dirname [info script]] top_load.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time on the routed stage's extraction, scaled to each corner
# The platform's rules are nominal, and sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 at the fast one. Repair on the
# nominal file left 218 setup misses at sign-off's slow corner.
set spef_base [file rootname $::env(STAGE_IN)]
if {![file exists $spef_base.spef]} {
  error "top: $::env(STAGE_IN) has no extraction beside it ($spef_base.spef)"
}
source [file join [file dirname [info script]] spef_corners.tcl]
foreach corner $corners {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
time_test_mode 1
set test_hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
time_test_mode 0
puts [format "top: routed setup %.3f ns, hold %.3f ns, test-mode hold %.3f ns" $setup_worst $hold_worst $test_hold_worst]

# Repair the last misses on the routed database
# The nets of new, moved or resized cells lose their wires and are routed
# again with those at block pins and ports, while every other wire stays.
source [file join [file dirname [info script]] electrical.tcl]
set electrical_miss [llength [electrical_near_limits top 0.9]]

# Find the register clock pins with a slow edge
# Sign-off holds register clock pins to 150 ps at the typical corner. The
# tree builder left some ring-clock leaves over 1 mm long, so each such pin
# and its close neighbours get a buffer of their own beside them.
set clock_slew_limit 0.15
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  if {$slew > $clock_slew_limit} {
    lappend slow_clock_pins $pin
  }
}
puts "top: [llength $slow_clock_pins] register clock pins over $clock_slew_limit ns at the slow corner"

if {$setup_worst < 0 || $hold_worst < 0 || $test_hold_worst < 0 || $electrical_miss > 0 || [llength $slow_clock_pins] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental

  # Buffer the slow clock pins in groups of neighbours
  set dbu [$block getDbUnitsPerMicron]
  set taken [dict create]
  set leaf_buffers 0
  foreach pin $slow_clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $taken "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set group {}
    set sum_x 0
    set sum_y 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      set other_name "[[$other getInst] getName]/[[$other getMTerm] getName]"
      if {[dict exists $taken $other_name] || abs($other_x - $x) + abs($other_y - $y) > 60 * $dbu} {
        continue
      }
      dict set taken $other_name 1
      lappend group [sta::find_pin $other_name]
      incr sum_x $other_x
      incr sum_y $other_y
    }
    set count [llength $group]
    if {$count == 0} {
      error "top: no clock pin found beside [get_full_name $pin]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name clock_leaf_buffer_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
    incr leaf_buffers
  }
  puts "top: $leaf_buffers buffers put beside slow clock pins"

  # The test pins' nets are repaired free of the flow mode's case
  # analysis, since mbist_mode drives the macros' BIST_EN across the die.
  # Size-1 buffers on nets without parasitics look fast until routed, so
  # repair on the routes uses none.
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
  unset_case_analysis [get_ports {test_mode mbist_mode}]
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {test_mode mbist_mode}]
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
  repair_setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5

  # Repair hold in shift and capture
  time_test_mode 1
  puts [format "top: test-mode hold %.3f ns before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  time_test_mode 0
  puts [format "top: flow-mode setup %.3f ns, hold %.3f ns after repair" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  legalize_changed $before
  # Join each macro input's fixed diode to the net that now reaches its pin,
  # and route both nets again
  source [file join [file dirname [info script]] macro_diodes.tcl]
  foreach net [macro_diodes::reconnect $block fmu_part] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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
write_verilog [file rootname $::env(STAGE_OUT)].v
write_def [file rootname $::env(STAGE_OUT)].def

# Extract and write the parasitics
# The platform's rules hold one nominal corner, which is scaled to each of
# sign-off's corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_base [file rootname $::env(STAGE_OUT)]
write_spef $spef_base.spef
source [file join [file dirname [info script]] spef_corners.tcl]
foreach corner $corners {
  read_spef -corner $corner ${spef_base}_$corner.spef
}

# Report the final timing
source [file join [file dirname [info script]] top_timing.tcl]
