# Must-repair ECO on the final top

source [file join [file dirname [info script]] top_load.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set out [file rootname $::env(STAGE_OUT)]
set reports $::env(TOP_REPORTS)
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Find exactly one register by the start of its name
# The database escapes the brackets of a flattened name.
set register_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_ring.thresh_*} $name] || [string match {u_ll_output.*} $name]} {
    lappend register_names [list $name $inst]
  }
}
proc find_register {prefix} {
  set found {}
  foreach entry $::register_names {
    if {[string first $prefix [lindex $entry 0]] == 0} {
      lappend found [lindex $entry 1]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named ${prefix}*, not one"
  }
  return [lindex $found 0]
}

# Return the net on one pin of an instance
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Find the threshold copies
# A register that resets to 1 is a reset-to-0 flop between two inverters,
# so its Q holds the bit inverted (bit 3, as THRESH_DEFAULT is 0x08). Such a bit goes straight into the final
# NOR, and the true bits into the NANDs.
set threshold_bits [dict create]
foreach key {row col} {
  set true_bits {}
  set inverted_bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set inst [find_register "u_ring.thresh_${key}\[$bit\]\$_"]
    set net [pin_net $inst Q]
    if {![string match {sg13g2_*dfrbp*} [[$inst getMaster] getName]]} {
      error "eco: [$inst getName] is a [[$inst getMaster] getName], not a flop that resets to 0"
    }
    if {[string match {*_PN1P_} [$inst getName]]} {
      lappend inverted_bits $net
      set inverted_net $net
    } elseif {[string match {*_PN0P_} [$inst getName]]} {
      lappend true_bits $net
    } else {
      error "eco: [$inst getName] is neither a reset nor a set register"
    }
  }
  puts "eco: thresh_$key has [llength $true_bits] true and [llength $inverted_bits] inverted copies"
  # Stop on any other reset value, which the decode was not sized for
  if {[llength $inverted_bits] != 1 || [$inverted_net getName] ne [[pin_net [find_register "u_ring.thresh_${key}\[3\]\$_"] Q] getName]} {
    error "eco: thresh_$key is not inverted at bit 3 alone"
  }
  dict set threshold_bits $key [list $true_bits $inverted_bits]
}

