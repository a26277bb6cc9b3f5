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
# macro_fixed_diodes block halo_um skip_masters ?rows?
#   Places a fixed (FIRM) diode for each signal input of each block instance whose
#   master is not in skip_masters, in the first rows beyond the halo of the
#   edge that the pin lies on, as near straight across from the pin as the
#   row allows. Run on the floorplan, so that placement and every repair
#   work round the diodes instead of pushing them away from the pins.
#   Returns the number placed.
# macro_diodes::reconnect block skip_masters
#   Joins each fixed diode to the net that now reaches its pin, since a
#   buffer that repair puts on the net can leave the diode behind. Returns
#   the nets whose connections changed, old and new, for rerouting.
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

# The name of the diode of a macro input
proc macro_diodes::name {iterm} {
  set inst [$iterm getInst]
  return "antenna_[regsub -all {\W+} [$inst getName] _]_[regsub -all {\W+} [[$iterm getMTerm] getName] _]"
}

proc macro_fixed_diodes {block halo_um skip_masters {rows 2}} {
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set halo [expr {round($halo_um * $dbu)}]
  # Row segments by their lower edge
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  # Diodes already placed, by row: lists of {xMin xMax}
  set taken [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $skip_masters} continue
    set macro [$inst getBBox]
    set pins {}
    foreach iterm [macro_diodes::pins $block $skip_masters] {
      if {[$iterm getInst] ne $inst} continue
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set south [expr {$py - [$macro yMin]}]
      set north [expr {[$macro yMax] - $py}]
      set side [expr {min($px - [$macro xMin], [$macro xMax] - $px)}]
      if {$side < min($south, $north)} {
        error "macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] lies on a west or east edge"
      }
      lappend pins [list $px [expr {$south <= $north ? "south" : "north"}] $iterm]
    }
    foreach edge {south north} {
      # The rows beyond the halo, nearest first
      set candidates {}
      if {$edge eq "south"} {
        foreach y [lreverse $row_ys] {
          set height [[[lindex [$block getRows] 0] getSite] getHeight]
          if {$y + $height <= [$macro yMin] - $halo} { lappend candidates $y }
        }
      } else {
        foreach y $row_ys {
          if {$y >= [$macro yMax] + $halo} { lappend candidates $y }
        }
      }
      set candidates [lrange $candidates 0 [expr {$rows - 1}]]
      foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry px pin_edge iterm
        if {$pin_edge ne $edge} continue
        set best ""
        set index 0
        foreach y $candidates {
          foreach segment [dict get $segments $y] {
            lassign $segment x0 x1 orient site
            set target [expr {$x0 + round(double($px - $width / 2 - $x0) / $site) * $site}]
            set x [expr {max($target, $x0)}]
            # Step east past the diodes already in this row
            if {[dict exists $taken $y]} {
              foreach interval [lsort -integer -index 0 [dict get $taken $y]] {
                lassign $interval t0 t1
                if {$x < $t1 && $x + $width > $t0} { set x $t1 }
              }
            }
            if {$x + $width > $x1} continue
            # Prefer the nearer row by a tenth of a micron
            set cost [expr {abs($x - $target) + $index * $dbu / 10}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
          incr index
        }
        if {$best eq ""} {
          error "macro_diodes: no room in the rows beyond [$inst getName]'s $edge halo for a diode at [[$iterm getMTerm] getName]"
        }
        lassign $best cost x y orient
        set name [macro_diodes::name $iterm]
        if {[$block findInst $name] ne "NULL"} {
          error "macro_diodes: $name exists"
        }
        set new [odb::dbInst_create $block $diode $name]
        if {$new eq "NULL"} {
          error "macro_diodes: could not create $name"
        }
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus FIRM
        [$new findITerm A] connect [$iterm getNet]
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr added
      }
    }
  }
  return $added
}

proc macro_diodes::reconnect {block skip_masters} {
  set nets {}
  foreach iterm [macro_diodes::pins $block $skip_masters] {
    set diode [$block findInst [macro_diodes::name $iterm]]
    if {$diode eq "NULL"} continue
    set anode [$diode findITerm A]
    set old [$anode getNet]
    set new [$iterm getNet]
    if {$old eq $new} continue
    if {$old ne "NULL"} {
      $anode disconnect
      lappend nets $old
    }
    $anode connect $new
    lappend nets $new
  }
  return $nets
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
    set name [macro_diodes::name $iterm]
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
