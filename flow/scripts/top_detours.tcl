# Take detours out of the top's critical paths by cloning logic
#
# A gate that serves loads at both ends of the die stands where most of its
# loads are, and a late path that only passes through it then runs out to it
# and back. In the fifth pass the input ll_ready (east edge) reached the list
# counters of lane 0 (east) through lane 0's pop gate, which stood 2.6 mm
# west beside the lane's prefetch queue: about 1.5 ns of buffered wire, and
# the top's worst setup paths at sign-off. repair_setup clones gates only
# where a single net's loads split, which these paths did not offer.
#
# For each path that misses setup by less than the margin, the logic cells
# on it (buffers left out) are read in order. A run of cells that lies more
# than DETOUR_REACH um from the cells before and after it, while those two
# stand closer to each other than to the run, is a detour. The run is
# copied beside the cells after it: each copy reads the same nets as its
# original, except that the first copy reads the output of the cell before
# the run directly and each later copy reads the copy before it. The path's
# next pins then move to the last copy's output. The copies compute the same
# functions of the same signals as the originals, so the logic is unchanged.
# Registers, clock gates and macros are never copied.

proc detour_point_nodes {path_end} {
  # Return the path's nodes: {iterm-or-port in-iterm x y} for the start,
  # each logic cell's output and the end pin
  set nodes {}
  set previous_pin ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[catch {sta::sta_to_db_pin $pin} iterm]} {
      set iterm NULL
    }
    if {$iterm eq "NULL" || $iterm eq ""} {
      # A port
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL" && [llength $nodes] == 0} {
        set box [$bterm getBBox]
        lappend nodes [list port $bterm "" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
      set previous_pin $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      if {[llength $nodes] == 0} {
        lassign [inst_center $inst] x y
        lappend nodes [list start $iterm "" $x $y]
      } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        lassign [inst_center $inst] x y
        lappend nodes [list cell $iterm $previous_pin $x $y]
      }
    }
    set previous_pin $iterm
  }
  # The end pin
  if {$previous_pin ne "" && $previous_pin ne "NULL"} {
    lassign [inst_center [$previous_pin getInst]] x y
    lappend nodes [list end $previous_pin $previous_pin $x $y]
  }
  return $nodes
}

proc detour_distance {a b} {
  return [expr {abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}]
}

proc detour_copyable {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {sdfrbp|dfrbp|dll|lgcp|slgcp|tie|antenna} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$outputs == 1}]
}

# Find the detours on the paths that miss by less than the margin
# Returns a dict from the run's cell names to {run prev next-in-iterms}
proc find_detours {slack_max reach} {
  set detours [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_max]
  foreach path_end $ends {
    set nodes [detour_point_nodes $path_end]
    set count [llength $nodes]
    for {set i 1} {$i < $count - 1} {incr i} {
      if {[lindex $nodes $i 0] ne "cell"} {
        continue
      }
      set before [lindex $nodes [expr {$i - 1}]]
      if {[detour_distance $before [lindex $nodes $i]] <= $reach} {
        continue
      }
      # Grow the run while its cells stay far from the cell before it
      set j $i
      while {$j + 1 < $count - 1 && [lindex $nodes [expr {$j + 1}] 0] eq "cell" &&
             [detour_distance $before [lindex $nodes [expr {$j + 1}]]] > $reach &&
             [detour_distance [lindex $nodes $j] [lindex $nodes [expr {$j + 1}]]] <= $reach} {
        incr j
      }
      set after [lindex $nodes [expr {$j + 1}]]
      set run [lrange $nodes $i $j]
      set far 1
      foreach node $run {
        if {[detour_distance $node $after] <= $reach || ![detour_copyable [lindex $node 1]]} {
          set far 0
        }
      }
      if {$far && [detour_distance $before $after] < [detour_distance $before [lindex $run 0]]} {
        set key [lmap node $run {[[lindex $node 1] getInst] getName}]
        lappend key [[lindex $before 1] getName]
        if {![dict exists $detours $key]} {
          dict set detours $key [list $run $before {}]
        }
        set entry [dict get $detours $key]
        set nexts [lindex $entry 2]
        set next_pin [lindex $after 2]
        if {[lsearch -exact $nexts $next_pin] < 0} {
          lappend nexts $next_pin
        }
        dict set detours $key [lreplace $entry 2 2 $nexts]
      }
      set i $j
    }
  }
  return $detours
}

# Copy one run beside its next cells
proc copy_detour {run before nexts number} {
  lassign [centroid $nexts] x y
  # The cell before the run, or the port, drives the first copy directly
  set path_net [[lindex $before 1] getNet]
  set copies {}
  foreach node $run {
    set output [lindex $node 1]
    set path_input [lindex $node 2]
    set original [$output getInst]
    set master [$original getMaster]
    set name detour${number}_[regsub -all {\W+} [$original getName] _]
    set copy [odb::dbInst_create $::block $master $name]
    $copy setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    foreach iterm [$original getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$path_input ne "" && $iterm eq $path_input} {
        [$copy findITerm $pin] connect $path_net
      } else {
        [$copy findITerm $pin] connect $net
      }
    }
    set out_net [odb::dbNet_create $::block ${name}_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $out_net
    set path_net $out_net
    lappend copies $name
  }
  # Move the next pins to the last copy
  set moved {}
  foreach next $nexts {
    set old [$next getNet]
    $next disconnect
    $next connect $path_net
    lappend moved $old
  }
  # The buffers left without loads are taken out once repair is done
  foreach net $moved {
    lappend ::detour_moved_nets [$net getName]
  }
  puts [format "top: detour %d: %s copied to (%.0f, %.0f) for %d pins" $number [join $copies {, }] $x $y [llength $nexts]]
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Take out the buffers that the copies left without loads
# Run after the session's last repair: a buffer destroyed while the
# resizer still held it stopped the next repair_design with ORD-2018
# (also through delete_instance), and remove_buffers left the parasitic
# estimate inconsistent (EST-0104). The nets are taken in the order of
# their names: sorting the handles themselves orders them by their
# addresses in memory, which differ from run to run, and the order of
# removal decides which free database slots later cells take.
set ::detour_moved_nets {}
proc remove_detour_leftovers {} {
  set removed 0
  foreach name [lsort -unique $::detour_moved_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set before [llength [$::block getInsts]]
    remove_unloaded_buffers $net
    incr removed [expr {$before - [llength [$::block getInsts]]}]
  }
  set ::detour_moved_nets {}
  puts "top: $removed buffers left without loads by the detour copies taken out"
}

# Copies are numbered across rounds, so that their names stay unique
set ::detour_count 0
proc undo_detours {slack_max reach} {
  estimate_parasitics -placement
  set detours [find_detours $slack_max $reach]
  set number 0
  dict for {key entry} $detours {
    lassign $entry run before nexts
    incr number
    incr ::detour_count
    copy_detour $run $before $nexts $::detour_count
  }
  puts "top: $number detours copied on paths within $slack_max ns"
  return $number
}
