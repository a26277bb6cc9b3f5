# Floorplan and scan targets

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set config_file $::env(CHECK_CONFIG)
if {$level ni {part top}} {
  error "targets: CHECK_LEVEL is $level, not part or top"
}

# Set the targets of each level
set utilization_target 53.0
set utilization_tolerance 2.0
set chain_target 4
set chain_balance_pct 10.0
set max_channel 25.0
if {$level eq "part"} {
  set signal_layer Metal5
  set supply_layer TopMetal1
} else {
  set signal_layer TopMetal1
  set supply_layer TopMetal2
}

set failed_checks [dict create]
set passed 0
proc pass {name detail} {
  incr ::passed
  puts "PASS $name: $detail"
}
proc fail {name detail} {
  dict set ::failed_checks $name 1
  puts "FAIL $name: $detail"
}

# Read the flow settings
puts "targets: reading $config_file"
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "no $name in $::config_file"
  }
  return [dict get $::settings $name]
}

# Read the database
puts "targets: reading $db_file for level $level"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
puts [format "targets: die %.2f x %.2f um, %d instances" [um [$die dx]] [um [$die dy]] [llength [$block getInsts]]]

# Sort the instances by kind
set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fmu_part"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" && ![regexp {_(fill|decap)_} [$master getName]]} {
    lappend cells $inst
  }
}
puts "targets: [llength $cells] cells, [llength $macros] macros, [llength $partitions] partitions"

# Measure the standard-cell utilization
if {[catch {
  set obstacles {}
  foreach inst [concat $macros $partitions] {
    lappend obstacles [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered {}
    foreach obstacle $obstacles {
      if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin] &&
          [$obstacle xMin] < [$box xMax] && [$obstacle xMax] > [$box xMin]} {
        lappend covered [list [expr {max([$obstacle xMin], [$box xMin])}] [expr {min([$obstacle xMax], [$box xMax])}]]
      }
    }
    set free [$box dx]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span from to
      set from [expr {max($from, $reach)}]
      if {$to > $from} {
        set free [expr {$free - ($to - $from)}]
        set reach $to
      }
    }
    set row_area [expr {$row_area + double($free) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$row_area <= 0} {
    error "no free row area"
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  # Hold placement below the target on the frozen outline
  # The outline holds 53% of the final cells, and the clock tree and the
  # repairs on the routes add to the placed ones. The first full pass grew
  # from 53.0% placed to 59.0% final in the partition and from 51.3% to
  # 58.8% in the top. The partition's floorplan always takes the frozen
  # outline.
  set frozen [expr {$level eq "part"}]
  if {[dict exists $settings OUTLINE_FROZEN]} {
    set frozen [setting OUTLINE_FROZEN]
  }
  set final_growth [dict get {part 1.113 top 1.146} $level]
  set intended $utilization_target
  if {$frozen} {
    set intended [expr {$utilization_target / $final_growth}]
  } elseif {[dict exists $settings UTILIZATION_PLAN]} {
    set intended [setting UTILIZATION_PLAN]
  }
  set detail [format "%.1f%% (cells %.0f um2 over free rows %.0f um2), floorplan intends %.1f%% at placement, target %.0f%% on the final database" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $intended $utilization_target]
  if {abs($utilization - $intended) <= $utilization_tolerance} {
    pass utilization $detail
  } else {
    fail utilization "$detail, off by more than $utilization_tolerance points"
  }
} message]} {
  fail utilization "cannot compute: $message"
}

# Check the keep-outs around macros and partitions
if {[catch {
  set keepout 1.0
  if {[dict exists $settings MACRO_HALO]} {
    set keepout [setting MACRO_HALO]
  }
  set margin [expr {round($keepout * $dbu) - 1}]
  set intruders 0
  foreach inst [concat $macros $partitions] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $margin}]
    set ly [expr {[$box yMin] - $margin}]
    set ux [expr {[$box xMax] + $margin}]
    set uy [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
        incr intruders
        if {$intruders <= 5} {
          fail keepout "row [$row getName] reaches within $keepout um of [$inst getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass keepout "no row within $keepout um of [llength [concat $macros $partitions]] macros and partitions"
  } elseif {$intruders > 5} {
    fail keepout "[expr {$intruders - 5}] more rows inside keep-outs"
  }
} message]} {
  fail keepout "cannot check: $message"
}

