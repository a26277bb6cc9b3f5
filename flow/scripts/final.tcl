# Partition timing repair and hand-off views

# One round of repair on a routed database
# PART_FINAL_IN names the routed database and its extraction (routed, or
# the previous round's output) and PART_FINAL_OUT the files written. The
# final stage runs two rounds: the first on the route stage's extraction,
# the second on the first round's own extraction, which times the nets
# that the first round made.
set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
set in [expr {[info exists ::env(PART_FINAL_IN)] ? $::env(PART_FINAL_IN) : "routed"}]
set out [expr {[info exists ::env(PART_FINAL_OUT)] ? $::env(PART_FINAL_OUT) : "final"}]
source $scripts/corners.tcl
read_db $build/$in.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1

# The gate pins that an antenna report names
# check_antennas writes "Net: NAME" and, under it, "Pin: INSTANCE/PIN
# (MASTER)" for each gate over the ratio. A pin that cannot be found in
# the database stops the stage.
proc antenna_report_pins {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set pins {}
  set seen [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*Pin:\s+(\S+)} $line -> full]} continue
    if {[dict exists $seen $full]} continue
    dict set seen $full 1
    set slash [string last / $full]
    set inst_name [string range $full 0 [expr {$slash - 1}]]
    set pin_name [string range $full [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      close $handle
      error "final: the antenna report's pin $full is not in the database"
    }
    lappend pins [$inst findITerm $pin_name]
  }
  close $handle
  return $pins
}

# The gate pins under the Metal1 shapes that flow/scripts/antenna_gates.py
# wrote for the gates that the GDS antenna check marks
# Each line gives a gate's centre and a Metal1 shape's box in um. The pin
# is the input of a cell there whose shape overlaps the box. A box that
# meets no input pin stops the stage.
proc antenna_gate_pins {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set pins {}
  set seen [dict create]
  foreach line $lines {
    if {[llength $line] != 6} {
      error "final: cannot read the gate line '$line' of $file"
    }
    lassign [lmap value $line {expr {round($value * $dbu)}}] gx gy x1 y1 x2 y2
    set found 0
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMax] <= $x1 || [$ibox xMin] >= $x2 || [$ibox yMax] <= $y1 || [$ibox yMin] >= $y2} continue
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pbox [$iterm getBBox]
        if {[$pbox xMax] <= $x1 || [$pbox xMin] >= $x2 || [$pbox yMax] <= $y1 || [$pbox yMin] >= $y2} continue
        set found 1
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        puts "final: the GDS antenna check marks a gate of $name"
        lappend pins $iterm
      }
    }
    if {!$found} {
      error "final: no input pin lies under the Metal1 shape of the gate line '$line'"
    }
  }
  return $pins
}

# One antenna ECO: a diode beside each pin, the nets of the diodes and of
# any cell that legalizing moves unrouted, and the router joining them
# again
proc antenna_diode_eco {pins tag} {
  set block [ord::get_db_block]
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set added 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "${::out}_antenna_${tag}_$added"
    set diode_inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $diode_inst setLocation $x $y
    $diode_inst setPlacementStatus PLACED
    [$diode_inst findITerm A] connect [$iterm getNet]
    incr added
  }
  global_connect
  detailed_placement
  set unrouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "antennas: $added diodes placed, $unrouted nets unrouted"
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $::build/reports/${::out}_drc.rpt \
    -verbose 1
}

# Repair the antennas left on the routes
# repair_antennas on these routes, with three iterations and jumpers or
# with one iteration and diodes only, stopped the router's connectivity
# check (DRT-0206) after it had repaired 24 nets. Each round is therefore
# an ECO of the same kind as the timing repair: a diode beside each gate
# pin that the check reports, the nets of the diodes and of any cell that
# legalizing moves unrouted, and the router joining them again.
proc antenna_rounds {{prefix ""}} {
  set reports $::build/reports/${::out}_${prefix}antenna_round
  check_antennas -report_file ${reports}0.rpt
  for {set round 1} {$round <= 3 && [ant::antenna_violation_count]} {incr round} {
    puts "antennas: round $round, [ant::antenna_violation_count] nets over the antenna ratio, repairing"
    set pins [antenna_report_pins $reports[expr {$round - 1}].rpt]
    if {![llength $pins]} {
      error "final: the antenna report of round [expr {$round - 1}] names no pin"
    }
    antenna_diode_eco $pins $prefix$round
    check_antennas -report_file $reports$round.rpt
  }
}

