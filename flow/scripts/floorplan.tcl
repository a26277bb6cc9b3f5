# Partition floorplan

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/kit.tcl

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_kit/lef/$table_master.lef
read_verilog $build/synth.v
link_design fmu_part

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells
set cell_area 0.0
set cell_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffer_count
  }
}
puts [format "floorplan: synthesized %d standard cells (%d buffers), %.0f um2" $cell_count $buffer_count $cell_area]

# Spread the tie cells
# Synthesis gives one tie cell for each constant, which here drives every
# flop without a reset. Each load gets its own before placement.
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# Drop the synthesis buffers
remove_buffers

# Read the site and the table size
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set table [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]

# Size the core
# Cells fill 53% of the rows that the tables and their halos leave. The
# tables stand in the north-west corner, 80 um apart, and the east channel
# takes about 150 north-south nets on half of the Metal2 and Metal4 tracks.
set utilization 0.53
set halo 10.0
set band 80.0
set channel [expr {150 * 0.48 / (2 * 0.5)}]
set core_width [expr {ceil(($table_width + $halo + $channel) / $site_width) * $site_width}]

# Widen the partition beyond the channel's need, so that four partitions and
# the spine keep the die near 1.6:1 instead of growing tall.
set partition_width 910.0
set core_width [expr {max($core_width, ceil($partition_width / $site_width) * $site_width)}]

# Scan flops, tie cells and repair buffers add about 18% to the synthesized
# area by the end of placement, and utilization counts the placed cells.
set placement_growth 1.18

set table0_rows [expr {int(ceil(($table_height + $halo) / $row_height))}]
set table1_top [expr {$table_height + $band - $halo}]
set table1_bottom [expr {2 * $table_height + $band + $halo}]
set table1_rows [expr {int(ceil($table1_bottom / $row_height)) - int(floor($table1_top / $row_height))}]
set blocked [expr {($table0_rows + $table1_rows) * $row_height * ($table_width + $halo)}]
set rows [expr {int(ceil(($cell_area * $placement_growth / $utilization + $blocked) / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: core %.2f x %.2f um, %d rows, channel %.1f um" $core_width $core_height $rows $channel]

# Center the core in the die
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: derived die %.2f x %.2f um" $die_width $die_height]

# Take the outline fixed at RTL freeze
# The specification's section on sizes and outline at RTL freeze fixes the
# partition at 960.00 x 1,833.30 um, from the first full pass at 53%. The
# core keeps the same margins: 1,980 sites by 483 rows.
set outline_frozen 1
set frozen_die {960.00 1833.30}
if {$outline_frozen} {
  lassign $frozen_die die_width die_height
  set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height + 1e-6))}]
  set core_height [expr {$rows * $row_height}]
  puts [format "floorplan: frozen core %.2f x %.2f um, %d rows" $core_width $core_height $rows]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

# Lay tracks on the cell grid
# The platform's Metal1 to Metal5 tracks miss the 0.48 um site and 3.78 um
# row, which costs the router pin access.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source $scripts/macros.tcl

# Fix a diode beside each table input
# Placed before the cells, in the two rows beyond each table's halo, so
# that placement and repair leave them beside their pins (see
# macro_diodes.tcl).
source $scripts/macro_diodes.tcl
puts "floorplan: fixed [macro_fixed_diodes $block $halo {}] diodes at table inputs"
source $scripts/pins.tcl
source $scripts/scan.tcl
source $scripts/pdn.tcl

write_db $build/floorplan.odb
