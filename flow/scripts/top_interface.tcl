# Put the partitions' interface registers under their pins
#
# Sourced by top_place.tcl before global placement. The specification's
# floorplan puts each partition's interface registers in the spine under its
# pins. A register that drives only partition pins, or that a partition pin
# alone drives, is moved under that pin, so that the long wire of a link to a
# far partition lies on the register's own side, where setup repair buffers
# it, and the boundary net stays short. The timing-driven placer otherwise
# leaves such a register between its logic and the pin: on the first pass a
# link-3 response register drove 328.5 fF to partition 3 against 300 fF.
#
# The registers go in rows a little below the partition's edge, packed from
# their pins' x outwards at about two thirds density. They stay FIRM while
# the timing-driven placer places their logic around them.

set interface_gap 12.0
set interface_rows 8
set interface_spread 1.5

proc interface_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_s?df} $master] && [$inst findITerm CLK] ne "NULL"}]
}

set dbu [$block getDbUnitsPerMicron]
set ::interface_registers {}
set site_width 0.48
set row_height 3.78
set moves {}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "fmu_part"} {
    continue
  }
  set part_box [$part getBBox]
  set part_bottom [expr {[$part_box yMin] / double($dbu)}]
  set found {}
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    # South-edge pins only: the fail inputs enter from the north.
    if {$pin_y > $part_bottom + 5.0} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set flops {}
    set other 0
    foreach peer [$net getITerms] {
      if {$peer eq $iterm} {
        continue
      }
      set inst [$peer getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set role [[$peer getMTerm] getName]
      if {[$iterm isInputSignal] && [interface_flop $inst] && [$peer isOutputSignal]} {
        lappend flops $inst
      } elseif {[$iterm isOutputSignal] && [interface_flop $inst] && $role eq "D"} {
        lappend flops $inst
      } else {
        incr other
      }
    }
    if {$other > 0 || [llength $flops] == 0} {
      continue
    }
    foreach inst $flops {
      if {![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] [list $inst $pin_x]
      }
    }
  }
  # Pack the registers into rows below the partition, each as near its pin
  # as the rows allow.
  set entries [lsort -real -index 1 [dict values $found]]
  set fill {}
  for {set row 0} {$row < $interface_rows} {incr row} {
    lappend fill -1e9
  }
  foreach entry $entries {
    lassign $entry inst pin_x
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set want [expr {$pin_x - $width / 2.0}]
    set best_cost 1e18
    for {set row 0} {$row < $interface_rows} {incr row} {
      set x [expr {max([lindex $fill $row], $want)}]
      set cost [expr {abs($x - $want) + $row * $row_height}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_row $row
        set best_x $x
      }
    }
    lset fill $best_row [expr {$best_x + $width * $interface_spread}]
    set y [expr {$part_bottom - $interface_gap - ($best_row + 1) * $row_height}]
    set y [expr {floor($y / $row_height) * $row_height}]
    set x [expr {round($best_x / $site_width) * $site_width}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($old_x / double($dbu) - $x) + abs($old_y / double($dbu) - $y)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend ::interface_registers $inst
    lappend moves $distance
  }
  puts [format "top: %d interface registers of %s placed under its pins" [dict size $found] [$part getName]]
}
if {[llength $moves] == 0} {
  error "top: no interface register found under the partitions"
}
set total 0.0
set longest 0.0
foreach distance $moves {
  set total [expr {$total + $distance}]
  set longest [expr {max($longest, $distance)}]
}
puts [format "top: %d interface registers moved, %.0f um on average, %.0f um at most" \
  [llength $moves] [expr {$total / [llength $moves]}] $longest]
