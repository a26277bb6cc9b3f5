# Illegal table placement

# Flip the lower table, shift it off the manufacturing grid and push it up
# into the upper table and past the core's west edge
set block [ord::get_db_block]
set inst [$block findInst u_table1/u_macro]
lassign [[$block findInst u_table0/u_macro] getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [expr {$x - 20003}] [expr {$y - 100000}]
