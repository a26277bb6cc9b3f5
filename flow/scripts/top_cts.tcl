# Top clock tree

source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Find the registers on the other side of a partition pin
# The search runs through logic up to the first register, port or macro.
proc facing_registers {net forward depth} {
  set found {}
  if {$depth > 40 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    foreach other [$inst getITerms] {
      if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend found {*}[facing_registers [$other getNet] $forward [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Sort the sinks of the core clock
set clock_net [[$block findBTerm core_clk] getNet]
set partitions {}
set srams {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "fmu_part"} {
    regexp {(\d+)$} [$inst getName] -> number
    dict set partitions $number $iterm
  } elseif {[$master isBlock]} {
    dict lappend srams [$inst getName] [[$iterm getMTerm] getName]
  } elseif {[string match sg13g2_slgcp* [$master getName]] || [string match sg13g2_mux2* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
if {[dict size $partitions] != 4} {
  error "top: core_clk reaches [dict size $partitions] partitions, not 4"
}
puts "top: core_clk reaches 4 partitions, [dict size $srams] SRAMs, [llength $gates] clock gates and muxes, [llength $registers] registers"

# Give each register that faces exactly one partition to that partition
# A register farther than CTS_FACE_REACH to the side of its partition stays
# on the spine, where its tree is shorter.
set owner [dict create]
foreach number [dict keys $partitions] {
  set part [[dict get $partitions $number] getInst]
  foreach iterm [$part getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $clock_net || [string match scan_* $pin]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach inst [facing_registers [$iterm getNet] [$iterm isOutputSignal] 0] {
      dict lappend owner [$inst getName] $number
    }
  }
}
set facing [dict create 0 {} 1 {} 2 {} 3 {}]
set spine {}
set reach [expr {$::env(CTS_FACE_REACH) * $dbu}]
foreach iterm $registers {
  set inst [$iterm getInst]
  set name [$inst getName]
  set numbers [lsort -unique [expr {[dict exists $owner $name] ? [dict get $owner $name] : {}}]]
  if {[llength $numbers] == 1} {
    set part_box [[[dict get $partitions [lindex $numbers 0]] getInst] getBBox]
    set x [lindex [$inst getLocation] 0]
    if {$x < [$part_box xMin] - $reach || $x > [$part_box xMax] + $reach} {
      set numbers {}
    }
  }
  if {[llength $numbers] == 1} {
    dict lappend facing [lindex $numbers 0] $iterm
  } else {
    lappend spine $iterm
  }
}
foreach number [dict keys $facing] {
  puts "top: [llength [dict get $facing $number]] registers face u_part$number"
}
puts "top: [llength $spine] registers on the spine tap"

# Free the clock port net
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Measure the spine and the partition pins
set spine_ly 0.0
set spine_uy 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "fmu_part"} {
    set spine_uy [expr {min($spine_uy, [microns [$box yMin]])}]
  } else {
    set spine_ly [expr {max($spine_ly, [microns [$box yMax]])}]
  }
}
set hub_y [expr {($spine_ly + $spine_uy) / 2.0}]
dict for {number iterm} $partitions {
  set part_pin($number) [pin_center $iterm]
}
set west_x [expr {([lindex $part_pin(0) 0] + [lindex $part_pin(1) 0]) / 2.0}]
set east_x [expr {([lindex $part_pin(2) 0] + [lindex $part_pin(3) 0]) / 2.0}]
set hub_x [expr {($west_x + $east_x) / 2.0}]
set branch_y [expr {$spine_uy - $::env(CTS_BRANCH_OFFSET)}]
set step $::env(CTS_TRUNK_STEP)
set trunk_master $::env(CTS_TRUNK_BUFFER)

# Run the trunk from the pin up the central gap to the hub
lassign [pin_center [lindex [$clock_net getBTerms] 0]] pin_x pin_y
set root_y [expr {[microns [[$block getCoreArea] yMin]] + 4.0}]
set net [add_buffer clock_root $trunk_master $pin_x $root_y $clock_net]
set rise_count [expr {int(ceil(($hub_y - $root_y) / $step)) - 1}]
set net [add_chain clock_rise $trunk_master $rise_count $pin_x $root_y $pin_x [expr {$hub_y - $step}] $net]
set hub_net [add_buffer clock_hub $trunk_master $hub_x $hub_y $net]

# Branch west and east along the spine, then up to each partition pin
# Both sides and all four branches get the same number of buffers, so that
# the partition pins see the same delay.
set side_count [expr {int(ceil(($east_x - $hub_x) / $step))}]
set branch_count [expr {int(ceil((abs([lindex $part_pin(1) 0] - $west_x) + $branch_y - $hub_y) / $step))}]
foreach {side side_x numbers} [list west $west_x {0 1} east $east_x {2 3}] {
  set side_net [add_chain clock_$side $trunk_master $side_count $hub_x $hub_y $side_x $hub_y $hub_net]
  foreach number $numbers {
    set part_x [lindex $part_pin($number) 0]
    set branch_net($number) [add_chain clock_part$number $trunk_master $branch_count $side_x $hub_y $part_x $branch_y $side_net]
    [dict get $partitions $number] connect $branch_net($number)
  }
}
puts [format "top: trunk from (%.1f, %.1f) to the hub at (%.1f, %.1f), %d buffers a side, %d a branch" \
  $pin_x $root_y $hub_x $hub_y $side_count $branch_count]

# Hang each partition's facing registers on its branch buffer
set tree_nets {}
foreach number {0 1 2 3} {
  set iterms [dict get $facing $number]
  lassign [centroid $iterms] x y
  set tap_net [add_buffer clock_face$number $trunk_master $x $y $branch_net($number)]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  lappend tree_nets [$tap_net getName]
}

# Hang the spine registers, the clock gates and the ring clock mux on a
# second hub beside the first, so that their long wires stay off the
# partitions' branches
set spine_hub_net [add_buffer clock_spine_hub $trunk_master $hub_x [expr {$hub_y - 8.0}] $hub_net]
lassign [centroid $spine] x y
set tap_net [add_buffer clock_spine $trunk_master $x $y $spine_hub_net]
foreach iterm $spine {
  $iterm connect $tap_net
}
lappend tree_nets [$tap_net getName]
foreach iterm $gates {
  $iterm connect $spine_hub_net
}

# Split each clock gate whose registers straddle the die
# A twin of the gate clocks the registers on the far side of the core's
# middle from the gate, so that neither tree spans the whole spine.
set core_middle [expr {([microns [[$block getCoreArea] xMin]] + [microns [[$block getCoreArea] xMax]]) / 2.0}]
foreach iterm $gates {
  set gate [$iterm getInst]
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set gate_west [expr {[lindex [inst_center $gate] 0] < $core_middle}]
  set far {}
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal] && ([lindex [inst_center [$sink getInst]] 0] < $core_middle) != $gate_west} {
      lappend far $sink
    }
  }
  if {[llength $far] < [llength [$gated getITerms]] / 4} {
    continue
  }
  lassign [centroid $far] x y

  # Move a gate whose registers all lie across the middle
  if {[llength $far] == [llength [$gated getITerms]] - 1} {
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts "top: [$gate getName] moved across the middle to its [llength $far] registers"
    continue
  }
  set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_twin]
  $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $twin setPlacementStatus PLACED
  foreach pin {CLK GATE SCE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create $block [$gated getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach sink $far {
    $sink disconnect
    $sink connect $twin_net
  }
  lappend gates [$twin findITerm CLK]
  puts "top: [$twin getName] takes [llength $far] registers from [$gate getName], which keeps [expr {[llength [$gated getITerms]] - 1}]"
}

# Build the trees below the taps and the gates
foreach iterm $gates {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend tree_nets [[$output getNet] getName]
    }
  }
}
build_trees $tree_nets

# Keep the trees for the balancing session
write_db $::env(STAGE_OUT)
