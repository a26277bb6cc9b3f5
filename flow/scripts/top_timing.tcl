# Top stage report

set reports $::env(TOP_REPORTS)
file mkdir $reports
set stage $::env(TOP_STAGE)

# Write the worst paths at each corner
sta::redirect_file_begin $reports/${stage}_timing.txt
foreach corner $corners {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Report the electrical margins and the macros' read-pin loads
source [file join [file dirname [info script]] electrical.tcl]
electrical_near_limits top 0.9
read_pin_loads top

# Collect the slack at each corner
set summary [open $reports/${stage}_summary.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    puts $summary [format "%s_%s_wns_ns %.3f" $corner $name [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%s_%s_tns_ns %.3f" $corner $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# Measure the clock across both levels
# The partitions' registers lie between the pin arrival plus the view's
# least and greatest insertion delay.
if {$::clock_tree_built} {
  lassign [::clock_arrival::measure core_clk] name pins means
  foreach corner $corners {
    set times {}
    dict for {pin pin_corners} $pins {
      lappend times [expr {[dict get $pin_corners $corner] * 1e9}]
    }
    lassign [view_insertion $corner] view_low view_high
    set part_low 1e9
    set part_high -1e9
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fmu_part"} {
        continue
      }
      set pin [get_pins [$inst getName]/core_clk]
      set arrival [dict get [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] $corner]
      set part_low [expr {min($part_low, $arrival * 1e9 + $view_low)}]
      set part_high [expr {max($part_high, $arrival * 1e9 + $view_high)}]
    }
    set top_low [tcl::mathfunc::min {*}$times]
    set top_high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%s_top_latency_ns %.3f %.3f %.3f" $corner $top_low [expr {[dict get $means $corner] * 1e9}] $top_high]
    puts $summary [format "%s_part_latency_ns %.3f %.3f" $corner $part_low $part_high]
    puts $summary [format "%s_insertion_ns %.3f" $corner [expr {max($top_high, $part_high)}]]
    puts $summary [format "%s_skew_ns %.3f" $corner [expr {max($top_high, $part_high) - min($top_low, $part_low)}]]
  }
}

# Count the top's own cells
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq "sg13g2_antennanp"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
puts $summary "cells $cells"
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
close $summary
puts "$stage: [join [split [string trim [exec cat $reports/${stage}_summary.txt]] "\n"] {, }]"
