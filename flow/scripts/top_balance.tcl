# Top clock tree balance

source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set hub_net [$block findNet clock_spine_hub_net]
if {$hub_net eq "NULL"} {
  error "top: $::env(STAGE_IN) holds no spine clock hub"
}

# Find the clock gates and muxes on the spine hub
proc hub_gates {} {
  set gates {}
  foreach iterm [$::hub_net getITerms] {
    if {[regexp {^sg13g2_(slgcp|mux2)} [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    }
  }
  return $gates
}

# Find the gated nets that still drive their registers directly
proc bare_nets {} {
  set nets {}
  foreach iterm [hub_gates] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [llength [[$output getNet] getITerms]] > $::env(CTS_CLUSTER_SIZE) + 1} {
        lappend nets [[$output getNet] getName]
      }
    }
  }
  return $nets
}

# Give the gates that the tree builder cloned trees of their own
# The builder splits a gate or mux whose registers lie far apart and leaves
# the clone's registers without a tree. A second run of the builder in the
# session that cloned fails (CTS-0065), so the clones get theirs here.
# They are built without dummy loads: placing one on the ring clock's clone
# crashed the builder (signal 11 in placeDummyCell), and these small trees
# are balanced below.
set clones [bare_nets]
if {[llength $clones] > 0} {
  build_trees $clones -dont_use_dummy_load
  if {[llength [bare_nets]] > 0} {
    error "top: the tree builder left [join [bare_nets] {, }] without a tree"
  }
}
set gates [hub_gates]

# Split tree buffers over the fanout limit
# Where the face registers stand in a few rows under a partition's pins,
# the builder gave the first-level buffer of two face trees 16 buffers to
# drive, against the kit's fanout limit of 8. Such a buffer now drives
# twins of itself, each taking at most 8 of its loads in order of x.
proc split_loads {inst} {
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    return 0
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [pin_center $a] 0] < [lindex [pin_center $b] 0] ? -1 : 1}
  }}} $loads]
  set groups [expr {int(ceil([llength $loads] / double($::env(CTS_CLUSTER_SIZE))))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    lassign [centroid $members] x y
    set twin [add_buffer [$inst getName]_split$group [[$inst getMaster] getName] $x $y $out]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $twin
    }
  }
  puts "top: [$inst getName] drove [llength $loads] loads, now $groups twins"
  return 1
}
set split_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr split_buffers [split_loads $inst]
  }
}
puts "top: $split_buffers tree buffers over the fanout limit split"

# Clock each SRAM from a buffer of its own
# The tree builder would put the SRAMs on a tree of their own, clocked
# apart from the registers that face them, so they are left off the taps.
# The wrappers' port registers sit behind the idle clock gates while the
# macros stay on the ungated clock, so no leaf of the spine's tree stands
# near a macro. Each macro gets a buffer beside its clock pins on the spine
# hub, and that buffer is balanced below as a tap.
set sram_taps {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "fmu_part"} {
    continue
  }
  set name [$sram getName]
  set pins [lmap iterm [$sram getITerms] {
    expr {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL" ? [[$iterm getMTerm] getName] : [continue]}
  }]
  if {[llength $pins] == 0} {
    error "top: $name has no free clock pin"
  }
  set wrapper [lindex [split $name .] 0]
  lassign [pin_center [$sram findITerm [lindex $pins 0]]] sram_x sram_y
  set net [add_buffer clock_$wrapper sg13g2_buf_8 $sram_x [expr {$sram_y + 4.0}] $hub_net]
  foreach pin $pins {
    [$sram findITerm $pin] connect $net
  }
  lappend sram_taps [list clock_$wrapper clock_$wrapper/A clock_$wrapper/A core_clk [$net getName]]
  puts "top: $name clocked by clock_$wrapper on the spine hub"
}

# Split the spine hub over the fanout limit
# The hub drives the spine tap, every clock gate and twin, the ring clock
# muxes and the four macros' buffers, 16 loads in the third pass against
# the fanout limit of 8, so it drives twins of itself as above.
split_loads [$block findInst clock_spine_hub]

# Balance the taps to the partitions' own registers
# Every tap gets a chain of buffers ahead of it until its registers' mean
# clock arrival at the slow corner matches the partitions' registers, whose
# mean lies at the arrival on the partition pin plus the mean register
# latency that the views give. The midpoint of the least and greatest
# insertion delay lay 0.08 ns later than that mean in the third pass, and
# the top's registers, balanced to it, set the skew across both levels.
# A tap is described by the pin that its chain drives, the pin and clock
# from which its registers' delay counts, and the net below which the
# registers lie.
lassign [view_insertion slow] insertion_min insertion_max
set insertion [view_register_latency slow]
puts [format "top: the partition view gives %.3f to %.3f ns of insertion delay at the slow corner, %.3f ns at the mean register" \
  $insertion_min $insertion_max $insertion]

# Read a pin's rising clock arrival at the balancing corner in ns
proc arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    error "top: no $clock arrival at $pin_name"
  }
  set corners [dict get $times $clock]
  set corner [expr {[dict exists $corners $::balance_corner] ? $::balance_corner : [lindex [dict keys $corners] 0]}]
  return [expr {[dict get $corners $corner] * 1e9}]
}

