# Top power grid

source [file join [file dirname [info script]] top_load.tcl]

# Connect cells, macros and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, TopMetal1 straps in the spine and TopMetal2 straps across the die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Run a TopMetal1 pair up each channel between the partitions. The partitions
# join the TopMetal2 straps above the spine only inside themselves, and the
# grid check wants the top's own metal to reach every strap.
set dbu [$block getDbUnitsPerMicron]
set part_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fmu_part"} {
    set box [$inst getBBox]
    lappend part_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set part_edges [lsort -real -index 0 $part_edges]
set channel_lx [lindex $part_edges 0 1]
set channel_ux [lindex $part_edges 1 0]
set pair_width [expr {2 * 2.2 + 4.0}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -number_of_straps [expr {[llength $part_edges] - 1}] \
  -pitch [expr {[lindex $part_edges 1 0] - [lindex $part_edges 0 0]}] \
  -offset [expr {($channel_lx + $channel_ux - $pair_width) / 2.0 - $core_lx}]

# Join the partitions' TopMetal1 pins from TopMetal2
define_pdn_grid -name partitions -macro -cells fmu_part -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 and lift them to TopMetal1
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -grid_over_boundary -halo 1.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Check every supply before placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUT)
