# Top ECO on the final routes

source [file join [file dirname [info script]] top_load.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set build [file dirname $::env(STAGE_OUT)]
set out [file rootname $::env(STAGE_OUT)]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the previous round's extraction for each corner
set spef_base [file rootname $::env(STAGE_IN)]
foreach corner $corners {
  if {![file exists ${spef_base}_$corner.spef]} {
    error "top: $::env(STAGE_IN) has no extraction for $corner beside it"
  }
  read_spef -corner $corner ${spef_base}_$corner.spef
}
budget_partition_inputs
puts [format "top: setup %.3f ns, hold %.3f ns before the ECO" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note each cell's place and size
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Balance the partitions' clock pins on the routed extraction
# The four branches of the top's trunk are built alike and balanced at
# placement, where the pins' arrivals lay within 0.011 ns, but the routes
# differ: in the fifth pass the east pins (u_part2, u_part3) came 0.035 and
# 0.046 ns after the west ones at the slow corner, and that difference
# added to the clock skew across both levels. Each pin more than
# CTS_PIN_TOLERANCE ns before the latest tries one smaller size of the two
# buffers that feed it alone, and keeps the one that brings it closest to
# the latest pin without passing it. A buf_8 in place of a buf_16 adds
# about 0.03 ns (clock_partN_1) or 0.06 ns (clock_partN_2).
proc part_pin_arrival {number} {
  sta::worst_slack_cmd max
  set pin [get_pins u_part$number/core_clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get [dict get $times core_clk] slow] * 1e9}]
}
set pin_arrivals [lmap number {0 1 2 3} {part_pin_arrival $number}]
set latest_pin [tcl::mathfunc::max {*}$pin_arrivals]
puts "top: partition clock pins at [join [lmap a $pin_arrivals {format %.3f $a}] {, }] ns before balancing"
foreach number {0 1 2 3} {
  set arrival [lindex $pin_arrivals $number]
  if {$latest_pin - $arrival <= $::env(CTS_PIN_TOLERANCE)} {
    continue
  }
  set best_gap [expr {$latest_pin - $arrival}]
  set best {}
  foreach name [list clock_part${number}_1 clock_part${number}_2] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "top: no trunk buffer $name"
    }
    set original [[$inst getMaster] getName]
    foreach master {sg13g2_buf_8 sg13g2_buf_4} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set trial [part_pin_arrival $number]
      set gap [expr {$latest_pin - $trial}]
      if {$gap >= -0.005 && $gap < $best_gap} {
        set best_gap $gap
        set best [list $name $master]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $original]
  }
  if {[llength $best] > 0} {
    lassign $best name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts [format "top: u_part%d pin from %.3f to %.3f ns with %s as %s" $number $arrival [part_pin_arrival $number] $name $master]
  }
}
puts "top: partition clock pins at [join [lmap number {0 1 2 3} {format %.3f [part_pin_arrival $number]}] {, }] ns after balancing"

# Find the drivers near their capacitance limit
# repair_design estimates wires and passes over these routed nets, so each
# driver gets a buffer beside it for the loads more than 20 um away. The
# repairs leave many data drivers at 0.28 to 0.30 pF against 0.30 pF, and
# sign-off's own extraction read 300.1 fF on one that this session's
# extraction put under the limit, and the ECO's own reroute took a register
# input from under 90% to 101% of its slew limit in release 1.1, so drivers
# above 80% of their limit count.
# Clock nets are left to the tree.
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 2000 -digits 5
set capacitance_report [sta::redirect_string_end]
set heavy_drivers {}
foreach line [split $capacitance_report "\n"] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit load]} {
    continue
  }
  if {$load <= 0.8 * $limit} {
    continue
  }
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  lappend heavy_drivers $name
}
set heavy_drivers [lsort -unique $heavy_drivers]
puts "top: [llength $heavy_drivers] drivers above 80% of their capacitance limit"

# Add the drivers of pins near their slew limit
# The repair before the ECO left a register input at 2.28 ns against
# 2.51 ns on the routes of a trial, which its estimate had read as met.
sta::redirect_string_begin
report_check_types -max_slew -max_count 2000 -digits 5
set slew_report [sta::redirect_string_end]
set slow_loads 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit slew]} {
    continue
  }
  if {$slew <= 0.8 * $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lappend heavy_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  incr slow_loads
}
set heavy_drivers [lsort -unique $heavy_drivers]
puts "top: $slow_loads pins above 80% of their slew limit, [llength $heavy_drivers] drivers to buffer in all"

