# Diodes beside the inputs of the memory macros
#
# The antenna check of the routed database counts the gate area that a
# macro's abstract gives for each input, but not the macro's own wire to
# that gate. On this kit's SRAMs that wire alone takes up to 41% of the
# Metal3 limit, so a top or partition wire that the check passes can still
# break the kit's rule once the macro's own metal is added, and
# repair_antennas cannot see it. Each macro input therefore gets a diode
# of its own, placed just outside the macro's halo straight across from
# the pin, so that the router joins the diode to the pin with a short low
# wire.
#
# macro_input_diodes block halo_um skip_masters ?reach_um?
#   Adds a diode for each signal input of each block instance whose master
#   is not in skip_masters, unless the pin's net already has a diode within
#   reach_um of the pin (insert_reach by default; after legalizing, the
#   reach that the report takes). Returns the number added. The diodes are PLACED; the
#   caller legalizes them.
# unguarded_macro_inputs block skip_masters
#   Returns the macro inputs whose net has no diode within reach of them.

namespace eval macro_diodes {
  # A pin gets a diode of its own unless one already stands this near, in
  # um: pins of one net side by side share a diode, but pins of one net
  # spread along the edge do not.
  variable insert_reach 20.0
  # A diode counts as beside the pin up to this far from it, in um: the
  # halo, one row and the spread that legalizing a full row of diodes gives
  variable reach 60.0
}

proc macro_diodes::pins {block skip_masters} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $skip_masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# Whether the pin's net has a diode within reach of the pin
proc macro_diodes::guarded {iterm reach} {
  set block [[$iterm getInst] getBlock]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set dbox [$inst getBBox]
    set dx [expr {max([$dbox xMin] - $px, $px - [$dbox xMax], 0)}]
    set dy [expr {max([$dbox yMin] - $py, $py - [$dbox yMax], 0)}]
    if {$dx + $dy <= $limit} {
      return 1
    }
  }
  return 0
}

proc macro_input_diodes {block halo_um skip_masters {reach ""}} {
  if {$reach eq ""} {
    set reach $macro_diodes::insert_reach
  }
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($halo_um * $dbu)}]
  set added 0
  foreach iterm [macro_diodes::pins $block $skip_masters] {
    if {[macro_diodes::guarded $iterm $reach]} continue
    set inst [$iterm getInst]
    set macro [$inst getBBox]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    # The nearest edge of the macro faces the pin
    set edges [list \
      [list [expr {$py - [$macro yMin]}] south] \
      [list [expr {[$macro yMax] - $py}] north] \
      [list [expr {$px - [$macro xMin]}] west] \
      [list [expr {[$macro xMax] - $px}] east]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    switch $edge {
      south { set x $px; set y [expr {[$macro yMin] - $halo - $row_height}] }
      north { set x $px; set y [expr {[$macro yMax] + $halo}] }
      west  { set x [expr {[$macro xMin] - $halo - [$diode getWidth]}]; set y $py }
      east  { set x [expr {[$macro xMax] + $halo}]; set y $py }
    }
    set name "antenna_[regsub -all {\W+} [$inst getName] _]_[regsub -all {\W+} [[$iterm getMTerm] getName] _]"
    set base $name
    for {set count 2} {[$block findInst $name] ne "NULL"} {incr count} {
      set name ${base}_$count
    }
    set new [odb::dbInst_create $block $diode $name]
    if {$new eq "NULL"} {
      error "macro_diodes: could not create $name"
    }
    $new setLocation [expr {round($x)}] [expr {round($y)}]
    $new setPlacementStatus PLACED
    [$new findITerm A] connect [$iterm getNet]
    incr added
  }
  return $added
}

proc unguarded_macro_inputs {block skip_masters} {
  set unguarded {}
  foreach iterm [macro_diodes::pins $block $skip_masters] {
    if {![macro_diodes::guarded $iterm $macro_diodes::reach]} {
      lappend unguarded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $unguarded
}
