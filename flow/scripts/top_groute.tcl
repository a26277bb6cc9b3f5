# Top global routing

source [file join [file dirname [info script]] top_load.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {name net x y} {
  set inst [odb::dbInst_create $::block $::diode $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Guard the partition pins with diodes
# The partition's abstract carries no antenna values, so a long top wire
# into a partition input, or from a partition output into a gate, can break
# the rule where neither level sees it. A diode goes beside each partition
# input pin, in the spine or in the rows above the partition, and beside
# each gate that a partition output drives.
set input_diodes 0
set load_diodes 0
set halo [expr {$::env(MACRO_HALO) * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fmu_part"} {
    continue
  }
  set part_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_name [regsub -all {\W+} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal]} {
      if {[$pin_box yMin] > ([$part_box yMin] + [$part_box yMax]) / 2} {
        set y [expr {[$part_box yMax] + $halo + 2 * $dbu}]
      } else {
        set y [expr {[$part_box yMin] - $halo - 6 * $dbu}]
      }
      add_diode antenna_[$inst getName]_$pin_name $net [$pin_box xMin] $y
      incr input_diodes
      continue
    }
    set count 0
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      lassign [$load_inst getLocation] x y
      add_diode antenna_[$inst getName]_${pin_name}_[incr count] $net $x $y
      incr load_diodes
    }
  }
}
puts "top: $input_diodes diodes at partition inputs, $load_diodes at gates driven by partitions"

# Keep the memory macros' inputs guarded by their diodes
# Each macro input has a fixed diode beside it from the floorplan. A buffer
# that repair put on a macro input's net leaves that diode on the old net,
# so each diode is joined to the net that reaches its pin, and any pin
# still without a diode within reach gets one.
source [file join [file dirname [info script]] macro_diodes.tcl]
puts "top: [llength [macro_diodes::reconnect $block fmu_part]] nets changed by joining macro diodes to their pins"
puts "top: [macro_input_diodes $block $::env(MACRO_HALO) fmu_part $macro_diodes::reach] more diodes at macro inputs"
global_connect
detailed_placement
check_placement -verbose

# Set the layers
# Metal2 and Metal3 keep room for pin access, which shortens detailed
# routing. TopMetal2 carries the supplies alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Route and stop on overflow
file mkdir $::env(TOP_REPORTS)
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
source [file join [file dirname [info script]] top_timing.tcl]

# Repair what the routes cost, and route the moved cells again
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
  repair_setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
  global_route -start_incremental
  # A repair buffer on a macro input's net leaves the pin's diode behind
  puts "top: [llength [macro_diodes::reconnect $block fmu_part]] nets changed by joining macro diodes to their pins after repair"
  puts "top: [macro_input_diodes $block $::env(MACRO_HALO) fmu_part $macro_diodes::reach] more diodes at macro inputs after repair"
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(TOP_REPORTS)/congestion_repair.rpt
  estimate_parasitics -global_routing
  set ::env(TOP_STAGE) groute_repair
  source [file join [file dirname [info script]] top_timing.tcl]
}

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
