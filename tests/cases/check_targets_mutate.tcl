# Broken copy for the target check

read_db $::env(MUTATE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the first macro so that its pins face away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fmu_part"} {
    set orient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setPlacementStatus $status
    puts "mutate: [$inst getName] turned to $orient"
    break
  }
}

# Move the first signal pin onto the west edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $dbu}] [expr {$y + $dbu}]
    puts "mutate: [$bterm getName] moved to the west edge"
    break
  }
}

write_db $::env(MUTATE_OUT)
