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
set repair_d {}
set repair_registers {}
foreach lane {0 1} {
  set register [find_register "u_ll_output.ll_repair\[$lane\]\$_"]
  lappend repair_registers $register
  lappend repair_d [pin_net $register D]
}
puts "eco: ll_ready after [[[lindex $ready_loads 0] getInst] getName] on [$ready_net getName], ll_valid on [$valid_net getName]"

# Read the output functions of the standard cells
set cell_functions [dict create]
set liberty [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell_name ""
set pin_name ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell_name]} {
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin_name]} {
    continue
  }
  if {$cell_name ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
    dict set cell_functions $cell_name $pin_name $function
  }
}
close $liberty

# Evaluate an output of a cell for given input values
proc cell_value {master pin values} {
  if {![dict exists $::cell_functions $master $pin]} {
    error "eco: no function for $master/$pin in the Liberty"
  }
  set terms {}
  foreach token [regexp -all -inline {[A-Za-z_]\w*|\S} [dict get $::cell_functions $master $pin]] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {![dict exists $values $token]} {
        error "eco: no value for $master/$token"
      }
      lappend terms [dict get $values $token]
    } else {
      lappend terms [dict get {+ || * && ! ! ( ( ) )} $token]
    }
  }
  return [expr [join $terms]]
}

# Return the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $::cell_functions $master X] && [dict get $::cell_functions $master X] eq "A"}]
}

