# Top with four partitions and one wide channel

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set db [ord::get_db]
odb::read_lef $db $tech_lef
set dbu [[$db getTech] getDbUnitsPerMicron]

# Make a partition outline of 100 by 200 um
set library [odb::dbLib_create $db partitions [$db getTech]]
set master [odb::dbMaster_create $library fmu_part]
$master setType BLOCK
$master setWidth [expr {100 * $dbu}]
$master setHeight [expr {200 * $dbu}]
$master setFrozen

# Place the partitions with channels of 15, 15 and 30 um
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip fmu_top]
$block setDieArea [odb::new_Rect 0 0 [expr {500 * $dbu}] [expr {300 * $dbu}]]
set x 10
foreach index {0 1 2 3} channel {15 15 30 0} {
  set inst [odb::dbInst_create $block $master u_part$index]
  $inst setLocation [expr {$x * $dbu}] [expr {50 * $dbu}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 100 + $channel}]
}
puts "case: placed four partitions with a 30 um channel between u_part2 and u_part3"

write_db $::env(CASE_OUT)
