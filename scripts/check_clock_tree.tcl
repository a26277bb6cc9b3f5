# Clock insertion and skew across both levels

set insertion_limit 5.1
set skew_limit 0.7
set shown 5

if {[catch {
  # Measure the functional tree
  # The ring registers join core_clk only in shift mode, through the ring
  # clock mux, and run on ring_clk otherwise.
  set ::env(FLAT_MODE) func
  source [file join [file dirname [info script]] flat_load.tcl]
  set corner $::env(FLAT_CORNER)

  set clock [sta::find_clock core_clk]
  if {$clock eq "NULL"} {
    error "no clock core_clk"
  }
  if {![$clock is_propagated]} {
    error "core_clk is ideal, so there is no tree to measure"
  }
  sta::worst_slack_cmd max

  # Collect the clock pins of every flop and macro
  # Macros show only their functional clock pins as register clocks, so the
  # clock pins of each sequential cell are taken from its Liberty.
  set clock_ports [dict create]
  set kinds [dict create]
  set sinks {}
  foreach instance [all_registers -cells] {
    set cell [get_property $instance ref_name]
    if {![dict exists $clock_ports $cell]} {
      set names {}
      foreach port [get_lib_pins -quiet $cell/*] {
        if {[get_property $port is_clock]} {
          lappend names [get_name $port]
        }
      }
      dict set clock_ports $cell [lsort -unique $names]
      dict set kinds $cell [expr {[get_property [lindex [get_lib_cells $cell] 0] is_memory] ? "macro" : "flop"}]
    }
    foreach name [dict get $clock_ports $cell] {
      lappend sinks [list [get_pins [get_full_name $instance]/$name] [dict get $kinds $cell]]
    }
  }
  puts "clock: $corner corner, [llength $sinks] clock pins on flops and macros of [dict size $clock_ports] cell types"

  # Read the late arrival of core_clk at a pin
  # A pin that only another clock reaches gives "other".
  proc late_arrival {pin edge clock} {
    set late ""
    set foreign 0
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne [get_name $clock]} {
        set foreign 1
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [$clock time $source_edge]) * 1e9}]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
    $paths finish
    if {$late eq "" && $foreign} {
      return other
    }
    return $late
  }

  # Start from the port
  # The SDC's driving cell gives the port an arrival of its own, which is
  # outside the block and is taken off every sink.
  set root [late_arrival [sta::get_port_pin_error pin [get_ports core_clk]] rise $clock]
  if {$root eq "" || $root eq "other"} {
    error "core_clk has no arrival at its port"
  }
  puts [format "clock: %.3f ns at the core_clk port is taken off" $root]

  # Measure each sink at its active edge
  # The edge comes from the clock-to-output arc. A pin without one (a
  # macro's BIST clock) is taken at its rising edge.
  set latency [dict create]
  set sink_kind [dict create]
  set other_clock 0
  set unclocked {}
  foreach sink $sinks {
    lassign $sink pin kind
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    set late [late_arrival $pin $active $clock]
    if {$late eq "other"} {
      incr other_clock
    } elseif {$late eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      dict set latency [get_full_name $pin] [expr {$late - $root}]
      dict set sink_kind [get_full_name $pin] $kind
    }
  }
  if {[dict size $latency] == 0} {
    error "core_clk reaches no flop or macro"
  }
  puts "clock: core_clk reaches [dict size $latency] sinks, $other_clock are on another clock"
  if {[llength $unclocked]} {
    error "[llength $unclocked] clock pins see no clock, first [lrange $unclocked 0 4]"
  }

  # Summarize each level
  set levels [dict create]
  dict for {name time} $latency {
    set level top
    regexp {^(u_part\d+)/} $name -> level
    dict lappend levels $level [dict get $sink_kind $name] $time
  }
  foreach level {top u_part0 u_part1 u_part2 u_part3} {
    if {![dict exists $levels $level]} {
      error "core_clk reaches no sink in $level"
    }
    set line [format "clock: %-8s" $level]
    foreach kind {flop macro} {
      set times [lmap {sink_type time} [dict get $levels $level] {
        if {$sink_type ne $kind} continue
        set time
      }]
      if {[llength $times]} {
        append line [format "  %5d %s pins %.3f to %.3f ns" [llength $times] $kind \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
    puts $line
  }

  # Show the latest and earliest sinks
  set ranked [lsort -real -stride 2 -index 1 $latency]
  set count [expr {[llength $ranked] / 2}]
  puts "clock: latest sinks"
  for {set i [expr {$count - 1}]} {$i >= max(0, $count - $shown)} {incr i -1} {
    puts [format "  %.3f ns  %s" [lindex $ranked [expr {2 * $i + 1}]] [lindex $ranked [expr {2 * $i}]]]
  }
  puts "clock: earliest sinks"
  for {set i 0} {$i < min($count, $shown)} {incr i} {
    puts [format "  %.3f ns  %s" [lindex $ranked [expr {2 * $i + 1}]] [lindex $ranked [expr {2 * $i}]]]
  }

  # Judge insertion and skew
  # Both come from late arrivals, so the derate scales every sink alike and
  # the spread is not widened by mixing early and late paths.
  set earliest [lindex $ranked 1]
  set latest [lindex $ranked end]
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_insertion_%s: %.3f ns at %s, limit %.1f ns" $verdict $corner $latest [lindex $ranked end-1] $insertion_limit]
  set failed [expr {$verdict eq "FAIL"}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_skew_%s: %.3f ns (%.3f to %.3f ns), limit %.1f ns" $verdict $corner $skew $earliest $latest $skew_limit]
  set failed [expr {$failed || $verdict eq "FAIL"}]
} message]} {
  puts "FAIL clock_tree: cannot measure: $message"
  exit 1
}
exit $failed
