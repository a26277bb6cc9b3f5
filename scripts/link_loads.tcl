# Spill-link loads at the slow corner
#
# Reads both levels flat, as flat timing does, and reports for each
# partition the worst capacitance and slew against their limits on the nets
# of its spill-link pins (sp_*, or LINK_PINS), on both sides of the boundary.

set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) slow
if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "FAIL link_loads: cannot run: $message"
  exit 1
}

# Read one check of one net
# report_check_types -verbose prints a block a pin, which ends in its slack.
proc net_check {net kind} {
  sta::redirect_string_begin
  report_check_types -$kind -verbose -net $net -digits 4
  set text [sta::redirect_string_end]
  set worst {}
  foreach block [regexp -all -inline {Pin \S+[^\n]*\n(?:[^\n]*\n)*?Slack[^\n]*} $text] {
    if {![regexp {Pin (\S+)} $block -> pin] ||
        ![regexp -line {^max (?:slew|capacitance)\s+([-0-9.]+)} $block -> limit] ||
        ![regexp -line {^(?:slew|capacitance)\s+([-0-9.]+)} $block -> value] ||
        ![regexp -line {^Slack\s+([-0-9.]+)} $block -> slack]} {
      error "cannot read the $kind check of $net: $block"
    }
    if {$worst eq {} || $slack < [lindex $worst 3]} {
      set worst [list $pin $value $limit $slack]
    }
  }
  return $worst
}

set link_pins sp_*
if {[info exists ::env(LINK_PINS)]} {
  set link_pins $::env(LINK_PINS)
}
set status 0
set units [dict create max_capacitance pF max_slew ns]
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  set nets {}
  foreach pin [get_pins -quiet [lmap name $link_pins {string cat $partition/ $name}]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} {
    puts "FAIL link_loads: $partition has no spill-link net"
    exit 1
  }
  foreach kind {max_capacitance max_slew} {
    set worst {}
    set checked 0
    foreach net $nets {
      if {[catch {net_check $net $kind} result]} {
        puts "FAIL link_loads: $result"
        exit 1
      }
      if {$result eq {}} {
        continue
      }
      incr checked
      if {$worst eq {} || [lindex $result 3] < [lindex $worst 3]} {
        set worst $result
      }
    }
    if {$checked == 0} {
      puts "FAIL link_loads: no $kind check found on the $partition link nets"
      exit 1
    }
    lassign $worst pin value limit slack
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
      set status 1
    }
    puts [format "%s link_loads_%s_%s: %d nets, worst %s %s of %s %s at %s, slack %s" \
      $verdict $partition $kind [llength $nets] $value [dict get $units $kind] $limit [dict get $units $kind] $pin $slack]
  }
}
exit $status
