# Placement report

set reports $build/reports
file mkdir $reports

# Write the worst paths
sta::redirect_file_begin $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout input_pins} -digits 3
report_tns -digits 3
report_wns -digits 3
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
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
set utilization [expr {100.0 * $cell_area / $site_area}]
set die [$block getDieArea]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Summarize the placement
set summary [open $reports/place_summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "cell_area_um2 %.0f" [expr {$cell_area / ($dbu * $dbu)}]]
puts $summary [format "row_area_um2 %.0f" [expr {$site_area / ($dbu * $dbu)}]]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary [format "setup_wns_ns %.3f" $worst_setup]
puts $summary [format "setup_tns_ns %.3f" $total_setup]
puts $summary [format "hold_wns_ns %.3f" $worst_hold]
close $summary
puts "report: [string trim [exec cat $reports/place_summary.txt]]"

# Flag a miss of the placement goal
# Setup slack may be down to -0.42 ns here, which the clock tree and later
# repair are expected to win back.
if {$worst_setup < -0.42} {
  puts [format "report: setup slack %.3f ns is below the -0.42 ns goal" $worst_setup]
}

# Draw the placed partition
save_image -resolution 3.0 $build/placed.png
