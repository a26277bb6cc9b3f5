# Idle against full-load power of both levels

# Read the inputs
# POWER_NETLISTS lists the top netlist and the partition netlist,
# POWER_FULL_VCD and POWER_IDLE_VCD the activity of the two runs.
proc input {name} {
  if {![info exists ::env($name)]} {
    error "idle-power: $name is not set"
  }
  return $::env($name)
}
set netlists [input POWER_NETLISTS]
set full_vcd [input POWER_FULL_VCD]
set idle_vcd [input POWER_IDLE_VCD]
set scope [input POWER_SCOPE]
set limit_pct [input POWER_LIMIT_PCT]
set annotated_min_pct [input POWER_ANNOTATED_MIN_PCT]
set report_file [input POWER_REPORT]
foreach path [concat $netlists $full_vcd $idle_vcd] {
  if {![file readable $path]} {
    error "idle-power: cannot read $path"
  }
}
set report [open $report_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

# Load the typical corner
# Power is judged at the typical corner, 1.20 V and 25 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
foreach netlist $netlists {
  read_verilog $netlist
}
link_design fmu_top
set ::env(SIGNOFF_MODE) func
read_sdc constraints/fmu_top.sdc

# Give a netlist without a clock tree its planned clock slew
# Without a tree one port drives every clock pin, and its slew of several
# nanoseconds would inflate the internal power of every register.
set clock_slew "propagated clocks"
if {[info exists ::env(POWER_CLOCK_SLEW_NS)]} {
  set_clock_transition $::env(POWER_CLOCK_SLEW_NS) [all_clocks]
  set clock_slew "ideal clocks with $::env(POWER_CLOCK_SLEW_NS) ns slew"
} else {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Read the parasitics, where the level has them
set parasitics "pin loads only"
if {[info exists ::env(POWER_TOP_SPEF)] && [info exists ::env(POWER_PART_SPEF)]} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach partition {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $partition $::env(POWER_PART_SPEF)
  }
  set parasitics "extracted parasitics"
}
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    incr leaf_count
  }
}
say "idle-power: [join $netlists {, }] linked, $leaf_count cells, typical corner, $clock_slew, $parasitics"

# Measure one run
# Annotation counts the pins that the dump names. The power groups come from
# the report itself, and the standard-cell figure leaves out the macros.
proc measure {run vcd} {
  read_vcd -scope $::scope $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    error "idle-power: cannot read the annotation of $run:\n$text"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      error "idle-power: no $group line in the power report of $run:\n$text"
    }
    dict set groups $group [expr {1000.0 * $total}]
  }
  set cells_mw [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  say [format "idle-power: %-8s %s, %d of %d pins annotated (%.1f%%)" $run $vcd $annotated \
    [expr {$annotated + $unannotated}] $annotated_pct]
  say [format "idle-power: %-8s cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW left out" \
    $run $cells_mw [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
    [dict get $groups Macro]]
  return [list $cells_mw $annotated_pct]
}

# Name the unit of a cell
# A unit is the partition submodule or the top block that the instance name
# starts with, summed over the four partitions and over generated copies.
# Cells that synthesis named by number fall under their level.
proc unit_of {name} {
  set parts [split $name /]
  set leaf [lindex $parts end]
  set path [lrange $parts 0 end-1]
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*(\[\d+\])?)\.} $leaf -> block]} {
    lappend path $block
  }
  if {[llength $path] == 0} {
    return "top, unnamed cells"
  }
  regsub -all {\[\d+\]} [join $path /] {[*]} unit
  regsub {^u_part\d} $unit {u_part*} unit
  return $unit
}

# Full load first, then idle, so that the contributors are those of idle
lassign [measure workload $full_vcd] full_mw full_annotated_pct
lassign [measure idle $idle_vcd] idle_mw idle_annotated_pct

# Find the registers that are still clocked in idle
# A register whose clock pin toggles at least once in ten core periods
# counts as clocked, which takes in the ring registers on their slower
# clock. Clock gates stop the others.
set period [get_property [get_clocks core_clk] period]
set scene [sta::cmd_scene]
set clocked {}
set clocked_mw 0.0
set stopped {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set toggles_per_period [expr {[lindex [get_property $pin activity] 0] * $period * 1e-9}]
  if {$toggles_per_period >= 0.1} {
    dict set clocked $name 1
  } else {
    dict set stopped $name 1
  }
}

# Rank the units in idle
set units {}
set cells_sum_mw 0.0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [string match RM_* [get_property $instance ref_name]]} {
    continue
  }
  set name [get_full_name $instance]
  set unit [unit_of $name]
  if {![dict exists $units $unit]} {
    dict set units $unit {0.0 0}
  }
  lassign [dict get $units $unit] power count
  set cell_mw [expr {1000.0 * [lindex [sta::instance_power $instance $scene] 3]}]
  set power [expr {$power + $cell_mw}]
  set cells_sum_mw [expr {$cells_sum_mw + $cell_mw}]
  if {[dict exists $clocked $name]} {
    incr count
    set clocked_mw [expr {$clocked_mw + $cell_mw}]
  }
  dict set units $unit [list $power $count]
}
say [format "idle-power: idle     %d registers still clocked, %.3f mW of the cells' %.3f mW (%.0f%%)" \
  [dict size $clocked] $clocked_mw $cells_sum_mw [expr {100.0 * $clocked_mw / $cells_sum_mw}]]
say "idle-power: idle     [dict size $stopped] registers stopped by clock gates"
say "idle-power: idle     largest units, over all copies"
say [format "idle-power:   %-36s %9s %9s" unit mW clocked]
set ranked [lsort -real -decreasing -index {1 0} -stride 2 $units]
foreach {unit figures} [lrange $ranked 0 39] {
  lassign $figures power count
  say [format "idle-power:   %-36s %9.3f %9d" $unit $power $count]
}

# Judge the ratio and the annotation
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
say [format "idle-power: idle %.3f mW / full load %.3f mW = %.1f%% (limit %.0f%%)" $idle_mw $full_mw $ratio_pct \
  $limit_pct]
set failed 0
foreach {run pct} [list workload $full_annotated_pct idle $idle_annotated_pct] {
  if {$pct < $annotated_min_pct} {
    say [format "idle-power: FAIL %s annotates %.1f%% of the pins, below %.0f%%" $run $pct $annotated_min_pct]
    set failed 1
  }
}
if {$ratio_pct > $limit_pct} {
  say [format "idle-power: FAIL idle power is %.1f%% of full load, above %.0f%%" $ratio_pct $limit_pct]
  set failed 1
}
close $report
if {$failed} {
  exit 1
}
puts "idle-power: PASS"
