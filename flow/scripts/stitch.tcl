# Partition scan stitching

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/kit.tcl
read_db $build/placed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stitch the chains by location
file mkdir $build/reports
set ::env(STITCH_LEVEL) part
set ::env(STITCH_REPORT) $build/reports/scan_chains.txt
source $scripts/scan_stitch.tcl
if {![file exists $::env(STITCH_REPORT)]} {
  error "stitch: no chain report in $::env(STITCH_REPORT)"
}

# Buffer the ports that have none
# Placement buffered the ports, but it skips inputs under case analysis
# (test_mode, mbist_mode) and ports without loads, as the scan ports were
# then. Each gets a buffer beside its pin. The clock port is left to the
# tree.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net isSpecial] || [$bterm getName] eq "core_clk"} continue
  set iterms [$port_net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner_net [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set inst [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm X] connect $port_net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $inst setPlacementStatus PLACED
  lappend port_buffers [$bterm getName]
}
puts "stitch: buffered [llength $port_buffers] ports: $port_buffers"

# Buffer the scan enable
# It now reaches every scan flop from its port.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize and connect new cells
detailed_placement
check_placement -verbose
global_connect

write_db $build/stitched.odb
