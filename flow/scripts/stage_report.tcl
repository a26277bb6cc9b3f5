# Stage report

set reports $build/reports
file mkdir $reports

# Write the worst paths at each corner
sta::redirect_file_begin $reports/${stage}_timing.txt
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Measure the cells against the free rows
set site_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_area [expr {$site_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_antennanp [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}

# Collect the slack at each corner
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $site_area}]]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $summary [format "%s_%s_wns_ns %.3f" $corner $name $worst]
  }
  puts $summary [format "%s_setup_tns_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
}

# Measure the clock arrivals
# The arrival at each register and table clock pin is midway between its
# early and late latency from the core_clk pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%s_insertion_ns %.3f" $corner $high]
    puts $summary [format "%s_arrival_spread_ns %.3f" $corner [expr {$high - $low}]]
    puts $summary [format "%s_arrival_mean_ns %.3f" $corner [sta::time_sta_ui [dict get $means $corner]]]
  }
}
close $summary
puts "$stage: [join [split [string trim [exec cat $reports/${stage}_summary.txt]] "\n"] {, }]"
