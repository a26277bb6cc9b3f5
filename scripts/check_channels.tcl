# Channels between the partitions

set channel_limit 25.0

if {[catch {
  set db_file build/fmu_top/final.odb
  if {[info exists ::env(CHANNEL_DB)]} {
    set db_file $::env(CHANNEL_DB)
  }
  if {![file readable $db_file]} {
    error "cannot read $db_file"
  }
  puts "channels: reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the partitions
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fmu_part"} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort [dict keys $boxes]] ne {u_part0 u_part1 u_part2 u_part3}} {
    error "the top holds partitions {[lsort [dict keys $boxes]]}, not u_part0 to u_part3"
  }

  # Pair each partition with its nearest neighbour to the east and north
  # Two partitions are neighbours across a channel where their edges face
  # each other over some length.
  set channels {}
  dict for {name box} $boxes {
    lassign $box left bottom right top
    foreach direction {east north} {
      set nearest ""
      dict for {other other_box} $boxes {
        if {$other eq $name} {
          continue
        }
        lassign $other_box other_left other_bottom other_right other_top
        if {$direction eq "east"} {
          set facing [expr {min($top, $other_top) > max($bottom, $other_bottom)}]
          set gap [expr {$other_left - $right}]
          set ahead [expr {$other_left > $left}]
        } else {
          set facing [expr {min($right, $other_right) > max($left, $other_left)}]
          set gap [expr {$other_bottom - $top}]
          set ahead [expr {$other_bottom > $bottom}]
        }
        if {$facing && $ahead && ($nearest eq "" || $gap < [lindex $nearest 1])} {
          set nearest [list $other $gap]
        }
      }
      if {$nearest ne ""} {
        lappend channels [list $name [lindex $nearest 0] $direction [expr {[lindex $nearest 1] / double($dbu)}]]
      }
    }
  }
  if {![llength $channels]} {
    error "no two partitions face each other"
  }

  # Judge each channel
  set failed 0
  foreach channel [lsort -index 0 $channels] {
    lassign $channel from to direction width
    set detail [format "%s to %s (%s): %.2f um, limit %.0f um" $from $to $direction $width $channel_limit]
    if {$width < 0} {
      puts "FAIL channel: $detail, the partitions overlap"
      set failed 1
    } elseif {$width > $channel_limit} {
      puts "FAIL channel: $detail"
      set failed 1
    } else {
      puts "PASS channel: $detail"
    }
  }
  set widest [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 3}]]
  puts [format "%s channels: %d channels, widest %.2f um, limit %.0f um" \
    [expr {$failed ? "FAIL" : "PASS"}] [llength $channels] $widest $channel_limit]
} message]} {
  puts "FAIL channels: cannot measure: $message"
  exit 1
}
exit $failed
