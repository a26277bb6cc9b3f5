# Top repair and legalization

source [file join [file dirname [info script]] top_load.tcl]

# Buffer long wires, then fix setup
# Slew and capacitance keep a 20% margin below their limits here and in the
# repairs after the tree and on the global routes: with none, release 1.1's
# final top kept three pins above 90% of a limit, and the ECO's reroute took
# one register input to 101% of its slew limit.
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_setup -skip_last_gasp

# Copy the logic that late paths run out to and back from
# See top_detours.tcl. Each round's copies get their long input nets
# buffered before the next round looks again, and setup is repaired once
# more at the end.
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] top_detours.tcl]
set copied 0
for {set round 1} {$round <= 3} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set count [undo_detours $::env(DETOUR_SLACK) $::env(DETOUR_REACH)]
  unset_case_analysis [get_ports scan_en]
  if {$count == 0} {
    break
  }
  incr copied $count
  estimate_parasitics -placement
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
}
if {$copied > 0} {
  estimate_parasitics -placement
  repair_setup -skip_last_gasp
}
remove_detour_leftovers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Keep the result for inspection, then judge it
write_db $::env(STAGE_OUT)

# Stop on an unconstrained endpoint. Scan pins that the chains have not
# reached yet have no net, and the partition's view has no arcs on its
# unstitched scan outputs nor a check on its reset pin, which the SDC bounds
# by set_max_delay. Those are counted apart.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set open_pins [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      dict set open_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}
set unconstrained 0
set excused 0
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[dict exists $open_pins $name]} {
    incr excused
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [string match scan_out* $name]} {
    set net [$bterm getNet]
    set source ""
    while {$net ne "NULL" && $source eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set net "NULL"
      if {$driver eq ""} {
        break
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        set source [[$driver getMaster] getName]
      }
    }
    if {$source eq "fmu_part"} {
      incr excused
      continue
    }
  }
  if {[regexp {^(u_part\d+)/(\w+)$} $name -> instance pin_name]} {
    if {[llength [find_timing_paths -path_delay max -to [get_pins $instance/$pin_name]]] > 0} {
      incr excused
      continue
    }
  }
  puts "top: unconstrained endpoint $name"
  incr unconstrained
}
puts "top: $unconstrained unconstrained endpoints, $excused open scan pins, unstitched scan outputs and bounded partition pins"
if {$unconstrained > 0} {
  error "top: $unconstrained unconstrained endpoints"
}

# Stop on a misplaced macro or partition
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "top: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "top: [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "top: [$inst getName] is off the manufacturing grid"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "top: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Stop on a supply pin left open
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "top: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "top: macros, partitions and supply pins pass"
