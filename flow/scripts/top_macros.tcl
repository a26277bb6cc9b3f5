# Partition and macro placement

source [file join [file dirname [info script]] top_load.tcl]

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Find the partitions and the top macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fmu_part"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    lappend partitions [list $number $inst]
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4 || [llength $macros] != 4} {
  error "top: expected 4 partitions and 4 macros, found [llength $partitions] and [llength $macros]"
}

set channel $::env(PART_CHANNEL)
set part_master [[lindex $partitions 0 1] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set row_width [expr {4 * $part_width + 3 * $channel}]
if {$row_width > $core_ux - $core_lx} {
  error [format "top: partitions and channels need %.2f um of core width, the core has %.2f" $row_width [expr {$core_ux - $core_lx}]]
}

# Place the partitions side by side along the north, all R0
# A band of NORTH_ROWS rows beyond the halo stays free above them for the
# cells on the fail inputs.
set north_band [expr {$::env(MACRO_HALO) + $::env(NORTH_ROWS) * $row_height}]
set part_y [snap [expr {$core_uy - $north_band - $part_height}] $row_height]
set x [snap [expr {($core_lx + $core_ux - $row_width) / 2.0}] $site_width]
foreach entry $partitions {
  set inst [lindex $entry 1]
  place_inst -name [$inst getName] -location [list $x $part_y] -orientation R0 -status FIRM
  puts [format "top: %s at (%.2f, %.2f) R0" [$inst getName] $x $part_y]
  set x [snap [expr {$x + $part_width + $channel + $site_width - 1e-6}] $site_width]
}
set part_band_ly $part_y

# Name the macros by the instance that holds them
foreach inst $macros {
  foreach name {u_llbuf0 u_spill0 u_spill1 u_llbuf1} {
    if {[string match "*${name}*" [$inst getName]]} {
      set macro($name) $inst
    }
  }
}
foreach name {u_llbuf0 u_spill0 u_spill1 u_llbuf1} {
  if {![info exists macro($name)]} {
    error "top: no macro found for $name"
  }
}

# Place the macros in one row along the south, pins facing north (MX)
set total 0.0
foreach name {u_llbuf0 u_spill0 u_spill1 u_llbuf1} {
  set width($name) [expr {[[$macro($name) getMaster] getWidth] / double($dbu)}]
  set total [expr {$total + $width($name)}]
}
set gap [expr {($core_ux - $core_lx - $total) / 3.0}]
set x $core_lx
set macro_y [snap [expr {$core_ly + $row_height - 1e-6}] $row_height]
set macro_uy $macro_y
foreach name {u_llbuf0 u_spill0 u_spill1 u_llbuf1} {
  set x [snap $x $site_width]
  if {$name eq "u_llbuf1"} {
    set x [snap [expr {$core_ux - $width($name)}] $site_width]
  }
  place_inst -name [$macro($name) getName] -location [list $x $macro_y] -orientation MX -status FIRM
  puts [format "top: %s at (%.2f, %.2f) MX" [$macro($name) getName] $x $macro_y]
  set height [expr {[[$macro($name) getMaster] getHeight] / double($dbu)}]
  set macro_uy [expr {max($macro_uy, $macro_y + $height)}]
  set x [expr {$x + $width($name) + $gap}]
}
puts [format "top: spine band %.2f to %.2f um, macro gaps %.2f um" $macro_uy $part_band_ly $gap]
if {$part_band_ly - $macro_uy < 4 * $::env(MACRO_HALO)} {
  error [format "top: the spine between macros and partitions is %.2f um high" [expr {$part_band_ly - $macro_uy}]]
}

# Block the partition band, since its channels carry only wires
create_blockage -region [list $core_lx $part_band_ly $core_ux [expr {$part_y + $part_height}]]

# Cut rows under the partitions and macros with the halo
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fix a diode beside each macro input
# Placed before the cells, in the two rows beyond each macro's halo, so
# that placement and repair leave them beside their pins (see
# macro_diodes.tcl).
source [file join [file dirname [info script]] macro_diodes.tcl]
puts "top: fixed [macro_fixed_diodes $block $halo fmu_part] diodes at macro inputs"

report_design_area
write_db $::env(STAGE_OUT)
