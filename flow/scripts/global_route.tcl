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
# can see it. A diode is placed beside the first cell of each input net.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set first [[lindex $iterms 0] getInst]
  lassign [$first getLocation] x y
  set inst [odb::dbInst_create $block $diode "input_diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "global_route: placed $diodes input diodes"
global_connect

# Repair the new nets and legalize
# Repair runs on placement parasitics, because on global routes each hold
# buffer reroutes its neighbourhood and a few dozen took over five minutes.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 30
source $scripts/repair_test_mode.tcl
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

# Time on the global routes
estimate_parasitics -global_routing
set stage global_route
source $scripts/stage_report.tcl

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

write_db $build/grouted.odb
