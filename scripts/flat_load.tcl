# Flat session of both levels

# Pick the mode and corner
set mode $::env(FLAT_MODE)
if {$mode ni {func mbist shift capture}} {
  error "flat: FLAT_MODE is $mode, not func, mbist, shift or capture"
}
set corner $::env(FLAT_CORNER)
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "flat: FLAT_CORNER is $corner, not slow or fast"
  }
}

# Find the inputs
# Each level's sign-off run leaves its netlist and parasitics, which are
# the defaults. Any of them can be named instead.
proc input {name default} {
  set path $default
  if {[info exists ::env($name)]} {
    set path $::env($name)
  }
  if {![file readable $path]} {
    error "flat: cannot read $path ($name)"
  }
  return $path
}
set top_netlist [input FLAT_TOP_NETLIST build/signoff/fmu_top/layout/final.v]
set part_netlist [input FLAT_PART_NETLIST build/signoff/fmu_part/layout/final.v]
set top_spef [input FLAT_TOP_SPEF build/signoff/fmu_top/parasitics/$corner_name.spef]
set part_spef [input FLAT_PART_SPEF build/signoff/fmu_part/parasitics/$corner_name.spef]
set sdc_file [input FLAT_SDC constraints/fmu_top.sdc]
set cell_lib [input FLAT_CELL_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set table_lib [input FLAT_TABLE_LIB $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib]
set spill_lib [input FLAT_SPILL_LIB $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]

# Read the cells and both netlists
puts "flat: $corner corner, reading libraries"
foreach lib [list $cell_lib $table_lib $spill_lib] {
  read_liberty $lib
}
puts "flat: reading $part_netlist and $top_netlist"
read_verilog $part_netlist
read_verilog $top_netlist
link_design fmu_top

# Find the partitions
set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "fmu_part"} {
    lappend partitions [get_full_name $instance]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "flat: the top holds partitions {$partitions}, not u_part0 to u_part3"
}

# Read the parasitics of each level
# A flat layout's SPEF names its divider "|" because its names hold
# slashes. The netlist reader keeps those slashes in the names, so the
# default divider matches them either way.
puts "flat: reading $top_spef"
read_spef $top_spef
foreach partition $partitions {
  puts "flat: reading $part_spef into $partition"
  read_spef -path $partition $part_spef
}

# Hold every loaded net to its parasitics
# A driver that loads nothing needs none: an unused scan input, or a dummy
# load that the tree builder leaves unconnected.
sta::redirect_string_begin
set failure [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$failure} {
  error "flat: report_parasitic_annotation: $message"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: cannot read report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set net [get_nets -quiet $name]
  } elseif {[$pin net] eq "NULL"} {
    continue
  } else {
    set net [$pin net]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= ($pin ne "NULL")} {
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  error "flat: [llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}
puts "flat: parasitics on every loaded net ($unannotated unannotated and $partial partial drivers load nothing)"

# Read the top's constraints for the mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[info exists ::env(FLAT_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
}
puts "flat: reading $sdc_file for mode $mode"
sta::redirect_string_begin
set failure [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
if {$failure} {
  error "flat: $sdc_file: $message"
}
set sdc_notes [regexp -all -inline -line {^Warning.*$} $sdc_log]
foreach note $sdc_notes {
  puts "NOTE sdc: $note"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
