# Partition clock tree

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/corners.tcl
read_db $::env(PART_CTS_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc $::env(PART_SDC)

# Keep each clock gate's registers on one side of the lower table
# Metal2 to Metal4 are blocked over the tables, so every clock net that
# crosses the lower table takes a buffer in the east channel at global
# route, which the tree was not balanced for. With a table gate in the band
# above the lower table and most of its registers below it, the band's
# trees arrived 1.5 ns after the rest on the routes. A gate whose registers
# lie on both sides gets a twin for the smaller side, and each gate stands
# at the middle of its own registers.
set table [[$block findInst u_table1/u_macro] getBBox]
proc table_side {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  if {$x > [$::table xMax]} {
    return channel
  }
  return [expr {$y > [$::table yMax] ? "north" : ($y < [$::table yMin] ? "south" : "west")}]
}
proc middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sides [dict create north {} south {} other {}]
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} continue
    set side [table_side $sink]
    dict lappend sides [expr {$side in {north south} ? $side : "other"}] $sink
  }
  set north [dict get $sides north]
  set south [dict get $sides south]
  if {[llength $north] && [llength $south]} {
    set far [expr {[llength $north] < [llength $south] ? $north : $south}]
    set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_twin]
    foreach pin {CLK GATE SCE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set twin_net [odb::dbNet_create $block [$gated getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    foreach sink $far {
      $sink disconnect
      $sink connect $twin_net
    }
    lassign [middle $far] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts "cts: [$twin getName] takes [llength $far] registers across the lower table from [$gate getName]"
  }
  set kept [lmap sink [$gated getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
  lassign [middle $kept] x y
  $gate setLocation $x $y
  puts "cts: [$gate getName] placed among its [llength $kept] registers"
}

# Give a gate's far cluster a twin of its own
# The ingest gate stands among its queue registers, while its 16 drop
# counters sit by the south edge 1.4 mm away. The tree builder clustered
# them under leaves near the gate and drove them over 600 um of wire, the
# latest sinks of both levels. Sinks more than 400 um from the middle of
# their gate's sinks, which lie within 150 um of their own middle and are
# fewer than half, get a twin gate at their middle.
set twin_reach [expr {400 * $dbu}]
set twin_spread [expr {150 * $dbu}]
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap sink [$gated getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
  set xs [lsort -integer [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set median_y [lindex $ys [expr {[llength $ys] / 2}]]
  set far {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > $twin_reach} {
      lappend far $sink
    }
  }
  if {[llength $far] < 2 || 2 * [llength $far] >= [llength $sinks]} continue
  lassign [middle $far] far_x far_y
  set compact 1
  foreach sink $far {
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $far_x) + abs($y - $far_y) > $twin_spread} {
      set compact 0
    }
  }
  if {!$compact} continue
  set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_far]
  foreach pin {CLK GATE SCE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create $block [$gated getName]_far]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach sink $far {
    $sink disconnect
    $sink connect $twin_net
  }
  $twin setLocation $far_x $far_y
  $twin setPlacementStatus PLACED
  set kept [lmap sink [$gated getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
  lassign [middle $kept] x y
  $gate setLocation $x $y
  puts [format "cts: %s takes %d registers %.0f um from %s" [$twin getName] [llength $far] \
    [expr {double(abs($far_x - $median_x) + abs($far_y - $median_y)) / $dbu}] [$gate getName]]
}
detailed_placement
global_connect
set gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set gate_places [dict create]
foreach gate $gates {
  dict set gate_places $gate [list {*}[$gate getLocation] [$gate getOrient]]
}

# Build the tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold 8 sinks at most and the root is buffered every 100 um. Root nets get
# no non-default rule, because repair after the tree stops on it (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets

# Legalize the clock buffers, with no gate over a table or across one
# The tree builder moves each gate towards its tree. It put a gate of the
# lower table over that table, and legalizing then moved it 270 um into the
# band above, so that its tree crossed the table twice through the east
# channel (1.28 ns of clock spread on the routes). A gate that the builder
# left over a macro, or on another side of the lower table than before,
# returns to its legal place from before the tree and stays firm while the
# buffers are made legal around it. The others stay where the builder put
# them.
proc place_side {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return macro
    }
  }
  if {$y > [$::table yMax]} {
    return north
  }
  if {$y < [$::table yMin]} {
    return south
  }
  return [expr {$x > [$::table xMax] ? "channel" : "west"}]
}
set firm {}
foreach gate $gates {
  lassign [dict get $gate_places $gate] x y orient
  lassign [$gate getLocation] tree_x tree_y
  set before [place_side $x $y]
  set after [place_side $tree_x $tree_y]
  if {$after eq "macro" || $after ne $before} {
    puts [format "cts: %s returns from (%.1f, %.1f), %s, to (%.1f, %.1f), %s" [$gate getName] \
      [expr {double($tree_x) / $dbu}] [expr {double($tree_y) / $dbu}] $after \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $before]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend firm $gate
  }
}
detailed_placement
foreach gate $firm {
  $gate setPlacementStatus PLACED
}

# Time with the built tree
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement

# Find the earliest register clock arrival
lassign [::clock_arrival::measure core_clk] clock_name register_arrivals arrival_means
set earliest 1e9
dict for {pin corners} $register_arrivals {
  set earliest [expr {min($earliest, [sta::time_sta_ui [dict get $corners slow]])}]
}
puts [format "cts: earliest register clock arrival %.3f ns" $earliest]

# Clock the tables early
# The tree builder balances the tables against the gated branches, so they
# are clocked about 0.6 ns after the registers that capture their read data,
# and the read path misses setup. Each table clock pin moves up its buffer
# chain to the net whose slow arrival is nearest the earliest register's.
# Table inputs have ns of setup to spare, and their hold improves.
set old_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *_CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set best $net
    set best_arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set walk $net
    while 1 {
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set input [[$driver getInst] findITerm A]
      set walk [$input getNet]
      set arrival [get_property [get_pins "[[$driver getInst] getName]/A"] arrival_max_rise]
      if {abs($arrival - $earliest) < abs($best_arrival - $earliest)} {
        set best $walk
        set best_arrival $arrival
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend old_nets $net
      puts [format "cts: moved %s to %s at %.3f ns" $pin_name [$best getName] $best_arrival]
    }
  }
}

# Remove the buffers left without loads
foreach net $old_nets {
  while {[$net getITerms] ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    puts "cts: removed [$inst getName], left without loads"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Save the tree
# The timer keeps a stale graph after the edits above, and repair then
# crashes, so repair runs in a session of its own.
file mkdir $build/reports
report_cts -out_file $build/reports/cts_tree.txt
write_db $build/tree.odb
