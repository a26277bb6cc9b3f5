# Top session set-up

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Take the plain settings from the flow configuration
set config [open $::env(TOP_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([^$\\]*)$} $line -> name value]} {
    set ::env($name) [string trim $value]
  }
}
close $config

# Read the slow corner, and the fast one for the stages that repair hold
set corners slow
if {[info exists ::env(TOP_CORNERS)]} {
  set corners $::env(TOP_CORNERS)
}
set corner_files [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $::env(TOP_VIEWS)/fmu_part_slow.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
             $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
             $::env(TOP_VIEWS)/fmu_part_fast.lib]]
define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $corner_files $corner] {
    read_liberty -corner $corner $file
  }
}

# Open the previous stage
puts "top: reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $platform/setRC.tcl

# Read the constraints and stop on any name that matches nothing
# Once the tree is built, the clocks are propagated and the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 0
if {[info exists ::env(TOP_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(TOP_CLOCK_TREE_BUILT)
}
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {$sdc_warnings > 0} {
  error "top: $sdc_warnings warnings while reading $::env(TOP_SDC)"
}

# Read the partition's clock insertion delay from its view at one corner
proc view_insertion {corner} {
  set file $::env(TOP_VIEWS)/fmu_part_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> pin_text] ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> high]} {
    error "top: no clock tree insertion delay on core_clk in $file"
  }
  return [list $low $high]
}

# Read the mean clock latency of the partition's registers at one corner
proc view_register_latency {corner} {
  set file $::env(TOP_VIEWS)/fmu_part_$corner.latency
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^core_clk ([0-9.]+) ([0-9]+)$} $text -> mean count] || $count == 0} {
    error "top: no mean register latency of core_clk in $file"
  }
  return $mean
}

# Take the wires off the nets that reach a block pin or a port
# The router makes a jog at such an off-grid pin and stops on it when it
# reads its own route back (DRT-1010), so these nets are routed afresh
# whenever the router runs on a routed database.
proc unroute_boundary_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set boundary [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set boundary 1
        break
      }
    }
    if {$boundary} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "top: $count nets at block pins and ports to route again"
}

# Route in detail, then repair antennas on the routes
# Each round takes the fillers out to make room for diodes, fills again
# and lets the router join the diodes.
proc detail_route {tag} {
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -droute_end_iter 64 -output_drc $::env(TOP_REPORTS)/${tag}_drc.rpt -verbose 1
  check_antennas -report_file $::env(TOP_REPORTS)/${tag}_antenna.rpt
  for {set round 1} {$round <= 2 && [ant::antenna_violation_count] > 0} {incr round} {
    puts "top: antenna repair round $round on [ant::antenna_violation_count] nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement $fillers
    global_connect
    unroute_boundary_nets
    detailed_route -droute_end_iter 64 -output_drc $::env(TOP_REPORTS)/${tag}_drc_antenna$round.rpt -verbose 1
    check_antennas -report_file $::env(TOP_REPORTS)/${tag}_antenna_after$round.rpt
  }
  set markers [drt::detailed_route_num_drvs]
  set antenna_nets [ant::antenna_violation_count]
  puts "top: $markers router markers, $antenna_nets nets over the antenna ratio"
  return [list $markers $antenna_nets]
}

# Repair setup with scan_en held low
# The flow's mode leaves scan_en free so that shift paths get hold repair,
# but it times them at the functional period, and the partition's view sets
# scan_en up to 2 ns early. Setup repair then spent its rounds on the
# partitions' scan_en pins (546 rounds ending at u_part3/scan_en in the
# second pass). Sign-off times scan_en only in shift mode at 40 ns.
proc repair_setup {args} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup {*}$args
  unset_case_analysis [get_ports scan_en]
}

# Time the partitions' outputs at their budgets
# The partition's SDC gives each output group a delay outside it, counted
# from its registers' mean clock arrival, and the partition closes its side
# against that. The top closes its own side against the same budget: in the
# flow's sessions each output's clock-to-output arc is timed as late as the
# budget lets the partition drive it, not as early as the partition happens
# to. Timed with the view's arcs, the stream outputs' paths showed 1.9 ns to
# spare, kept single-drive cells on 0.07 to 0.12 pF, and their top side
# missed its budget by 0.242 ns in the fifth pass. Only the late (setup)
# delay is assigned, so hold still sees the view's arcs, and it is divided
# by the SDC's late cell derate of 1.05, which the timer applies to it
# again. Sign-off and the flat checks read the views unchanged.
proc budget_partition_outputs {} {
  set period 8.333
  set uncertainty 0.25
  set late_derate 1.05
  set link_budget [expr {$period - $uncertainty - 3.5}]
  set groups [list \
    [list $link_budget {sp_req_valid sp_req_write sp_req_slot[*] sp_req_head[*] sp_req_data[*] ms_valid ms_data[*] ms_last ms_empty ms_partial ms_pass_end ms_colmajor bist_fail[*] drop_count[*]}] \
    [list 3.7 {in_ready}]]
  set count 0
  foreach corner $::corners {
    set mean [view_register_latency $corner]
    foreach inst [get_cells -quiet -filter "ref_name == fmu_part" *] {
      set name [get_full_name $inst]
      set clock_pin [get_pins $name/core_clk]
      foreach group $groups {
        lassign $group budget names
        set delay [expr {($mean + $period - $uncertainty - $budget) / $late_derate}]
        foreach pattern $names {
          set pins [get_pins -quiet $name/$pattern]
          if {[llength $pins] == 0} {
            error "top: $name has no output $pattern to budget"
          }
          foreach pin $pins {
            sta::set_assigned_delay -cell -corner $corner -max -from $clock_pin -to $pin $delay
            incr count
          }
        }
      }
    }
  }
  puts "top: $count partition output arcs timed at their budgets"
}
budget_partition_outputs
