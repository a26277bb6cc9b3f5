# Top floorplan

source [file join [file dirname [info script]] top_load.tcl]

# Drop the synthesis buffers, which placement repair replaces
remove_buffers

# Measure the partition, the macros and the top's own cells
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_width 0.0
set macro_height 0.0
set macro_sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getName] eq "fmu_part"} {
    set part_width $width
    set part_height $height
  } elseif {[$master isBlock]} {
    set macro_width [expr {$macro_width + $width}]
    set macro_height [expr {max($macro_height, $height)}]
    lappend macro_sizes [list $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Take the frozen outline, or derive a trial one
# The width holds the partition row. The rows that the placed cells need at
# the planned utilization come first from the macro row, less each macro and
# its halo, and the rest from the spine above it. A few rows above the
# partitions hold the fail inputs' hold buffers and diodes.
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
if {$::env(OUTLINE_FROZEN)} {
  set die_area $::env(DIE_AREA)
} else {
  set core_width [expr {max(4 * $part_width + 3 * $::env(PART_CHANNEL), $macro_width + 6 * $halo + 120) + 2}]
  set die_width [expr {ceil($core_width + 2 * $margin)}]
  set rows_needed [expr {$cell_area * $::env(PLACE_GROWTH) / ($::env(UTILIZATION_PLAN) / 100.0)}]
  set macro_band [expr {$macro_height + $halo}]
  set macro_rows [expr {$core_width * $macro_band}]
  foreach size $macro_sizes {
    lassign $size width height
    set macro_rows [expr {$macro_rows - ($width + 2 * $halo) * ($height + $halo)}]
  }
  set spine [expr {$halo + ($rows_needed - $macro_rows) / $core_width + $halo}]
  set north_band [expr {$halo + $::env(NORTH_ROWS) * 3.78}]
  set die_height [expr {ceil(2 * $margin + $macro_height + $spine + $part_height + $north_band)}]
  set die_area [list 0 0 $die_width $die_height]
  puts [format "top: trial outline %.0f x %.0f um (%.2f:1), spine %.1f um for %.0f um2 of cells at %s%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $spine $cell_area $::env(UTILIZATION_PLAN)]
}

# Size the die and its rows
lassign $die_area die_lx die_ly die_ux die_uy
initialize_floorplan -site CoreSite \
  -die_area $die_area \
  -core_area [list [expr {$die_lx + $margin}] [expr {$die_ly + $margin}] \
                   [expr {$die_ux - $margin}] [expr {$die_uy - $margin}]]

# Lay tracks on the cells' grid
# The platform's tracks miss the site grid on Metal1 to Metal5, which slows
# detailed routing, so those layers take the site width and row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share the tie cells out
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

report_design_area
write_db $::env(STAGE_OUT)
