# Placement checks

# Tell a floorplan from a placed design
set failures {}
set placed_cells [expr {[llength [$block getInsts]] > 0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set placed_cells 0
    break
  }
}

# Fail on SDC names that matched nothing
foreach warning $sdc_warnings {
  lappend failures "sdc: $warning"
}

# Find unconstrained endpoints and unclocked registers
# An input without a delay passes when a set_max_delay bounds its paths, as
# the asynchronous reset's does. Scan inputs that have no net yet are left
# for stitching.
foreach flags {{1 0 0 0 0 0 0} {0 1 0 0 0 0 0} {0 0 1 0 0 0 0} {0 0 0 1 0 0 0} {0 0 0 0 1 0 0} {0 0 0 0 0 1 0} {0 0 0 0 0 0 1}} {
  foreach problem [sta::check_timing_cmd {*}$flags] {
    set names {}
    foreach name [lrange $problem 1 end] {
      if {[lindex $flags 0] && [llength [find_timing_paths -from [get_ports $name] -path_delay max]]} continue
      if {[lindex $flags 4] && [regexp {/SC[DE]$} $name] && [[sta::sta_to_db_pin [get_pins $name]] getNet] eq "NULL"} continue
      lappend names $name
    }
    if {[llength $names]} {
      lappend failures "timing: [llength $names] [lindex $problem 0] [lrange $names 0 4]"
    }
  }
}

# Trace every output driven by logic
# The timer lists an output whose delay was unset neither as unconstrained
# nor as missing a delay.
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]]} continue
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend failures "timing: output [get_full_name $port] has no constrained path"
    }
  }
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macros: $name is [$inst getOrient], not R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macros: $name at ($x $y) is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getBBox] yMax] > [$box yMin] + $dbu} {
      lappend failures "macros: $name has pin [[$iterm getMTerm] getName] away from its south edge"
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros: $name overlaps [$other getName]"
    }
  }
}

# Check the supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr open] <= 5} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open > 5} {
  lappend failures "supply: [expr {$open - 5}] more supply pins are open"
}
foreach net {VDD VSS} {
  set arguments [list -net $net]
  if {!$placed_cells} {
    lappend arguments -floorplanning
  }
  if {[catch {check_power_grid {*}$arguments} message]} {
    lappend failures "supply: check_power_grid on $net: $message"
  }
}

# Report and stop on failure
foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: SDC, endpoints, [llength $macros] macros and supply pins pass"