# Check the pin sides
if {[catch {
  proc side {bterm} {
    set die $::die
    set sides {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        return unplaced
      }
      set box [$bpin getBBox]
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } else {
        lappend sides inside
      }
    }
    if {![llength $sides]} {
      return unplaced
    }
    return [lsort -unique $sides]
  }
  set wrong 0
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$level eq "part"} {
      set expected [expr {[string match in_* $name] ? "north" : "south"}]
    } elseif {[string match fail* $name]} {
      set expected north
    } elseif {[string match ll_* $name]} {
      set expected east
    } elseif {[regexp {^(core_clk|core_rst_n|ring_.*|scan_.*|test_mode|mbist_.*)$} $name]} {
      set expected south
    } else {
      set expected "a listed side"
    }
    set actual [side $bterm]
    incr counted
    if {$actual ne $expected} {
      incr wrong
      if {$wrong <= 5} {
        fail pins "$name is on $actual, not $expected"
      }
      continue
    }

    # Hold each fail pin above its own partition
    if {$level eq "top" && [regexp {^fail(\d)_} $name -> number]} {
      set partition [$block findInst u_part$number]
      if {$partition eq "NULL"} {
        error "no instance u_part$number"
      }
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set part_box [$partition getBBox]
      if {[$pin_box xMin] < [$part_box xMin] || [$pin_box xMax] > [$part_box xMax]} {
        incr wrong
        if {$wrong <= 5} {
          fail pins "$name is not above u_part$number"
        }
      }
    }
  }
  if {$counted == 0} {
    error "no signal ports"
  }
  if {$wrong == 0} {
    pass pins "$counted signal pins on their sides"
  } elseif {$wrong > 5} {
    fail pins "[expr {$wrong - 5}] more pins misplaced"
  }
} message]} {
  fail pins "cannot check: $message"
}

# Check macro orientation and rows
if {[catch {
  proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] <= [$box yMin] + $::dbu} {
        lappend edges south
      } elseif {[$pin_box yMax] >= [$box yMax] - $::dbu} {
        lappend edges north
      } else {
        lappend edges other
      }
    }
    return [lsort -unique $edges]
  }
  if {![llength $macros]} {
    error "no macros found"
  }
  set expected_orient [expr {$level eq "part" ? "R0" : "MX"}]
  set expected_edge [expr {$level eq "part" ? "south" : "north"}]
  set wrong 0
  foreach inst $macros {
    set orient [$inst getOrient]
    set edge [pin_edge $inst]
    if {$orient ne $expected_orient || $edge ne $expected_edge} {
      incr wrong
      fail macros "[$inst getName] is $orient with pins $edge, not $expected_orient with pins $expected_edge"
    }
  }
  if {$level eq "top"} {
    set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
    if {[llength $rows] != 1} {
      incr wrong
      fail macros "the top macros stand in [llength $rows] rows, not one"
    }
    if {[llength $partitions] != 4} {
      incr wrong
      fail macros "[llength $partitions] partitions, not 4"
    } else {
      set part_boxes [lsort -integer -index 0 [lmap inst $partitions {
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [$inst getOrient]
      }]]
      if {[llength [lsort -unique [lmap box $part_boxes {lindex $box 2}]]] != 1} {
        incr wrong
        fail macros "the partitions are not side by side in one row"
      }
      if {[lsort -unique [lmap box $part_boxes {lindex $box 3}]] ne "R0"} {
        incr wrong
        fail macros "not every partition is R0"
      }
      if {[lindex $part_boxes 0 2] <= [lindex [lsort -integer $rows] end]} {
        incr wrong
        fail macros "the partitions are not north of the macros"
      }
      for {set i 1} {$i < 4} {incr i} {
        set channel [um [expr {[lindex $part_boxes $i 0] - [lindex $part_boxes [expr {$i - 1}] 1]}]]
        if {$channel > $max_channel || $channel < 0} {
          incr wrong
          fail macros [format "channel %d is %.2f um, limit %.0f" $i $channel $max_channel]
        }
      }
    }
  }
  if {$wrong == 0} {
    set detail "[llength $macros] macros $expected_orient with pins $expected_edge"
    if {$level eq "top"} {
      append detail " in one row, 4 partitions R0 with channels up to $max_channel um"
    }
    pass macros $detail
  }
} message]} {
  fail macros "cannot check: $message"
}