# Read the routed slack
# The route stage's parasitics are read for each corner. Extraction in a
# session with two corners annotated the clock about 0.6 ns short of a
# one-corner session, and extraction also drops the router's patches, so
# this session extracts only after the views are written. The constraints
# come after the parasitics, so that the port budgets count from a register
# that at_mean_arrival picks on the routed clock tree, as in sign-off: read
# before them, on release 1.1's routes, it picked one 0.041 ns later at the
# fast corner than sign-off's, and the partition kept +0.039 ns of its
# 0.08 ns hold margin. The parasitics are read again after the constraints,
# since the timer misjudges a later set_load until then.
read_spef -corner slow $build/${in}_slow.spef
read_spef -corner fast $build/${in}_fast.spef
read_sdc $::env(PART_SDC)
read_spef -corner slow $build/${in}_slow.spef
read_spef -corner fast $build/${in}_fast.spef
set stage $in
source $scripts/stage_report.tcl
set setup_miss 0
set hold_miss 0
foreach corner {slow fast} {
  if {[sta::worst_slack_scene [sta::find_scene $corner] max] < 0.05} {
    set setup_miss 1
  }
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0.09} {
    set hold_miss 1
  }
}

# Repair the misses left on the routes
# Repair reads the route stage's parasitics. New nets have none until they
# are routed, so slew and capacitance keep a 20% margin, setup 0.1 ns and
# hold 0.10 ns. A round repairs once setup is within 0.05 ns or hold within
# 0.09 ns. Hold keeps more than the 0.03 ns by which a machine's tools were
# seen to differ, on top of the 0.04 ns between the flow's extraction and
# sign-off's. New and moved cells' nets lose their wires, and the router
# joins them again. PART_ECO=0 skips the repair, which gives the top its
# views one detailed route sooner.
set repair [expr {![info exists ::env(PART_ECO)] || $::env(PART_ECO)}]
# A pin within 10% of its slew or capacitance limit calls for the repair
source $scripts/electrical.tcl
set electrical_near [electrical_near_limits $in 0.9]
if {[llength $electrical_near]} {
  set setup_miss 1
}

