# Run table placement

# Find the tables
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tables [$inst getName]
  }
}
set tables [lsort $tables]
if {[llength $tables] != 2 || ![string match u_table0/* [lindex $tables 0]] || ![string match u_table1/* [lindex $tables 1]]} {
  error "macros: expected u_table0 and u_table1, found $tables"
}

# Face the pins south
set pins_low 0
set pins_high 0
foreach mterm [$table getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[[$mterm getBBox] yMax] < [$table getHeight] / 2} {
    incr pins_low
  } else {
    incr pins_high
  }
}
if {$pins_low && $pins_high} {
  error "macros: $table_master has signal pins on both long edges"
}
set orientation [expr {$pins_low ? "R0" : "MX"}]
puts "macros: $pins_low signal pins on the lower edge, placing $orientation"

# Stack the tables in the north-west corner
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set table0_y [expr {$top - $table_height}]
set table1_y [expr {$table0_y - $band - $table_height}]
place_macro -macro_name [lindex $tables 0] -location [list $left $table0_y] -orientation $orientation -exact
place_macro -macro_name [lindex $tables 1] -location [list $left $table1_y] -orientation $orientation -exact
foreach name $tables {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s at (%.3f %.3f) %s" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Cut the rows under the tables and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the placer out of the east channel
# The channel carries the fail port and the upper table's nets down to the
# logic band. A soft blockage still lets repair put buffers there.
set channel_left [expr {round(($left + $table_width + $halo) * $dbu)}]
set channel_bottom [expr {round(($table1_y - $halo) * $dbu)}]
set blockage [odb::dbBlockage_create $block $channel_left $channel_bottom [$core xMax] [$core yMax]]
$blockage setSoft