# Trace the scan chains
if {[catch {
  proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [list pin $other]
      }
    }
    return [list none {}]
  }
  set scan_flops {}
  set next [dict create]
  set open 0
  set starts {}
  foreach inst $cells {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
      continue
    }
    lappend scan_flops $inst
    set source [driver_of $scan_in]
    while {[llength $source] && [lindex $source 0] eq "pin"} {
      set driver [[lindex $source 1] getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set source [driver_of $iterm]
          break
        }
      }
    }
    if {![llength $source]} {
      incr open
    } elseif {[lindex $source 0] eq "pin" && [[[lindex $source 1] getInst] findITerm SCD] ne "NULL"} {
      dict set next [[[lindex $source 1] getInst] getName] [$inst getName]
    } else {
      lappend starts [$inst getName]
    }
  }
  set count [llength $scan_flops]
  if {$count == 0} {
    error "no scan flops"
  }
  if {$open == $count} {
    pass scan "$count scan flops, chains not stitched yet"
  } elseif {$open > 0} {
    fail scan "$open of $count scan flops have no scan input"
  } else {
    set lengths {}
    foreach start $starts {
      set length 1
      set flop $start
      while {[dict exists $next $flop]} {
        set flop [dict get $next $flop]
        incr length
      }
      lappend lengths $length
    }
    set lengths [lsort -integer $lengths]
    set shortest [lindex $lengths 0]
    set longest [lindex $lengths end]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    set detail [format "%d chains of %s flops (spread %.1f%%) for %d scan flops" [llength $lengths] [join $lengths ", "] $spread $count]
    if {[llength $lengths] != $chain_target} {
      fail scan "$detail, not $chain_target chains"
    } elseif {$spread > $chain_balance_pct} {
      fail scan "$detail, over $chain_balance_pct%"
    } elseif {[tcl::mathop::+ {*}$lengths] != $count} {
      fail scan "$detail, chains hold [tcl::mathop::+ {*}$lengths]"
    } else {
      pass scan $detail
    }
  }
} message]} {
  fail scan "cannot check: $message"
}

# Check the routing and supply layers
if {[catch {
  set signal_limit [[$tech findLayer $signal_layer] getRoutingLevel]
  set supply_limit [[$tech findLayer $supply_layer] getRoutingLevel]
  set wrong 0
  set flow_layer [setting MAX_ROUTING_LAYER]
  if {$flow_layer ne $signal_layer} {
    incr wrong
    fail layers "flow routes signals up to $flow_layer, not $signal_layer"
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set level_number [$layer getRoutingLevel]
        if {(!$supply && $level_number > $signal_limit) || ($supply && [$layer getName] ne $supply_layer)} {
          incr wrong
          if {$wrong <= 5} {
            fail layers "pin [$bterm getName] on [$layer getName]"
          }
        }
      }
    }
  }
  set supply_top 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      $decoder begin [$net getWire]
      while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_limit} {
          incr wrong
          if {$wrong <= 5} {
            fail layers "net [$net getName] routes on [$layer getName]"
          }
          break
        }
      }
    }
  }
  if {$supply_top != $supply_limit} {
    incr wrong
    fail layers "supply grid tops out at routing level $supply_top, not $supply_layer"
  }
  if {$wrong == 0} {
    pass layers "signals up to $signal_layer, supply pins and grid top on $supply_layer"
  }
} message]} {
  fail layers "cannot check: $message"
}

set failed [dict size $failed_checks]
puts "targets: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
