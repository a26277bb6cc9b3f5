# Top scan chains

source [file join [file dirname [info script]] top_load.tcl]

# Stitch chains 16 to 19 through the top's own flops
file mkdir $::env(TOP_REPORTS)
set ::env(STITCH_LEVEL) top
set ::env(STITCH_REPORT) $::env(TOP_REPORTS)/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer every port beside its pin
# Each port that switches needs a buffer of its own. The core clock gets
# the tree's root buffer instead, and a port that already drives a single
# buffer keeps it.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffered 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net isSpecial] || [$bterm getName] eq "core_clk"} {
    continue
  }
  set iterms [$port_net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {\W+} [$bterm getName] _]
  set inner_net [odb::dbNet_create $block ${name}_port]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set inst [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm X] connect $port_net
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr buffered
}
puts "top: $buffered ports buffered"

# Pad the ring inputs for hold in shift mode
# In shift mode the ring registers run on core_clk behind the ring clock
# mux, and the ring inputs' budget counts from the mean arrival at all of
# the block's registers, most of which lie in the partitions. Read flat
# with 5% OCV on the whole insertion delay, the second pass missed hold on
# these 9 inputs by 0.057 ns at the slow corner, while the top alone,
# which sees only its own registers, met it. Setup on these ports has over
# 20 ns to spare in every mode, so each gets a delay cell after its buffer.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set padded 0
foreach bterm [$block getBTerms] {
  if {![string match ring_in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [regsub -all {\W+} [$bterm getName] _]
  set buffer [$block findInst ${name}_port_buffer]
  if {$buffer eq "NULL"} {
    error "top: [$bterm getName] has no port buffer to pad"
  }
  set inner_net [[$buffer findITerm X] getNet]
  set padded_net [odb::dbNet_create $block ${name}_hold]
  [$buffer findITerm X] disconnect
  [$buffer findITerm X] connect $padded_net
  set inst [odb::dbInst_create $block $delay_master ${name}_hold_delay]
  [$inst findITerm A] connect $padded_net
  [$inst findITerm X] connect $inner_net
  $inst setLocation {*}[$buffer getLocation]
  $inst setPlacementStatus PLACED
  incr padded
}
if {$padded != 9} {
  error "top: $padded ring inputs padded, not 9"
}
puts "top: $padded ring inputs padded with a delay cell"

# Legalize the lockup latch, its tie cell and the port buffers
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