# Follow a net back through buffers to the net that the first logic cell drives
proc root_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Collect the registers and ports in the fan-in cone of a net
# The walk stops at flops, latches, clock gates, macros and input ports.
proc fan_in {net} {
  set seen [dict create]
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

# Find each lane's key order ahead of the output stage
# The colmajor register's D has already passed the load mux that ll_ready
# drives, so the must-repair mux selects by the skid head's bit 32 instead.
# Its driver is Y = !((A1 | A2) & B1), where B1 = !(Q & !load) is 1 whenever
# load is, so under load D = !A1 & !A2. One of A1 and A2 carries the load
# and lane-valid term and reaches ll_ready, the other carries the key order
# and reaches only the skid's storage. With an entry in the lane, the key
# order is D read with the load term at 0. Any other structure stops the
# ECO, because a wrong polarity would pass every test at the ports.
set not_load_net ""
set select_nets {}
set select_inverted {}
foreach lane {0 1} {
  set colmajor [find_register "u_ll_output.ll_colmajor\[$lane\]\$_"]
  set colmajor_q [pin_net $colmajor Q]
  set colmajor_d [pin_net $colmajor D]
  set driver [net_driver $colmajor_d]
  if {$driver eq "NULL" || ![string match sg13g2_o21ai_* [[[$driver getInst] getMaster] getName]]} {
    error "eco: lane $lane colmajor D [$colmajor_d getName] is not driven by an sg13g2_o21ai"
  }
  set driver [$driver getInst]
  set driver_master [[$driver getMaster] getName]

  # Check that B1 is 1 under load
  set hold [net_driver [root_net [pin_net $driver B1]]]
  if {$hold eq "NULL" || ![string match sg13g2_nand2_* [[[$hold getInst] getMaster] getName]]} {
    error "eco: lane $lane colmajor D's B1 is not driven by an sg13g2_nand2"
  }
  set hold [$hold getInst]
  set hold_pins {}
  foreach pin {A B} {
    dict set hold_pins [[root_net [pin_net $hold $pin]] getName] $pin
  }
  if {![dict exists $hold_pins [$colmajor_q getName]] || [dict size $hold_pins] != 2} {
    error "eco: lane $lane colmajor D's B1 does not take the register's own Q"
  }
  dict unset hold_pins [$colmajor_q getName]
  set hold_other [$block findNet [lindex [dict keys $hold_pins] 0]]
  set other_pin [lindex [dict values $hold_pins] 0]
  set q_pin [dict get {A B B A} $other_pin]
  set not_load [net_driver $hold_other]
  if {$not_load eq "NULL" || ![string match sg13g2_nor2b_* [[[$not_load getInst] getMaster] getName]] ||
      [pin_net [$not_load getInst] A] ne $ready_net || [pin_net [$not_load getInst] B_N] ne $valid_net} {
    error "eco: lane $lane colmajor D's B1 is not gated by !ll_ready & ll_valid"
  }
  foreach ready {0 1} {
    foreach valid {0 1} {
      set value [cell_value [[[$not_load getInst] getMaster] getName] Y [dict create A $ready B_N $valid]]
      if {$value != ($valid && !$ready)} {
        error "eco: lane $lane [[$not_load getInst] getName] is not !ll_ready & ll_valid"
      }
    }
  }
  if {$not_load_net ne "" && $not_load_net ne $hold_other} {
    error "eco: the lanes' colmajor registers hold on different !load nets"
  }
  set not_load_net $hold_other
  foreach q {0 1} {
    if {[cell_value [[$hold getMaster] getName] Y [dict create $other_pin 0 $q_pin $q]] != 1} {
      error "eco: lane $lane [$hold getName] does not give 1 under load"
    }
  }

  # Tell the load term from the key order by their cones
  set skid_pattern "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_skid\\.storage\\\[\\d+\\\]\\\[32\\\]\\$"
  set key_pins {}
  set load_pins {}
  foreach pin {A1 A2} {
    set cone [fan_in [pin_net $driver $pin]]
    set ready [expr {"ll_ready" in $cone}]
    set skid [llength [lsearch -all -regexp $cone $skid_pattern]]
    puts "eco: lane $lane [$driver getName]/$pin: [llength $cone] registers and ports in its cone, ll_ready [expr {$ready ? "among them" : "not"}], $skid skid key-order bits"
    if {$skid > 0 && !$ready} {
      lappend key_pins $pin
    } elseif {$ready && $skid == 0} {
      lappend load_pins $pin
    }
  }
  if {[llength $key_pins] != 1 || [llength $load_pins] != 1} {
    error "eco: lane $lane [$driver getName] has [llength $key_pins] key-order and [llength $load_pins] load inputs, not one of each"
  }
  set key_pin [lindex $key_pins 0]
  set load_pin [lindex $load_pins 0]

  # Read D's polarity with B1 at 1 and the load term at 0
  set values {}
  foreach key {0 1} {
    lappend values [cell_value $driver_master Y [dict create $key_pin $key $load_pin 0 B1 1]]
  }
  if {$values eq {1 0}} {
    set inverted 1
  } elseif {$values eq {0 1}} {
    set inverted 0
  } else {
    error "eco: lane $lane [$driver getName] does not pass its key-order input"
  }
  # Take the key order where the colmajor D driver reads it
  # Only buffers lie between it and the logic that makes it. Lane 0's
  # root net lies at the skid, 2.7 mm from the output stage in release 1.1,
  # where a new branch would load its sg13g2_nand2_2 with the whole wire.
  set select [pin_net $driver $key_pin]
  set root [root_net $select]
  set root_driver [net_driver $root]
  if {$root_driver eq "NULL"} {
    error "eco: lane $lane key order [$root getName] has no driver"
  }
  lappend select_nets $select
  lappend select_inverted $inverted
  puts "eco: lane $lane colmajor D [$colmajor_d getName] from [$driver getName] ($driver_master), key order [expr {$inverted ? "inverted" : "true"}] on $key_pin from net [$select getName], root net [$root getName] from [[$root_driver getInst] getName] ([[[$root_driver getInst] getMaster] getName]), must-repair D [[lindex $repair_d $lane] getName]"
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
# The flow's mode leaves scan_en free at the functional period. The func
# and mbist figures hold scan_en low, as sign-off's modes do, and mbist sets
# mbist_mode. Shift mode runs at another period, and only sign-off times it.
proc report_slack {label} {
  foreach {mode scan_en mbist_mode} {flow - 0 func 0 0 mbist 0 1} {
    if {$scan_en ne "-"} {
      set_case_analysis $scan_en [get_ports scan_en]
    }
    set_case_analysis $mbist_mode [get_ports mbist_mode]
    foreach corner $::corners {
      set scene [sta::find_scene $corner]
      set figures {}
      foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      }
      set worst [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
      puts [format "eco: %s %s mode, %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), worst setup at %s" $label $mode $corner \
        {*}$figures [get_full_name [[$worst path] pin]]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports mbist_mode]
}

# Report the line-list paths that ll_ready reaches
# Lane 1's list counters bind the release's setup through ll_ready, so the
# worst of them is given with the must-repair registers, in func mode.
set list_counters [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[([01])\]\.u_lane\.list_count\[\d+\]\$} [string map {\\ {}} [$inst getName]] -> lane]} {
    dict lappend list_counters $lane [get_pins "[$inst getName]/D"]
  }
}
dict for {lane pins} $list_counters {
  if {[llength $pins] == 0} {
    error "eco: no list counters found in lane $lane"
  }
}
# The timer is brought up to date after each change of case analysis: a
# path search as the first query after one stopped OpenROAD on an assertion.
proc hold_scan_en {value} {
  if {$value eq "-"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
  sta::worst_slack_scene [sta::find_scene slow] max
}
proc report_lane_paths {label} {
  hold_scan_en 0
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      set line {}
      foreach lane {0 1} {
        set path [lindex [find_timing_paths -to [dict get $::list_counters $lane] -path_delay $side -corner $corner] 0]
        lappend line [format "lane %d list counters %.3f ns (%s)" $lane [expr {[$path slack] * 1e9}] [get_full_name [[$path path] pin]]]
      }
      foreach register $::repair_registers {
        set path [lindex [find_timing_paths -to [get_pins "[$register getName]/D"] -path_delay $side -corner $corner] 0]
        lappend line [format "%s %.3f ns" [string map {\\ {}} [$register getName]] [expr {[$path slack] * 1e9}]]
      }
      puts "eco: $label $corner $name: [join $line {, }]"
    }
  }
  hold_scan_en -
}
report_slack "before the ECO,"
report_lane_paths "before the ECO,"

