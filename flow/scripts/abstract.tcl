# Partition views for the top

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view $::env(ABSTRACT_VIEW)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Read the partition database
puts "abstract: reading $::env(PART_DB) for the $view view"
read_db $::env(PART_DB)
set block [ord::get_db_block]
if {[$block getName] ne "fmu_part"} {
  error "abstract: $::env(PART_DB) holds [$block getName], not fmu_part"
}

# Write the LEF abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/fmu_part.lef
  puts "abstract: wrote $out/fmu_part.lef"
  exit 0
}

# Load one corner only
switch $view {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
  }
  typ {
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  }
  default {
    error "abstract: unknown view $view (lef, slow, typ or fast)"
  }
}
source $platform/setRC.tcl

# Take parasitics from the wires where the database is routed
# A routed database comes with the SPEF of each corner beside it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(PART_DB)]_$view.spef
  if {![file exists $spef]} {
    error "abstract: $::env(PART_DB) is routed but $spef is missing"
  }
  read_spef $spef
  puts "abstract: read $spef"
} else {
  estimate_parasitics -placement
}

# Read the constraints without set_driving_cell, because write_timing_model
# would add the driver's delay to every arc and hide hold at the top. They
# come after the parasitics, so that the port budgets count from the same
# register nearest the mean arrival that sign-off picks, and the parasitics
# are read again after them, since the timer misjudges a later set_load
# until then.
set ::clock_tree_built $::env(PART_CLOCK_TREE_BUILT)
set sdc_in [open $::env(PART_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out/fmu_part_$view.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
utl::teeStringBegin
read_sdc $sdc_copy
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log warning]} {
  error "abstract: $warning"
}
if {$routed} {
  read_spef $spef
}

write_timing_model -library_name fmu_part_$view -cell_name fmu_part $out/fmu_part_$view.lib
puts "abstract: wrote $out/fmu_part_$view.lib (routed=$routed, clock_tree_built=$::clock_tree_built)"

# Write the mean clock latency of the registers
# The port budgets count from the mean clock arrival at the registers, and
# the top balances its own registers to it. The Liberty gives only the
# least and greatest insertion delay, whose midpoint lies later than the
# mean where a few registers are late. Macros are left out, as in the
# budgets' reference.
set macros {}
foreach cell [get_lib_cells -quiet */*] {
  if {[get_property $cell is_memory]} {
    lappend macros [get_name $cell]
  }
}
# Before the tree is built the clock is ideal and has no latency.
set latencies [::clock_arrival::latencies [lsort -unique $macros]]
if {![dict exists $latencies core_clk]} {
  error "abstract: core_clk reaches no register"
}
set times {}
dict for {pin corners} [dict get $latencies core_clk] {
  lappend times [expr {$::clock_tree_built ? [lindex [dict values $corners] 0] * 1e9 : 0.0}]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set latency_out [open $out/fmu_part_$view.latency w]
puts $latency_out "# Mean clock latency of the partition's registers from its core_clk pin"
puts $latency_out "# Written by flow/scripts/abstract.tcl from $::env(PART_DB)"
puts $latency_out [format "core_clk %.4f %d" $mean [llength $times]]
close $latency_out
puts [format "abstract: wrote $out/fmu_part_$view.latency, %.3f ns mean over %d registers" $mean [llength $times]]
