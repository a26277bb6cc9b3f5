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

# Legalize the lockup latch, its tie cell and the port buffers
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
