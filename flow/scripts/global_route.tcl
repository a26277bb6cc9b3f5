# Partition global routing

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/corners.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Send nets past the lower table through the east channel
# Metal2 to Metal4 are blocked over the tables. A net with pins both above
# and below the lower table, and none east of it, must go round through the
# channel, and the global router left some of them over the table with
# overflow. Each gets a buffer in the channel that drives the pins on the
# far side, the largest buffer on a clock net. The lower table's own pins
# face south and count as south.
# The edits are made before the timer builds its graph.
set table [[$block findInst u_table1/u_macro] getBBox]
set channel_x [expr {[$table xMax] + 20 * $dbu}]
set channel_y [expr {([$table yMin] + [$table yMax]) / 2}]
set south_limit [expr {[$table yMin] + 10 * $dbu}]
set detours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  set north {}
  set south {}
  set east 0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$table xMax]} {
      set east 1
      break
    }
    if {$y > [$table yMax]} {
      lappend north $pin
    } elseif {$y < $south_limit} {
      lappend south $pin
    }
  }
  if {$east || ![llength $north] || ![llength $south]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  set far [expr {$driver in $north ? $south : $north}]
  set buffer_master [[ord::get_db] findMaster [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_16" : "sg13g2_buf_4"}]]
  set inst [odb::dbInst_create $block $buffer_master "channel_buffer_$detours"]
  set far_net [odb::dbNet_create $block "channel_net_$detours"]
  $far_net setSigType [$net getSigType]
  foreach pin $far {
    $pin disconnect
    $pin connect $far_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $far_net
  $inst setLocation $channel_x [expr {$channel_y + ($detours % 20 - 10) * 2 * 3780}]
  $inst setPlacementStatus PLACED
  incr detours
}
puts "global_route: $detours nets sent through the east channel"

# Guard the inputs with diodes
# The top sees this partition through an abstract without antenna values,
# so a long top wire into an input pin breaks the rule where neither level
# can see it. A diode is placed beside each cell that an input net drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    set name "input_diode_[string map {\[ _ \] {}} [$bterm getName]]"
    if {[incr count] > 1} {
      append name _$count
    }
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
  }
}
puts "global_route: placed $diodes input diodes"
global_connect

# Repair the new nets and legalize
# Repair runs on placement parasitics, because on global routes each hold
# buffer reroutes its neighbourhood and a few dozen took over five minutes.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement

# Move late clock branches up their buffer chains
# The tree was balanced for a straight wire across the lower table, and a
# clock net that goes round through the east channel reaches its far side
# later: on the fourth pass's routes the 218 registers in the band above
# that table arrived at 2.53 to 2.70 ns, against 2.12 to 2.50 ns for
# nearly all the others, and set the skew across both levels. As with the
# tables' clock pins at the tree, the input of each clock buffer in the
# channel, and of each clock gate, whose registers arrive more than
# 0.05 ns after the mean of the others moves up the buffers that drive it,
# to the net whose arrival brings its registers' mean nearest the others'.
# The walk stops at a channel buffer, so that no move crosses the table.
proc clock_loads {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]] && $output ne ""} {
        lappend todo [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}
proc slow_latencies {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set found [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set clock_detours {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match channel_buffer_* [$inst getName]] && $master eq "sg13g2_buf_16"} {
    lappend clock_detours $inst
  } elseif {[string match sg13g2_slgcp* $master]} {
    lappend clock_gates $inst
  }
}
# Move each late branch up its buffer chain
# A move loads the net above it, so each pass judges afresh. The global
# routes see the detours that placement's estimate misjudges: on the
# fourth pass's placement the 4 ingest registers behind one detour read
# 0.01 ns early there and 0.22 ns late on the global routes.
proc rebalance_clock {pass estimate} {
  global clock_detours clock_gates
  foreach branch [concat $clock_detours $clock_gates] {
    set gate [string match sg13g2_slgcp* [[$branch getMaster] getName]]
    set input [$branch findITerm [expr {$gate ? "CLK" : "A"}]]
    set output [$branch findITerm [expr {$gate ? "GCLK" : "X"}]]
    set latencies [slow_latencies]
    set far {}
    foreach name [clock_loads [$output getNet]] {
      set name [string map {\\ {}} $name]
      if {[dict exists $latencies $name]} {
        lappend far [dict get $latencies $name]
        dict unset latencies $name
      }
    }
    if {![llength $far]} continue
    set rest [mean [dict values $latencies]]
    set far_mean [mean $far]
    if {$far_mean - $rest < 0.05} continue
    set input_name "[$branch getName]/[[$input getMTerm] getName]"
    set input_arrival [get_property [get_pins $input_name] arrival_max_rise]
    set best [$input getNet]
    set best_error [expr {abs($far_mean - $rest)}]
    set walk [$input getNet]
    while 1 {
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL"} break
      set driver [$driver getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || $driver in $clock_detours} break
      set walk [[$driver findITerm A] getNet]
      set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
      set error [expr {abs($far_mean - ($input_arrival - $arrival) - $rest)}]
      if {$error < $best_error} {
        set best $walk
        set best_error $error
      }
    }
    puts [format "global_route: %s, %s drives %d registers at a mean of %.3f ns, the others %.3f ns" \
      $pass [$branch getName] [llength $far] $far_mean $rest]
    if {$best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      estimate_parasitics $estimate
      puts [format "global_route: moved %s to %s, %.3f ns from the others' mean" $input_name [$best getName] $best_error]
    }
  }
}
rebalance_clock "placement pass 1" -placement
rebalance_clock "placement pass 2" -placement

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 30
source $scripts/repair_test_mode.tcl

# Keep the tables' inputs guarded by their diodes
# Each table input has a fixed diode beside it from the floorplan. A buffer
# that repair put on a table input's net leaves that diode on the old net,
# so each diode is joined to the net that reaches its pin, and any pin
# still without a diode within reach gets one.
source $scripts/macro_diodes.tcl
puts "global_route: [llength [macro_diodes::reconnect $block {}]] nets changed by joining table diodes to their pins"
set added [macro_input_diodes $block 10.0 {} $macro_diodes::reach]
puts "global_route: placed $added more diodes at table inputs"
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Set the routing layers
# Signals and the clock stay on Metal2 to Metal5, because TopMetal1 carries
# the grid. Metal2 and Metal3 keep room for pin access, which more than
# halves detailed routing against a flat adjustment. Every net between the
# band of table 0's registers and the logic below leaves the band at its
# east end, 80 um high. With the idle clock gates, 209 nets took the
# channel detour instead of 151, and at 0.5 on Metal3 and 0.15 on Metal5
# that mouth overflowed by 125. Both horizontal layers give up less there.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Route globally and stop on overflow
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# Move late clock branches again on the global routes
# Only the moved pins' nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
rebalance_clock "global route" -global_routing
global_route -end_incremental -congestion_report_file $build/reports/congestion_clock.rpt

# Time on the global routes
estimate_parasitics -global_routing
set stage global_route
source $scripts/stage_report.tcl

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

write_db $build/grouted.odb
