# Partition pins

# List port names, each bus in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Place a group of pins west to east from x on one edge
proc place_group {names x y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Silence the track snap notes
suppress_message PPL 70
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Put the fail port above the east channel
set north [port_names {in_valid in_ready in_last in_colmajor in_data*}]
set pitch 1.44
set channel_middle [expr {($left + $table_width + $halo + [$core xMax] / double($dbu)) / 2}]
place_group $north [expr {$channel_middle - ([llength $north] - 1) * $pitch / 2}] $die_top $pitch

# Put everything else on the south edge
# Groups run west to east: MBIST and drop count, merged stream, clock with
# reset and test pins, spill requests, spill responses.
set south_groups [list \
  [port_names {bist_valid bist_port bist_write bist_addr* bist_data bist_fail* drop_count*}] \
  [port_names {ms_*}] \
  [port_names {core_clk core_rst_n part_id* test_mode scan_en mbist_mode scan_in* scan_out*}] \
  [port_names {sp_req_*}] \
  [port_names {sp_rsp_*}]]
set pitch 2.4
set gap 9.6
set span [expr {-$gap}]
foreach group $south_groups {
  set span [expr {$span + [llength $group] * $pitch + $gap}]
}
set x [expr {([$die xMax] / double($dbu) - $span) / 2}]
foreach group $south_groups {
  set x [expr {[place_group $group $x 0.0 $pitch] + $gap}]
}

# Check that every port has its pin
set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      incr placed
    }
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: placed $placed pins for [llength [$block getBTerms]] ports"
}
puts "pins: [llength $north] north, [expr {$placed - [llength $north]}] south"