# Find the output stage's nets
# ll_ready reaches the logic through its port buffer alone.
set ready_loads {}
set ready_port [$block findBTerm ll_ready]
if {$ready_port eq "NULL"} {
  error "eco: no port ll_ready"
}
foreach iterm [[$ready_port getNet] getITerms] {
  lappend ready_loads $iterm
}
if {[llength $ready_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
  error "eco: ll_ready does not feed exactly one buffer"
}
set ready_net [pin_net [[lindex $ready_loads 0] getInst] X]
set valid_net [pin_net [find_register "u_ll_output.ll_valid\$_"] Q]
set colmajor_d {}
set repair_d {}
set repair_registers {}
foreach lane {0 1} {
  lappend colmajor_d [pin_net [find_register "u_ll_output.ll_colmajor\[$lane\]\$_"] D]
  set register [find_register "u_ll_output.ll_repair\[$lane\]\$_"]
  lappend repair_registers $register
  lappend repair_d [pin_net $register D]
}
puts "eco: ll_ready after [[[lindex $ready_loads 0] getInst] getName] on [$ready_net getName], ll_valid on [$valid_net getName]"
foreach lane {0 1} {
  puts "eco: lane $lane colmajor D [[lindex $colmajor_d $lane] getName], must-repair D [[lindex $repair_d $lane] getName]"
}

# Read the start's extraction for each corner
set spef_base [file rootname $::env(STAGE_IN)]
foreach corner $corners {
  if {![file exists ${spef_base}_$corner.spef]} {
    error "eco: $::env(STAGE_IN) has no extraction for $corner beside it"
  }
  read_spef -corner $corner ${spef_base}_$corner.spef
}
budget_partition_inputs
source [file join [file dirname [info script]] electrical.tcl]
electrical_near_limits start 0.9

# Report setup and hold at each corner
# The flow's mode leaves scan_en free at the functional period, so the
# figures are given with scan_en held low as well.
proc report_slack {label} {
  foreach mode {flow scan_en=0} {
    if {$mode ne "flow"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner $::corners {
      set scene [sta::find_scene $corner]
      puts [format "eco: %s %s mode, %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $label $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
  }
  unset_case_analysis [get_ports scan_en]
}
report_slack "before the ECO,"

# Note the start's nets and cells
set touched {}
dict for {key bits} $threshold_bits {
  lappend touched {*}[lindex $bits 0] {*}[lindex $bits 1]
}
lappend touched $ready_net $valid_net {*}$colmajor_d {*}$repair_d
if {[llength [lsort -unique $touched]] != 22} {
  error "eco: [llength [lsort -unique $touched]] distinct start nets, not 22"
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
if {[$block findInst eco_load_nand] ne "NULL"} {
  error "eco: $::env(STAGE_IN) already holds the ECO's cells"
}

global_route -start_incremental

# Add a cell and connect its pins
proc add_cell {name master connections} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

# Build the all-ones decode of each threshold
# Seven true bits and one inverted one give a 4-input and a 3-input NAND
# and a 3-input NOR.
set eco_cells {}
set eco_nets {}
set off_nets [dict create]
dict for {key bits} $threshold_bits {
  lassign $bits true_bits inverted_bits
  set nor_inputs {}
  set index 0
  for {set first 0} {$first < [llength $true_bits]} {incr first 4} {
    set group [lrange $true_bits $first [expr {$first + 3}]]
    set size [llength $group]
    set net [add_net eco_${key}_part$index]
    set connections [list Y $net]
    foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] input $group {
      lappend connections $pin $input
    }
    add_cell eco_${key}_nand$index [dict get {2 sg13g2_nand2_1 3 sg13g2_nand3_1 4 sg13g2_nand4_1} $size] $connections
    lappend nor_inputs $net
    incr index
  }
  lappend nor_inputs {*}$inverted_bits
  set net [add_net eco_${key}_off]
  set connections [list Y $net]
  foreach pin [lrange {A B C D} 0 [expr {[llength $nor_inputs] - 1}]] input $nor_inputs {
    lappend connections $pin $input
  }
  add_cell eco_${key}_nor [dict get {2 sg13g2_nor2_1 3 sg13g2_nor3_1 4 sg13g2_nor4_1} [llength $nor_inputs]] $connections
  dict set off_nets $key $net
}

# Build the load term
set load_net [add_net eco_load]
add_cell eco_load_nand sg13g2_nand2b_1 [list A_N $ready_net B $valid_net Y $load_net]

# Gate each decode with the load
# The AND goes ahead of the lanes' mux, so that the late colmajor D input
# passes the mux and the last NOR alone. With the AND after the mux, lane
# 0's routed must-repair setup read -0.126 ns at the slow corner, where the
# colmajor D pin had 0.479 ns to spare.
set mask_nets [dict create]
foreach key {row col} {
  set net [add_net eco_${key}_mask]
  add_cell eco_${key}_and sg13g2_and2_1 [list A $load_net B [dict get $off_nets $key] X $net]
  dict set mask_nets $key $net
}

# Mask each lane's must-repair when its key order's threshold is all ones
foreach lane {0 1} {
  set mask_net [add_net eco_lane${lane}_mask]
  add_cell eco_lane${lane}_mux sg13g2_mux2_1 [list S [lindex $colmajor_d $lane] A0 [dict get $mask_nets row] \
    A1 [dict get $mask_nets col] X $mask_net]
  set d_net [add_net eco_lane${lane}_repair]
  add_cell eco_lane${lane}_nor sg13g2_nor2b_1 [list A $mask_net B_N [lindex $repair_d $lane] Y $d_net]
  set d_pin [[lindex $repair_registers $lane] findITerm D]
  $d_pin disconnect
  $d_pin connect $d_net
}
puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added"

# Find where each new cell would sit
# Each cell goes to the mean of the other pins on its nets, repeated until
# the chain of new cells settles. The lanes' cells leave out the masked
# decode nets, which have nanoseconds to spare: pulled toward the
# thresholds in a trial, the lane 0 mux stretched the late colmajor input
# to 230 um of wire and took its must-repair setup from +0.13 to -0.65 ns.
# The load term sits by the ll_ready port buffer alone, because ll_ready's
# paths into lane 1's list counters bind the top's setup: placed among its
# loads, the new pin and 175 um of wire took 0.08 ns of that margin.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc other_pins {inst} {
  set pins {}
  set skipped {}
  if {[string match eco_lane* [$inst getName]]} {
    set skipped $::slack_nets
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $skipped} {
      continue
    }
    if {[$inst getName] eq "eco_load_nand" && $net ne $::ready_net} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend pins $other
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
  }
  return $pins
}
set slack_nets [list [dict get $mask_nets row] [dict get $mask_nets col]]
set target [dict create]
foreach inst $eco_cells {
  dict set target [$inst getName] {}
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $eco_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [other_pins $inst] {
      if {[string match *dbBTerm* $pin]} {
        lassign [$pin getFirstPinLocation] found x y
      } else {
        set other [[$pin getInst] getName]
        if {[dict exists $target $other]} {
          set xy [dict get $target $other]
          if {$xy eq ""} {
            continue
          }
          lassign $xy x y
        } else {
          lassign [pin_xy $pin] x y
        }
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Delay the new branch of a path that misses the hold margin
# The new cells make a short path from ll_ready to the must-repair
# registers, which read 0.077 ns of hold at the fast corner against the
# margin of 0.09 ns in a trial. A delay cell goes ahead of the first new
# cell on each such path, where the setup paths through the lanes'
# colmajor inputs do not pass.
set hold_cells 0
foreach register $repair_registers {
  set pin [get_pins "[$register getName]/D"]
  set end [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  if {$end eq "" || [$end slack] * 1e9 >= $::env(HOLD_MARGIN)} {
    continue
  }
  set first ""
  foreach path_pin [lreverse [[$end path] pins]] {
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm ne "NULL" && [string match eco_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set first $path_pin
      break
    }
  }
  if {$first eq ""} {
    error "eco: the hold path to [$register getName]/D passes no new cell"
  }
  set inst [[sta::sta_to_db_pin $first] getInst]
  if {[string match eco_hold* [$inst getName]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $first]
  set early_net [$iterm getNet]
  set late_net [add_net eco_hold${hold_cells}_late]
  $iterm disconnect
  $iterm connect $late_net
  set buffer [add_cell eco_hold$hold_cells sg13g2_dlygate4sd3_1 [list A $early_net X $late_net]]
  dict set target [$buffer getName] [dict get $target [$inst getName]]
  puts [format "eco: hold %.3f ns at %s/D, delay cell %s from %s to %s" [expr {[$end slack] * 1e9}] \
    [$register getName] [$buffer getName] [$early_net getName] [get_full_name $first]]
  incr hold_cells
}
puts "eco: $hold_cells delay cells for hold"

# Collect the cells of each row
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $start_cells [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$master isFiller] $inst]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Put a cell in place of the nearest fillers that it fits
# Only a run of abutting fillers is taken, so the cell lands where the
# start had only fill, and the fillers under it are the only ones removed.
set removed_fillers {}
proc place_on_fillers {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y cells} $::row_cells {
    set distance_y [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$distance_y > 40 * $::row_height} {
      continue
    }
    set run {}
    foreach cell [concat [lsort -integer -index 0 $cells] [list {0 0 0 NULL}]] {
      lassign $cell low high filler other
      if {$filler && [llength $run] > 0 && $low == [lindex $run end 1]} {
        lappend run $cell
        continue
      }
      # Weigh each filler's left edge in the run just closed
      if {[llength $run] > 0} {
        set run_end [lindex $run end 1]
        foreach start $run {
          set left [lindex $start 0]
          if {$left + $width > $run_end} {
            break
          }
          set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $left $run]
          }
        }
      }
      set run {}
      if {$filler} {
        set run [list $cell]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fillers near [$inst getName] fits it"
  }
  lassign $best cost row_y left run
  set orient ""
  set kept {}
  foreach cell [dict get $::row_cells $row_y] {
    lassign $cell low high filler other
    if {$filler && $high > $left && $low < $left + $width} {
      set orient [$other getOrient]
      lappend ::removed_fillers "[$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
      continue
    }
    lappend kept $cell
  }
  lappend kept [list $left [expr {$left + $width}] 0 $inst]
  dict set ::row_cells $row_y $kept
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return [expr {double($cost) / $::dbu}]
}
foreach inst $eco_cells {
  lassign [dict get $target [$inst getName]] x y
  set cost [place_on_fillers $inst $x $y]
  puts [format "eco: %s (%s) at %.2f %.2f um, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] $cost]
}
puts "eco: [llength $removed_fillers] fillers removed under the new cells: [join $removed_fillers {, }]"

# Legalize with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before_legal [dict create]
foreach inst $eco_cells {
  dict set before_legal [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_cells {
  if {[$inst getLocation] ne [dict get $before_legal [$inst getName]]} {
    puts "eco: the legalizer moved [$inst getName]"
  }
}
puts "eco: [llength $locked] start cells held LOCKED through detailed_placement"
check_placement -verbose

# Fill the rest of each opened run
set filler_count_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr filler_count_before
  }
}
filler_placement $fillers
set new_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
    lappend new_fillers "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "eco: [llength $new_fillers] fillers put in the rest of the opened runs: [join $new_fillers {, }]"
global_connect

# Check the new paths before routing
# The new nets have no parasitics yet and the touched ones keep the
# start's, so hold reads early here and setup late.
proc report_endpoints {label} {
  foreach register $::repair_registers {
    set pin [get_pins "[$register getName]/D"]
    foreach corner $::corners {
      foreach {side name} {max setup min hold} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
        if {$path eq ""} {
          error "eco: no $name path to [$register getName]/D at $corner"
        }
        puts [format "eco: %s %s/D %s %s %.3f ns" $label [$register getName] $corner $name [expr {[$path slack] * 1e9}]]
      }
    }
  }
}
report_endpoints "placed,"

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  write_db $out.placed.odb
  exit
}

# Unroute the touched nets and route the changes
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -droute_end_iter 64 -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
puts "eco: [drt::detailed_route_num_drvs] router markers, [ant::antenna_violation_count] nets over the antenna ratio"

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
report_slack "after the ECO,"
report_endpoints "routed,"
source [file join [file dirname [info script]] top_timing.tcl]