# Find the register clock pins with a slow edge
# Sign-off holds register clock pins to 150 ps at the typical corner. A
# leaf of the ingest gate's tree reached a drop-count register 1 mm from
# its buffer (207 ps at typical), so each such pin and its close neighbours
# get a buffer of their own beside them. The limit is taken at the slow
# corner, which leaves a margin.
set clock_slew_limit 0.15
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  if {$slew > $clock_slew_limit} {
    lappend slow_clock_pins $pin
  }
}
if {[llength $slow_clock_pins]} {
  puts "final: [llength $slow_clock_pins] register clock pins over $clock_slew_limit ns at the slow corner"
  set setup_miss 1
}
if {($setup_miss || $hold_miss) && !$repair} {
  puts "final: repair on the routes skipped (setup miss $setup_miss, hold miss $hold_miss)"
}
if {($setup_miss || $hold_miss) && $repair} {
  puts "final: repairing on the routes (setup miss $setup_miss, hold miss $hold_miss)"
  remove_fillers

  # Note each cell's place and size
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair and legalize
  # A size-1 buffer on a net without parasitics looked fast to the first
  # repair and read 0.68 ns once routed, so repair on the routes uses none.
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -start_incremental

  # Buffer the slow clock pins in groups of neighbours
  set taken [dict create]
  set leaf_buffers 0
  foreach pin $slow_clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $taken "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set group {}
    set sum_x 0
    set sum_y 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      lassign [$other getAvgXY] found other_x other_y
      set other_name "[[$other getInst] getName]/[[$other getMTerm] getName]"
      if {[dict exists $taken $other_name] || abs($other_x - $x) + abs($other_y - $y) > 60 * $dbu} continue
      dict set taken $other_name 1
      lappend group [sta::find_pin $other_name]
      incr sum_x $other_x
      incr sum_y $other_y
    }
    set count [llength $group]
    if {$count == 0} {
      error "final: no clock pin found beside [get_full_name $pin]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name ${out}_clock_buffer_$leaf_buffers -net_name ${out}_clock_net_$leaf_buffers
    incr leaf_buffers
  }
  puts "final: $leaf_buffers buffers put beside slow clock pins"
  repair_design -slew_margin 20 -cap_margin 20

  # Buffer the macro pins near their slew limit
  # repair_design sees no wire parasitics on the routed database (EST-0027).
  # It left a hold delay cell in the east channel driving a table's data pin
  # through a long wire, 0.681 ns against the pin's 0.595 ns.
  set pin_buffers 0
  foreach entry $electrical_near {
    lassign $entry class name
    if {$class ne "slew"} continue
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${out}_pin_buffer_$pin_buffers -net_name ${out}_pin_net_$pin_buffers
    incr pin_buffers
  }
  puts "final: $pin_buffers macro pins near their slew limit buffered"
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.10 -max_buffer_percent 10
  source $scripts/repair_test_mode.tcl
  # A buffer that this repair puts on a table input's net leaves the pin's
  # fixed diode on the old net: join each diode to its pin's net, and route
  # both nets again.
  source $scripts/macro_diodes.tcl
  set diode_nets [macro_diodes::reconnect $block {}]
  puts "final: [llength $diode_nets] nets changed by joining table diodes to their pins"
  puts "final: placed [macro_input_diodes $block 10.0 {} $macro_diodes::reach] diodes at table inputs after the repair"
  global_connect
  detailed_placement

  # Unroute the nets of new, moved and resized cells
  set unrouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  foreach net $diode_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "final: $unrouted nets unrouted for the repair"

  # Route the changes
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $build/reports/${out}_drc.rpt \
    -verbose 1
  set stage $out
  # Repair the antennas left on the routes
  antenna_rounds
  check_antennas -report_file $build/reports/${out}_antenna.rpt
  puts "final: [drt::detailed_route_num_drvs] router markers, [ant::antenna_violation_count] nets over the antenna ratio after repair"
}

# Diodes at the gates that the GDS antenna check marks
# OpenROAD's antenna model counts a net's driver on every layer, and the
# check of the GDS (scripts/gds_antenna.sh) counts it only on the layers
# that join it to the gate from below. PART_ANTENNA_GATES names the file
# of Metal1 shapes that flow/scripts/antenna_gates.py found under the
# check's markers, and PART_ANTENNA_ROUND the round of that repair.
if {[info exists ::env(PART_ANTENNA_GATES)]} {
  set gds_round $::env(PART_ANTENNA_ROUND)
  set pins [antenna_gate_pins $::env(PART_ANTENNA_GATES)]
  if {![llength $pins]} {
    error "final: $::env(PART_ANTENNA_GATES) names no gate"
  }
  puts "final: diodes at [llength $pins] pins that the GDS antenna check marks (round $gds_round)"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  antenna_diode_eco $pins gds$gds_round
  antenna_rounds gds${gds_round}_
  check_antennas -report_file $build/reports/${out}_antenna.rpt
  puts "final: [drt::detailed_route_num_drvs] router markers, [ant::antenna_violation_count] nets over the antenna ratio after the GDS round"
}

# Every table input keeps a diode beside it
source $scripts/macro_diodes.tcl
set unguarded [unguarded_macro_inputs $block {}]
puts "final: [llength $unguarded] table inputs without a diode beside them"
foreach pin $unguarded {
  puts "final: no diode beside $pin"
}

# Write the database, netlist and DEF
write_db $build/$out.odb
write_verilog $build/$out.v
write_def $build/$out.def

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$out.spef
set spef_base $build/$out
source $scripts/spef_corners.tcl
read_spef -corner slow $build/${out}_slow.spef
read_spef -corner fast $build/${out}_fast.spef

# Report the round's timing and electrical margins
set stage $out
source $scripts/stage_report.tcl
electrical_near_limits $out 0.9
read_pin_loads $out