# Buffer the far loads of a driver
proc buffer_far_loads {name prefix index} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set far {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > 20 * $::dbu} {
      lappend far [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  if {[llength $far] == 0} {
    puts "top: $name has no load more than 20 um away, left to the repair"
    return 0
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
  return 1
}

# Buffer the far loads of each heavy driver
set load_buffers 0
foreach name $heavy_drivers {
  incr load_buffers [buffer_far_loads $name eco_load $load_buffers]
}
puts "top: $load_buffers buffers put after heavy drivers"

# Buffer slow wires on the paths that miss
# Setup repair left a 2-input gate driving 0.385 pF of wire to a spill
# macro's input register (1.89 ns of slew, 1.52 ns of delay), and its own
# estimate then read the path as met. Each driver on a functional path
# within 0.05 ns of missing on the routed extraction whose output slew is
# over 1.0 ns gets a buffer beside it for its far loads, before the repair.
set_case_analysis 0 [get_ports scan_en]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.05 -fields {slew} -digits 3
set path_report [sta::redirect_string_end]
set slow_drivers {}
foreach line [split $path_report "\n"] {
  if {![regexp {^\s+([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(\S+\)$} $line -> slew name]} {
    continue
  }
  if {$slew <= 1.0} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  lappend slow_drivers $name
}
set slow_drivers [lsort -unique $slow_drivers]
set slow_buffers 0
foreach name $slow_drivers {
  incr slow_buffers [buffer_far_loads $name eco_slow $slow_buffers]
}
puts "top: $slow_buffers buffers put after [llength $slow_drivers] slow drivers on missing paths"

# Upsize weak buffers on the near paths
# Placement left three sg13g2_buf_1 in a row on link 0's path into
# read_written, one of them driving 96 fF in 0.59 ns. The repair passed
# them over while it worked on worse endpoints, and the reroute of the
# block-pin nets then took the last 0.03 ns of that path's margin. Each
# buf_1 or buf_2 on a functional path within 0.1 ns of missing that
# drives more than 30 fF becomes a buf_4.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1 -fields {cap slew} -digits 3
set near_report [sta::redirect_string_end]
set weak_limit [sta::capacitance_sta_ui 30e-15]
set weak_buffers {}
foreach line [split $near_report "\n"] {
  if {![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)/X\s+\(sg13g2_buf_[12]\)$} $line -> load name]} {
    continue
  }
  if {$load > $weak_limit} {
    lappend weak_buffers $name
  }
}
set weak_buffers [lsort -unique $weak_buffers]
foreach name $weak_buffers {
  replace_cell [get_cells $name] sg13g2_buf_4
}
puts "top: [llength $weak_buffers] weak buffers on near paths made sg13g2_buf_4"
unset_case_analysis [get_ports scan_en]

# Repair hold in shift and capture on the routed parasitics
time_test_mode 1
puts [format "top: test-mode hold %.3f ns before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
time_test_mode 0

# Repair setup with scan_en held low, then hold in the flow's mode
# In the flow's mode scan_en is timed at the functional period, and the
# partition's view sets it up 1.97 ns early, so setup repair chased those
# pins. Sign-off times scan_en only in the shift mode at 40 ns. On the
# second pass's database repair_timing also stopped with RSZ-0074 (no
# global route tree for a net that the hold repair had split); the stage
# reports such a stop and goes on, and sign-off judges what is left.
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100} message]} {
  puts "top: setup repair stopped: $message"
}

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
puts [format "top: setup %.3f ns, hold %.3f ns after the edits" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
legalize_changed $before

# Join each macro input's fixed diode to the net that now reaches its pin,
# and route both nets again
source [file join [file dirname [info script]] macro_diodes.tcl]
foreach net [macro_diodes::reconnect $block fmu_part] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Unroute the nets of new, moved and resized cells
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
puts "top: $changed cells new, moved or resized by the ECO"

# Route the changes and repair antennas
unroute_boundary_nets
global_route -end_incremental -congestion_report_file $::env(TOP_REPORTS)/congestion_eco.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detail_route eco

# Write the database, netlist and DEF before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_verilog $out.v
write_def $out.def

# Extract, scale to the corners and time
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_base $out
write_spef $spef_base.spef
source [file join [file dirname [info script]] spef_corners.tcl]
foreach corner $corners {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
source [file join [file dirname [info script]] top_timing.tcl]
