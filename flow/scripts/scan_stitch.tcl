# Scan chain stitching

set stitch_level $::env(STITCH_LEVEL)
if {$stitch_level ni {part top}} {
  error "scan_stitch: STITCH_LEVEL must be part or top, not '$stitch_level'"
}
set ::stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set ::stitch_dbu [$::stitch_block getDbUnitsPerMicron]
set stitch_start [clock milliseconds]

# Chains 0 to 15 of the top belong to the partitions and pass through untouched
set chain_count 4
set port_offset [expr {$stitch_level eq "top" ? 16 : 0}]

# Cells that the clock trace passes through
# The procedures below read these globals, which stay global when a flow
# sources this file inside a procedure.
set ::stitch_clock_buffers {sg13g2_buf_* sg13g2_clkbuf_* sg13g2_dlygate* sg13g2_dlyb*}
set ::stitch_clock_inverters {sg13g2_inv_* sg13g2_clkinv_*}
set ::stitch_clock_gates {sg13g2_slgcp_* sg13g2_lgcp_*}

# Match a cell name against a list of patterns
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Name the clock branch of a clock pin
# The branch is the port or the cell (a clock mux) that the pin's clock
# comes from through buffers, inverters and clock gates. An inverted
# branch is a branch of its own.
proc clock_branch {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: [[$iterm getInst] getName] has an open clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[matches_any $::stitch_clock_gates $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[matches_any $::stitch_clock_buffers $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[matches_any $::stitch_clock_inverters $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } else {
      return [list [$cell getName] $inverted]
    }
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] does not end within 100 cells"
}

# Tell the synchronizer flops
# The partition keeps its modules, the flattened top only their names.
proc is_sync_flop {inst} {
  set module [$inst getModule]
  if {$module ne "NULL" && [string match fmu_sync* [$module getName]]} {
    return 1
  }
  return [regexp {(^|[./])u_\w*sync[./](meta|q)\M} [$inst getName]]
}

# Collect the scan flops
# scan_replace leaves SCD and SCE of every scan flop open.
set flops {}
set plain_flops {}
set branch_size [dict create]
foreach inst [$::stitch_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        error "scan_stitch: $pin of [$inst getName] is already connected"
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set branch [clock_branch [$inst findITerm CLK]]
    dict incr branch_size $branch
    lappend flops [list $inst $x $y $branch]
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  error "scan_stitch: [llength $plain_flops] storage cells without scan, first [lindex $plain_flops 0]"
}
set flop_count [llength $flops]
if {$flop_count < $chain_count * 2} {
  error "scan_stitch: only $flop_count scan flops"
}
puts "scan_stitch: $flop_count scan flops on [dict size $branch_size] clock branches"
dict for {branch size} $branch_size {
  puts "scan_stitch:   [lindex $branch 0][expr {[lindex $branch 1] ? " inverted" : ""}]: $size flops"
}

# Find the main branch
set main_branch {}
set main_size 0
dict for {branch size} $branch_size {
  if {$size > $main_size} {
    set main_branch $branch
    set main_size $size
  }
}

# Share the flops out evenly
set quota {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend quota [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}

# Cut the die into strips of equal flop count
# The scan pins are on the south edge, so every strip reaches it.
set by_x [lsort -integer -index 1 $flops]
set strip_edges {}
set taken 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  incr taken [lindex $quota $chain]
  lappend strip_edges [lindex $by_x $taken 1]
}

# Give each other branch whole to the chain of its strip
# A chain then changes branch once, at one lockup latch.
set minor_flops [dict create]
set minor_count [lrepeat $chain_count 0]
dict for {branch size} $branch_size {
  if {$branch eq $main_branch} {
    continue
  }
  set members [lsearch -all -inline -exact -index 3 $flops $branch]
  set middle [lindex [lsort -integer -index 1 $members] [expr {$size / 2}] 1]
  set chain 0
  while {$chain < $chain_count - 1 && $middle >= [lindex $strip_edges $chain]} {
    incr chain
  }
  if {[lindex $minor_count $chain] + $size > [lindex $quota $chain]} {
    error "scan_stitch: branch [lindex $branch 0] ($size flops) does not fit in chain $chain"
  }
  lset minor_count $chain [expr {[lindex $minor_count $chain] + $size}]
  dict lappend minor_flops $chain $members
}

# Order a group of flops by a serpentine of columns
# An even number of columns about 20 um wide starts and ends the walk in
# the south, next to the scan pins.
proc serpentine {group} {
  set xs [lsort -integer [lmap flop $group {lindex $flop 1}]]
  set left [lindex $xs 0]
  set width [expr {[lindex $xs end] - $left + 1}]
  set columns [expr {max(2, 2 * round($width / (40.0 * $::stitch_dbu)))}]
  set column_width [expr {double($width) / $columns}]
  set keyed {}
  foreach flop $group {
    set column [expr {min($columns - 1, int(([lindex $flop 1] - $left) / $column_width))}]
    set y [lindex $flop 2]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# Move a synchronizer flop off the end of a chain or of a branch's segment
# Its first stage would otherwise drive the scan output straight, or the
# lockup latch ahead of the next branch, which the sign-off crossing check
# fails.
proc end_off_sync {order} {
  set last [expr {[llength $order] - 1}]
  if {![is_sync_flop [lindex $order $last 0]]} {
    return $order
  }
  set branch [lindex $order $last 3]
  for {set index $last} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {[lindex $flop 3] ne $branch} {
      break
    }
    if {![is_sync_flop [lindex $flop 0]]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan_stitch: the last segment holds only synchronizer flops"
}

# Order every chain
set main_flops [lsearch -all -inline -exact -index 3 $by_x $main_branch]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {[lindex $quota $chain] - [lindex $minor_count $chain]}]
  set order [serpentine [lrange $main_flops $start [expr {$start + $size - 1}]]]
  incr start $size
  if {[dict exists $minor_flops $chain]} {
    foreach group [dict get $minor_flops $chain] {
      if {[llength $order]} {
        set order [end_off_sync $order]
      }
      set order [concat $order [serpentine $group]]
    }
  }
  lappend chains [end_off_sync $order]
}

# Make a net for a pin that has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block $name]
    $iterm connect $net
  }
  return $net
}

