# Top pins

source [file join [file dirname [info script]] top_load.tcl]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the partitions and macros by master
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fmu_part"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Put each fail pin straight above the partition pin that it drives
set placed {}
foreach port [get_ports fail*] {
  set name [get_name $port]
  set bterm [$block findBTerm $name]
  set partition_iterm ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fmu_part"} {
      set partition_iterm $iterm
    }
  }
  if {$partition_iterm eq ""} {
    error "top: $name does not connect straight to a partition pin"
  }
  set box [$partition_iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer [[lindex [[lindex [[$partition_iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $die_uy] \
    -pin_size [list [microns [$box dx]] 1.0] -force_to_die_boundary
  lappend placed $name
}
puts "top: [llength $placed] fail pins placed above their partitions"

# Bound the spine band and the gaps between the macros
set spine_ly 0
set spine_uy $die_uy
foreach inst $partitions {
  set spine_uy [expr {min($spine_uy, [microns [[$inst getBBox] yMin]])}]
}
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set spine_ly [expr {max($spine_ly, [microns [$box yMax]])}]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box xMax]]]
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
set halo $::env(MACRO_HALO)
set gaps {}
for {set i 0} {$i < 3} {incr i} {
  set gap_lx [expr {[lindex $macro_boxes $i 1] + $halo}]
  set gap_ux [expr {[lindex $macro_boxes [expr {$i + 1}] 0] - $halo}]
  lappend gaps [list $gap_lx $gap_ux]
}

# Enter core_clk in the middle of the central gap
lassign [lindex $gaps 1] gap_lx gap_ux
place_pin -pin_name core_clk -layer Metal2 -location [list [expr {($gap_lx + $gap_ux) / 2.0}] 0] \
  -pin_size {0.2 1.0} -force_to_die_boundary
lappend placed core_clk

# Assign the other south pins to the gaps and ll_* to the east edge of the spine
proc gap_region {gap} {
  return "bottom:[format %.2f [lindex $gap 0]]-[format %.2f [lindex $gap 1]]"
}
set groups [list \
  [list [gap_region [lindex $gaps 0]] {scan_in* scan_en test_mode}] \
  [list [gap_region [lindex $gaps 1]] {core_rst_n mbist_mode mbist_done mbist_fail}] \
  [list [gap_region [lindex $gaps 2]] {scan_out* ring_*}] \
  [list [format "right:%.2f-%.2f" [expr {$spine_ly + 5}] [expr {$spine_uy - 5}]] {ll_*}]]
foreach group $groups {
  lassign $group region patterns
  set ports [get_ports $patterns]
  set_io_pin_constraint -region $region -pin_names $ports
  foreach port $ports {
    lappend placed [get_name $port]
  }
}

# Stop on a port that belongs to no side
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    error "top: port [get_name $port] has no side"
  }
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -corner_avoidance 0

write_db $::env(STAGE_OUT)