# Note the start's nets and cells
set touched {}
dict for {key bits} $threshold_bits {
  lappend touched {*}[lindex $bits 0] {*}[lindex $bits 1]
}
lappend touched $ready_net $valid_net {*}$select_nets {*}$repair_d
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
  # Drive the decode across to the load ANDs with a double-strength NOR
  # The NOR sits by the thresholds, some 500 um from the ANDs. An
  # sg13g2_nor3_1 there gave the AND's input 2.21 ns of slew on the clean
  # run of release 1.1, 88% of the limit, where the start's worst was 79%.
  add_cell eco_${key}_nor [dict get {2 sg13g2_nor2_2 3 sg13g2_nor3_2 4 sg13g2_nor4_2} [llength $nor_inputs]] $connections
  dict set off_nets $key $net
}

# Build the load term
set load_net [add_net eco_load]
add_cell eco_load_nand sg13g2_nand2b_1 [list A_N $ready_net B $valid_net Y $load_net]

# Resize the ll_ready port buffer
# The new pin and its wire slowed ll_ready's paths into lane 1's list
# counters, which hold the release's worst setup, by 18 ps at the slow
# corner in a trial. On about 10 fF an sg13g2_buf_2 rises 15 ps sooner than
# the sg13g2_buf_4, and it is narrower, so it keeps the origin and the gap
# beside it is filled. Its pins differ, so both of its nets are routed again.
set ready_buffer [[lindex $ready_loads 0] getInst]
set resized {}
if {[[$ready_buffer getMaster] getName] eq "sg13g2_buf_4"} {
  $ready_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
  lappend resized $ready_buffer
  lappend touched [$ready_port getNet]
}
puts "eco: [llength $resized] cells resized: [join [lmap inst $resized {list [$inst getName] [[$inst getMaster] getName]}] {, }]"

# Gate each decode with the load
# The ANDs go ahead of the lanes' muxes, so that ll_ready passes one AND, a
# mux data input and the last NOR, and the key order only the mux select.
set mask_nets [dict create]
foreach key {row col} {
  set net [add_net eco_${key}_mask]
  add_cell eco_${key}_and sg13g2_and2_1 [list A $load_net B [dict get $off_nets $key] X $net]
  dict set mask_nets $key $net
}