# Take the tie cell off a scan output
proc free_scan_out {port} {
  set old [$port getNet]
  if {$old eq "NULL"} {
    return
  }
  foreach iterm [$old getITerms] {
    set cell [$iterm getInst]
    if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
      error "scan_stitch: [$port getName] is driven by [$cell getName], not a tie cell"
    }
    set loads 0
    foreach pin [$cell getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $old} {
        incr loads
      }
    }
    if {$loads > 0} {
      $iterm disconnect
    } else {
      odb::dbInst_destroy $cell
    }
  }
  $port disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Find the scan ports
set scan_enable [$::stitch_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_stitch: no scan_en net"
}
set latch_master [$stitch_db findMaster sg13g2_dllrq_1]
set tie_master [$stitch_db findMaster sg13g2_tiehi]

# Stitch the chains
set report [open $::env(STITCH_REPORT) w]
set lengths {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$chain + $port_offset}]
  set scan_in [$::stitch_block findBTerm "scan_in\[$port\]"]
  set scan_out [$::stitch_block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$port\] or scan_out\[$port\]"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $::stitch_block "scan_in_$port"]
    $scan_in connect $source
  }
  set order [lindex $chains $chain]
  puts $report "chain $chain scan_in\[$port\] scan_out\[$port\] length [llength $order]"
  set previous {}
  set position 0
  foreach flop $order {
    lassign $flop inst x y branch
    incr position

    # Latch the shift data across a change of clock branch
    # The latch opens while the launching clock is low, so the capturing
    # branch may run up to half a period late.
    if {$previous ne {} && [lindex $previous 3] ne $branch} {
      set name "scan_lockup_${port}_$latch_count"
      set latch [odb::dbInst_create $::stitch_block $latch_master $name]
      set tie [odb::dbInst_create $::stitch_block $tie_master "${name}_tie"]
      set launch [lindex $previous 0]
      set origin [$launch getLocation]
      $latch setLocation [lindex $origin 0] [lindex $origin 1]
      $latch setPlacementStatus PLACED
      $tie setLocation [lindex $origin 0] [lindex $origin 1]
      $tie setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set high [odb::dbNet_create $::stitch_block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set source [odb::dbNet_create $::stitch_block "${name}_q"]
      [$latch findITerm Q] connect $source
      puts $report "  - lockup $name [lindex $previous 3 0] [lindex $branch 0]"
      incr latch_count
    }

    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_enable
    set source [pin_net [$inst findITerm Q] "scan_q_${port}_$position"]
    puts $report [format "  %d %s %.2f %.2f %s" $position [$inst getName] \
      [expr {double($x) / $::stitch_dbu}] [expr {double($y) / $::stitch_dbu}] [lindex $branch 0]]
    set previous $flop
  }

  # Drive the scan output from the last flop
  free_scan_out $scan_out
  $scan_out connect $source
  lappend lengths [llength $order]
}
close $report

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "scan_stitch: chain lengths $lengths differ by more than 10%"
}
puts "scan_stitch: $stitch_level chains [join $lengths {, }] flops, $latch_count lockup latches,\
  [expr {[clock milliseconds] - $stitch_start}] ms"
