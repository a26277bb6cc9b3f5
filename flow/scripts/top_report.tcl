# Top placement report

source [file join [file dirname [info script]] top_load.tcl]
estimate_parasitics -placement

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_tns
set worst [worst_slack -max]
set verdict [expr {$worst >= $::env(SETUP_SLACK_LIMIT) ? "met" : "missed"}]
puts [format "top: worst setup slack %.3f ns, %s against %.2f ns" $worst $verdict $::env(SETUP_SLACK_LIMIT)]

# Count the top's own cells
set cells 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match sg13g2_*df* $name]} {
    incr flops
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    incr buffers
  }
}
puts "top: $cells cells of its own ($flops flops, $buffers buffers, inverters and delay cells) against an estimate of $::env(TOP_CELL_ESTIMATE)"
report_design_area

# Draw the placed top without the grid, which would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_IMAGE)