# Mask each lane's must-repair when its key order's threshold is all ones
# An inverted key order swaps the mux inputs.
foreach lane {0 1} {
  set mask_net [add_net eco_lane${lane}_mask]
  set inputs [list [dict get $mask_nets row] [dict get $mask_nets col]]
  if {[lindex $select_inverted $lane]} {
    set inputs [lreverse $inputs]
  }
  add_cell eco_lane${lane}_mux sg13g2_mux2_1 [list S [lindex $select_nets $lane] A0 [lindex $inputs 0] \
    A1 [lindex $inputs 1] X $mask_net]
  set d_net [add_net eco_lane${lane}_repair]
  add_cell eco_lane${lane}_nor sg13g2_nor2b_1 [list A $mask_net B_N [lindex $repair_d $lane] Y $d_net]
  set d_pin [[lindex $repair_registers $lane] findITerm D]
  $d_pin disconnect
  $d_pin connect $d_net
}
puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added"

# Find where each new cell would sit
# Each cell goes to the mean of the other pins on its nets, repeated until
# the chain of new cells settles. The ANDs and the lanes' muxes are placed
# by the load path alone and leave out the decodes and the key-order
# selects, which arrive early. Each lane's last NOR sits by the old D and
# the register alone, because lane 0's old D has the least slack of its
# inputs (0.466 ns at the slow corner on release 1.1, against 1.275 ns on
# the key order). Pulled toward the thresholds in a trial, the lane 0 mux
# stretched its late input to 230 um of wire and took its must-repair setup
# from +0.13 to -0.65 ns. The load term sits by the
# ll_ready port buffer alone, because ll_ready's paths into lane 1's list
# counters bind the top's setup: placed among its loads, the new pin and
# 175 um of wire took 0.08 ns of that margin.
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
  if {[string match eco_lane* [$inst getName]] || [string match eco_*_and [$inst getName]]} {
    set skipped $::early_nets
  }
  if {[string match eco_lane*_nor [$inst getName]]} {
    lappend skipped {*}$::mux_nets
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
set early_nets [list [dict get $off_nets row] [dict get $off_nets col] {*}$select_nets]
set mux_nets {}
foreach lane {0 1} {
  lappend mux_nets [$block findNet eco_lane${lane}_mask]
}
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
filler_placement $fillers
set new_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
    lappend new_fillers "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "eco: [llength $new_fillers] fillers put in the rest of the opened runs: [join $new_fillers {, }]"
puts "eco: fillers, [llength $removed_fillers] removed and [llength $new_fillers] added, which the frozen placement check leaves out"
global_connect

# Check the new paths before routing
# The new nets have no parasitics yet and the touched ones keep the
# start's, so hold reads early here and setup late.
proc report_new_cells {label} {
  hold_scan_en 0
  foreach inst $::eco_cells {
    set output [get_pins "[$inst getName]/[expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]"]
    # Read each path before the next search, which frees it
    set figures {}
    foreach {side corner} {max slow min fast} {
      set path [lindex [find_timing_paths -through $output -path_delay $side -corner $corner] 0]
      if {$path eq ""} {
        error "eco: no timed path through [$inst getName]"
      }
      lappend figures [expr {[$path slack] * 1e9}] [get_full_name [[$path path] pin]]
    }
    puts [format "eco: %s through %s, setup %.3f ns at slow to %s, hold %.3f ns at fast to %s" $label [$inst getName] {*}$figures]
  }
  sta::redirect_file_begin $::reports/eco_paths_[lindex $label 0].txt
  foreach lane {0 1} {
    report_checks -through [get_pins eco_lane${lane}_nor/Y] -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
    report_checks -through [get_pins eco_lane${lane}_mux/S] -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
    report_checks -through [get_pins eco_lane${lane}_nor/Y] -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
  }
  report_checks -to [dict get $::list_counters 1] -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  hold_scan_en -
}
report_lane_paths "placed,"
report_new_cells "placed,"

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
report_lane_paths "after the ECO,"
report_new_cells "routed,"
source [file join [file dirname [info script]] top_timing.tcl]
