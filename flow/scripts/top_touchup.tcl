# Top touch-up on the ECO's routes
#
# The ECO stage repairs on the previous extraction and then routes its
# changes again, together with every net at a block pin or port. That
# reroute can lengthen nets that no repair looked at: in the run of
# 2026-12-28 a sg13g2_buf_1 whose net had 0.17 pF on the repaired routes
# drove 0.50 pF after the ECO's reroute (a detour round a partition), and
# three functional paths through such wires missed setup by up to
# 0.065 ns. This stage reads the ECO's own extraction and changes only the
# cells that it names:
#   - a driver whose load or whose loads' slew is above 80% of its limit
#     becomes a stronger buffer or inverter, or gets a sg13g2_buf_8 beside
#     it for all its loads;
#   - a sg13g2_buf_1 or sg13g2_buf_2 on a functional path within 0.1 ns of
#     missing setup that drives more than 30 fF becomes a sg13g2_buf_4, and
#     the repair then sizes what is left;
#   - every ring output gets a delay cell ahead of its port buffer (see
#     below);
#   - a gate input over the antenna ratio on the routes gets a diode beside
#     it, and a buffer there is made a sg13g2_buf_8, whose larger gate
#     lowers the ratio.
# Every other cell stays where it is: the cells that the stage does not
# change are locked while the new and resized ones are legalized.

source [file join [file dirname [info script]] top_load.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set build [file dirname $::env(STAGE_OUT)]
set out [file rootname $::env(STAGE_OUT)]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the ECO's extraction for each corner
set spef_base [file rootname $::env(STAGE_IN)]
foreach corner $corners {
  if {![file exists ${spef_base}_$corner.spef]} {
    error "touchup: $::env(STAGE_IN) has no extraction for $corner beside it"
  }
  read_spef -corner $corner ${spef_base}_$corner.spef
}
budget_partition_inputs

proc functional_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  return $slack
}
# Find a pin in the database by the name that a report gives
proc db_iterm {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm [string map {\\ {}} $name]]
  }
  if {$iterm eq "NULL"} {
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} {
      set iterm [sta::sta_to_db_pin $pin]
    }
  }
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "touchup: no pin $name in the database"
  }
  return $iterm
}
puts [format "touchup: functional setup %.3f ns, hold %.3f ns before the edits" \
  [functional_setup] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note each cell's place and size
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Find the gate inputs over the antenna ratio on the routes
# The report lists each net, then each of its gate pins with the layers
# under it; a layer line that ends in (VIOLATED) marks the pin.
check_antennas -report_file $::env(TOP_REPORTS)/touchup_antenna_before.rpt
set antenna_pins {}
set channel [open $::env(TOP_REPORTS)/touchup_antenna_before.rpt]
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
    set pin [list [string map {\\ {}} $name] $master]
  } elseif {[regexp {\(VIOLATED\)} $line]} {
    if {$pin eq ""} {
      error "touchup: a violation before any pin in touchup_antenna_before.rpt"
    }
    lappend antenna_pins $pin
  }
}
close $channel
set antenna_pins [lsort -unique $antenna_pins]
if {[llength $antenna_pins] != 0 && [ant::antenna_violation_count] == 0} {
  error "touchup: the antenna report lists pins but the check counted no net"
}
puts "touchup: [llength $antenna_pins] gate pins over the antenna ratio"

remove_fillers
global_route -start_incremental

# Give each such pin a diode, and a buffer there a larger gate
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach entry $antenna_pins {
  lassign $entry name master
  set iterm [db_iterm $name]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster sg13g2_buf_8]
    puts "touchup: [$inst getName] made sg13g2_buf_8 for its input's antenna ratio"
  }
  lassign [$inst getLocation] x y
  set diode [odb::dbInst_create $block $diode_master touchup_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "touchup: $diodes diodes put beside gate pins over the antenna ratio"

# Strengthen the drivers near a slew or capacitance limit
# A buffer or an inverter takes the smallest larger size whose
# capacitance limit is at least four times its load (the limits scale with
# the size); any other driver gets a sg13g2_buf_8 beside it for all its
# loads. Clock nets, macros and partitions are left as they are.
proc limit_report {kind} {
  sta::redirect_string_begin
  report_check_types $kind -max_count 5000 -digits 5
  return [sta::redirect_string_end]
}
set driver_loads [dict create]
set near_drivers [dict create]
foreach line [split [limit_report -max_capacitance] "\n"] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit load]} {
    continue
  }
  set iterm [db_iterm $name]
  set inst_name [[$iterm getInst] getName]
  dict set driver_loads $inst_name [list $limit $load]
  if {$load <= 0.8 * $limit || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  dict set near_drivers $inst_name [$iterm getNet]
}
foreach line [split [limit_report -max_slew] "\n"] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit slew]} {
    continue
  }
  if {$slew <= 0.8 * $limit} {
    continue
  }
  set net [[db_iterm $name] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict set near_drivers [[$driver getInst] getName] $net
}
puts "touchup: [dict size $near_drivers] drivers near a slew or capacitance limit"

