# Placed partition with half of its rows blocked

read_db $::env(MUTATE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Block the lower half of the core, which the cells still stand on
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $middle
puts "case: blocked the rows below y = [expr {$middle / double([$block getDbUnitsPerMicron])}] um"

write_db $::env(MUTATE_OUT)
