# Clock tree procedures

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the middle of a pin or a cell in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Add a clock buffer at x y in microns, driven by net, and return its output net
# The net takes the buffer's name with _net added, since a net and a cell of
# one name share an entry in the SPEF name map and lose their parasitics.
proc add_buffer {name master x y net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $::dbu - $width / 2)}] [expr {round($y * $::dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  return $out
}

# Run a chain of buffers along a straight line and return the last net
# The first buffer sits one step from the start, the last one at the end.
proc add_chain {prefix master count x0 y0 x1 y1 net} {
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [add_buffer ${prefix}_$i $master $x $y $net]
  }
  return $net
}

# Find the mean location of the cells of some pins
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Find the register and macro clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[string match *CLK [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Find the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Build trees below the named nets
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold CTS_CLUSTER_SIZE sinks at most. The nets get no non-default rule,
# because repair after the tree stops on one (ODB-0445).
proc build_trees {nets args} {
  puts "top: trees on [join $nets {, }]"
  estimate_parasitics -placement
  clock_tree_synthesis {*}$args \
    -clk_nets [join $nets " "] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none
}