# Measure a tap's registers: mean arrival, and their spread about it
proc tap_latency {tap} {
  lassign $tap name load reference clock net
  set times [lmap iterm [tree_sinks [$::block findNet $net]] {arrival [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $clock}]
  if {[llength $times] == 0} {
    error "top: tap $name clocks no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [expr {[arrival $load core_clk] + $mean - [arrival $reference $clock]}] \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# Time the edited tree
proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Put count buffers ahead of a load pin
# They stand along the line from the net's driver to the pin, so that the
# chain also repeats a long wire and the driver's net stays short.
proc delay_chain {load_name count prefix} {
  set iterm [sta::sta_to_db_pin [get_pins $load_name]]
  set net [$iterm getNet]
  lassign [inst_center [driver_of $net]] x0 y0
  lassign [pin_center $iterm] x1 y1
  $iterm disconnect
  set out [add_chain $prefix $::env(CTS_DELAY_BUFFER) $count $x0 $y0 $x1 $y1 $net]
  $iterm connect $out
}

# Take out up to count chain buffers next to a load pin, and return how many
proc shorten_chain {load_name count} {
  set iterm [sta::sta_to_db_pin [get_pins $load_name]]
  for {set removed 0} {$removed < $count} {incr removed} {
    set net [$iterm getNet]
    set buffer [driver_of $net]
    if {$buffer eq "NULL" || ![string match clock_*_delay* [$buffer getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return $removed
}

set before [dict create]
set last_count [dict create]
set balance_corner slow
set_propagated_clock [all_clocks]
set taps {}
foreach number {0 1 2 3} {
  lappend taps [list face$number clock_face$number/A clock_face$number/A core_clk clock_face${number}_net]
}
lappend taps [list spine clock_spine/A clock_spine/A core_clk clock_spine_net]
foreach iterm $gates {
  set inst [$iterm getInst]
  set name [regsub -all {\W+} [regsub {\.u_cell} [$inst getName] ""] _]
  set load [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set out_net [[$output getNet] getName]
    }
  }
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    lappend taps [list $name $load [string map {\\ ""} [$inst getName]]/A0 ring_clk $out_net]
  } else {
    lappend taps [list $name $load $load core_clk $out_net]
  }
}
lappend taps {*}$sram_taps

# Delay the partition pins first if some tap is later than its partition
update_timing
set part_target {}
foreach number {0 1 2 3} {
  lappend part_target [expr {[arrival u_part$number/core_clk core_clk] + $insertion}]
}
set latest [tcl::mathfunc::max {*}[lmap tap $taps {lindex [tap_latency $tap] 0}]]
set excess [expr {$latest - [tcl::mathfunc::min {*}$part_target]}]
set step_delay $::env(CTS_DELAY_STEP)
if {$excess > 0} {
  set count [expr {int(ceil($excess / $step_delay))}]
  foreach number {0 1 2 3} {
    delay_chain u_part$number/core_clk $count clock_part${number}_delay
  }
  puts "top: partition pins delayed by $count buffers"
}

# Add buffers ahead of each tap in rounds, learning each chain's step
set tolerance $::env(CTS_BALANCE_TOLERANCE)
foreach tap $taps {
  dict set chain_step [lindex $tap 0] $step_delay
  dict set added [lindex $tap 0] 0
}
for {set round 1} {$round <= 5} {incr round} {
  update_timing
  set part_target [lmap number {0 1 2 3} {expr {[arrival u_part$number/core_clk core_clk] + $insertion}}]
  set target [expr {[tcl::mathop::+ {*}$part_target] / 4.0}]
  set open 0
  foreach tap $taps {
    set name [lindex $tap 0]
    set tap_target [expr {[regexp {^face(\d)$} $name -> number] ? [lindex $part_target $number] : $target}]
    set latency [lindex [tap_latency $tap] 0]
    set deficit [expr {$tap_target - $latency}]
    if {[dict exists $before $name] && [dict get $last_count $name] > 0} {
      set gain [expr {($latency - [dict get $before $name]) / [dict get $last_count $name]}]
      if {$gain > 0.02} {
        dict set chain_step $name $gain
      }
    }
    dict set before $name $latency
    dict set last_count $name 0
    if {abs($deficit) <= $tolerance} {
      continue
    }
    set count [expr {int(floor($deficit / [dict get $chain_step $name] * ($round == 1 ? 0.6 : 1.0) + 0.5))}]
    if {$count > 0} {
      delay_chain [lindex $tap 1] $count clock_${name}_delay$round
    } elseif {$count < 0} {
      set count [expr {-[shorten_chain [lindex $tap 1] [expr {-$count}]]}]
    }
    if {$count == 0} {
      puts [format "top: tap %s stays %.3f ns off after round %d" $name $deficit $round]
      continue
    }
    dict set last_count $name $count
    dict incr added $name $count
    incr open
  }
  puts "top: balancing round $round, target [format %.3f $target] ns, $open taps changed"
  if {$open == 0} {
    break
  }
}

# Report the taps
update_timing
puts "top: tap                  buffers  latency   spread (slow corner)"
foreach tap $taps {
  lassign [tap_latency $tap] latency low high
  puts [format "top: %-24s %3d  %7.3f  %+.3f %+.3f" [lindex $tap 0] [dict get $added [lindex $tap 0]] $latency $low $high]
}
foreach number {0 1 2 3} {
  puts [format "top: u_part%d pin %.3f, registers %.3f to %.3f" $number [arrival u_part$number/core_clk core_clk] \
    [expr {[arrival u_part$number/core_clk core_clk] + $insertion_min}] [expr {[arrival u_part$number/core_clk core_clk] + $insertion_max}]]
}

# Legalize the tree
detailed_placement
check_placement -verbose
global_connect
write_db $::env(STAGE_OUT)
