# Electrical margins

# Return the pins above a fraction of their slew or capacitance limit, as
# {class pin value limit}, and report the worst of each class with fanout.
# The timer lists pins by slack, so a long list is read to reach every pin
# whose ratio counts. Fanout is reported only, because every clock tree
# leaf drives up to the Liberty limit of 8 by design.
proc electrical_near_limits {label fraction} {
  set near {}
  foreach {class option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    sta::redirect_string_begin
    report_check_types $option -max_count 5000 -digits 5
    set report [sta::redirect_string_end]
    set worst_ratio 0.0
    set worst ""
    set read 0
    foreach line [split $report "\n"] {
      # A fanout over its limit is listed without a slack
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(?:-?[0-9.]+\s+)?\((VIOLATED|MET)\)} $line -> pin limit value]} {
        continue
      }
      incr read
      if {$limit <= 0} {
        continue
      }
      set ratio [expr {double($value) / $limit}]
      if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst "$pin $value of $limit"
      }
      if {$ratio > $fraction && $class ne "fanout"} {
        lappend near [list $class $pin $value $limit]
      }
    }
    if {$read == 0} {
      error "$label: no $class checks read from the timer"
    }
    puts [format "%s: worst %s %s (%.1f%% of the limit)" $label $class $worst [expr {100 * $worst_ratio}]]
  }
  puts "$label: [llength $near] pins above [expr {round(100 * $fraction)}]% of a slew or capacitance limit"
  return $near
}

# Report the worst read-pin load of each macro at the slow corner
# The macros' Liberty limits every read-data pin to 64 fF.
proc read_pin_loads {label} {
  set worst_all 0.0
  foreach macro [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || ![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      sta::redirect_string_begin
      report_net -scene slow -digits 5 [[$iterm getNet] getName]
      set report [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        error "$label: no load read for [$macro getName]/[[$iterm getMTerm] getName]"
      }
      set load [expr {1000 * ($high eq "" ? $low : $high)}]
      if {$load > $worst} {
        set worst $load
        set worst_pin [[$iterm getMTerm] getName]
      }
    }
    if {$worst_pin eq ""} {
      error "$label: no read pins found on [$macro getName]"
    }
    puts [format "%s: %s worst read pin %s %.2f fF of 64 fF at the slow corner" $label [$macro getName] $worst_pin $worst]
    set worst_all [expr {max($worst_all, $worst)}]
  }
  return $worst_all
}
