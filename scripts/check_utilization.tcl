# Standard-cell utilization of one level

# Set the target
# The outline is sized at RTL freeze for 53% of the free row area, which
# makes 53% a target rather than a bound. A level passes within 2 points of
# it, which covers the snap of the outline to rows and sites and the spread
# of placement repair.
set target 53.0
set tolerance 2.0

if {[catch {
  set level $::env(UTIL_LEVEL)
  if {$level ni {fmu_part fmu_top}} {
    error "UTIL_LEVEL is $level, not fmu_part or fmu_top"
  }
  set db_file build/$level/final.odb
  if {[info exists ::env(UTIL_DB)]} {
    set db_file $::env(UTIL_DB)
  }
  if {![file readable $db_file]} {
    error "cannot read $db_file"
  }
  puts "utilization: reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "$db_file holds [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]

  # Sort the instances
  # Fill and decap cells are spacers in the kit's LEF and do not count.
  set obstacles {}
  set cell_area 0.0
  set cells 0
  set spacers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      lappend obstacles [$inst getBBox]
    } elseif {$type eq "CORE_SPACER"} {
      incr spacers
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cells
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  if {$cells == 0} {
    error "$db_file holds no standard cell"
  }

  # Sum the row area that no macro, partition or hard blockage covers
  set row_area 0.0
  set rows 0
  foreach row [$block getRows] {
    incr rows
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
  if {$row_area <= 0} {
    error "$db_file has no free row area ($rows rows)"
  }

  # Judge the figure
  set utilization [expr {100.0 * $cell_area / $row_area}]
  set detail [format "%.1f%% (%d cells, %.0f um2 over %.0f um2 of free rows; %d fill and decap cells left out), target %.0f%% within %.0f points" \
    $utilization $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $spacers $target $tolerance]
  if {abs($utilization - $target) <= $tolerance} {
    puts "PASS utilization_$level: $detail"
    set failed 0
  } else {
    puts "FAIL utilization_$level: $detail"
    set failed 1
  }
} message]} {
  puts "FAIL utilization: cannot measure: $message"
  exit 1
}
exit $failed