set resized 0
set buffered 0
dict for {name net} $near_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts "touchup: $name is a macro or a partition, left as it is"
    continue
  }
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
    set chosen sg13g2_${kind}_16
    if {[dict exists $driver_loads $name]} {
      lassign [dict get $driver_loads $name] limit load
      foreach candidate {4 8 16} {
        if {$candidate > $size && 4 * $load <= $limit * $candidate / $size} {
          set chosen sg13g2_${kind}_$candidate
          break
        }
      }
    } else {
      set chosen sg13g2_${kind}_8
    }
    if {$chosen ne $master && [$db findMaster $chosen] ne "NULL"} {
      $inst swapMaster [$db findMaster $chosen]
      puts "touchup: $name from $master to $chosen"
      incr resized
    }
    continue
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    puts "touchup: $name drives a port or no cell, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name touchup_load_buffer_$buffered -net_name touchup_load_net_$buffered
  puts "touchup: $name ($master) given touchup_load_buffer_$buffered for [llength $loads] loads"
  incr buffered
}
puts "touchup: $resized drivers resized, $buffered buffers put after drivers"

# Delay the ring outputs
# In shift and capture the ring registers run on core_clk behind the ring
# clock mux and its delay line, and their outputs are held to 0 ns after
# the mean register clock arrival. Flat timing of both levels, whose mean
# counts the partitions' registers, read the ring outputs' hold at the
# fast corner down to -0.014 ns in the run of 2026-12-28. A delay cell
# ahead of each port buffer adds about 0.1 ns there; the ring ports have
# 16 ns of the 40 ns ring clock outside the block, so setup has room.
set ring_delays 0
foreach port [get_ports {ring_out_data[*] ring_out_frame}] {
  set port_name [get_full_name $port]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set port_driver [$port_net getFirstOutput]
  if {$port_driver eq "NULL"} {
    error "touchup: nothing drives $port_name"
  }
  set buffer [$port_driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL"} {
    error "touchup: $port_name is driven by [$buffer getName], which has no input A"
  }
  lassign [$input getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 \
    -load_pins [list [sta::find_pin "[$buffer getName]/A"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name touchup_ring_delay_$ring_delays -net_name touchup_ring_delay_net_$ring_delays
  incr ring_delays
}
puts "touchup: $ring_delays ring outputs given a delay cell"

# Upsize weak buffers on the near functional paths, then repair setup
set_case_analysis 0 [get_ports scan_en]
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
  [$block findInst $name] swapMaster [$db findMaster sg13g2_buf_4]
}
puts "touchup: [llength $weak_buffers] weak buffers on near paths made sg13g2_buf_4"
if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100} message]} {
  puts "touchup: setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]

# Repair hold in test mode and in the flow's mode
time_test_mode 1
puts [format "touchup: test-mode hold %.3f ns before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
time_test_mode 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
puts [format "touchup: functional setup %.3f ns, hold %.3f ns after the edits" \
  [functional_setup] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legalize the new and resized cells around the locked rest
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
puts "touchup: $changed cells new, moved or resized"

# Route the changes and repair antennas
unroute_boundary_nets
global_route -end_incremental -congestion_report_file $::env(TOP_REPORTS)/congestion_touchup.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detail_route touchup

# Every memory macro input keeps a diode beside it
source [file join [file dirname [info script]] macro_diodes.tcl]
set unguarded [unguarded_macro_inputs $block fmu_part]
puts "touchup: [llength $unguarded] macro inputs without a diode beside them"
foreach pin $unguarded {
  puts "touchup: no diode beside $pin"
}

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
puts [format "touchup: functional setup %.3f ns on the new extraction" [functional_setup]]
source [file join [file dirname [info script]] top_timing.tcl]
