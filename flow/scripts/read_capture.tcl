# Read capture beside the macros
#
# Each wrapper captures its macro's read data in a register, and the
# register's enable mux is the first cell on every read-data net. The
# timing-driven placer left some of them up to 257 um from the macro, which
# took a read pin to 66.5 fF against its 64 fF limit on one machine and
# 56.9 fF on another. Before global placement, the first cell of each
# read-data net and the cells after it up to the capture register are
# placed just outside the macro edge under the pin, and stay FIRM while the
# placer places the rest around them. A net with several loads gets a
# buffer at the pin instead.

proc read_capture_target {macro iterm gap} {
  # Return the point just outside the macro edge nearest to the pin
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance target_x target_y
  return [list $target_x $target_y]
}

proc read_capture_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc place_read_capture {gap} {
  set dbu [$::block getDbUnitsPerMicron]
  set gap [expr {round($gap * $dbu)}]
  set core [$::block getCoreArea]
  set placed {}
  foreach macro [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      continue
    }
    set pins 0
    set cells 0
    set buffers 0
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || ![string match *_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr pins
      lassign [read_capture_target $macro $iterm $gap] x y
      set x [expr {max([$core xMin], min([$core xMax], $x))}]
      set y [expr {max([$core yMin], min([$core yMax], $y))}]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]

      # Buffer a net with several loads at the pin
      if {[llength $loads] != 1} {
        set name [regsub -all {\W+} "[$macro getName]_[[$iterm getMTerm] getName]" _]
        set load_pins [lmap load $loads {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name read_${name}_buffer -net_name read_${name}_net
        set buffer [$::block findInst read_${name}_buffer]
        $buffer setPlacementStatus FIRM
        lappend placed $buffer
        incr buffers
        continue
      }

      # Move the first cell and the cells after it up to the register
      set inst [[lindex $loads 0] getInst]
      for {set step 0} {$step < 4} {incr step} {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
          break
        }
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr cells
        if {[read_capture_register $inst]} {
          break
        }
        set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
          break
        }
        set next [lmap load [[[lindex $outputs 0] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $next] != 1} {
          break
        }
        set inst [[lindex $next 0] getInst]
      }
    }
    puts "read capture: [$macro getName] $pins read pins, $cells cells placed against them, $buffers buffers"
  }
  return $placed
}
