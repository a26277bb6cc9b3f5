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

# Legalize the new and resized cells around the locked rest
# On a routed database only the cells that a repair added or resized may
# move. Legalized free, the ECO stage of 2026-12-29 moved 1,550 cells by up
# to 45 um, and the incremental global route then sent their rerouted nets
# over the partitions (a 830 um net got 8.5 mm of guides, 1.56 pF at the
# slow corner). With the rest locked, 391 cells changed and no net was
# detoured. BEFORE maps each cell's name to its location and master.
proc legalize_changed {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The gate pins that an antenna report names
# check_antennas writes "Pin: INSTANCE/PIN (MASTER)" under each net over
# the ratio. A pin that cannot be found in the database stops the stage.
proc antenna_report_pins {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  set seen [dict create]
  foreach line $lines {
    if {![regexp {^\s*Pin:\s+(\S+)} $line -> full] || [dict exists $seen $full]} {
      continue
    }
    dict set seen $full 1
    set slash [string last / $full]
    set inst [$::block findInst [string range $full 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ ""} [string range $full 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $full [expr {$slash + 1}] end]] eq "NULL"} {
      error "top: the antenna report's pin $full is not in the database"
    }
    lappend pins [$inst findITerm [string range $full [expr {$slash + 1}] end]]
  }
  return $pins
}

# Route in detail, then repair antennas on the routes
# repair_antennas on the detailed routes can leave a net over the ratio
# after each of its rounds, since a round's reroute breaks another. Each
# round is therefore an ECO of its own, as in the partition's final stage: a diode beside each
# gate pin that the check names, legalized with every other cell locked,
# the nets of the diodes, of any cell moved and at block pins and ports
# unrouted, and the router joining them again. Up to four rounds.
proc detail_route {tag} {
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -droute_end_iter 64 -output_drc $::env(TOP_REPORTS)/${tag}_drc.rpt -verbose 1
  set report $::env(TOP_REPORTS)/${tag}_antenna.rpt
  check_antennas -report_file $report
  for {set round 1} {$round <= 4 && [ant::antenna_violation_count] > 0} {incr round} {
    puts "top: antenna repair round $round on [ant::antenna_violation_count] nets"
    set pins [antenna_report_pins $report]
    if {![llength $pins]} {
      error "top: $report names no pin"
    }
    remove_fillers
    set before {}
    foreach inst [$::block getInsts] {
      dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    set added 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] ${tag}_antenna_${round}_$added]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      incr added
    }
    global_connect
    legalize_changed $before
    set unrouted 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr unrouted
        }
      }
    }
    puts "top: $added diodes placed, $unrouted nets unrouted"
    unroute_boundary_nets
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    detailed_route -droute_end_iter 64 -output_drc $::env(TOP_REPORTS)/${tag}_drc_antenna$round.rpt -verbose 1
    set report $::env(TOP_REPORTS)/${tag}_antenna_after$round.rpt
    check_antennas -report_file $report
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

# Switch the session into test mode and back
# The flow's mode holds test_mode at 0 and runs the ring registers on
# ring_clk. With test_mode at 1 the ring clock mux gives them core_clk, as
# the shift and capture constraints switch it, and every path between ring
# and core registers is timed on one clock. scan_en stays free, so that the
# chain paths of shift and the functional paths of capture, with the
# clock-to-output arcs of both settings, are repaired together.
proc time_test_mode {on} {
  set ring_mux [get_cells {u_ring_clock_mux?u_cell}]
  unset_case_analysis [get_ports test_mode]
  if {$on} {
    unset_disable_timing -from A1 -to X $ring_mux
    set_disable_timing -from A0 -to X $ring_mux
  } else {
    unset_disable_timing -from A0 -to X $ring_mux
    set_disable_timing -from A1 -to X $ring_mux
  }
  set_case_analysis $on [get_ports test_mode]
}

# Time the partitions' outputs at their budgets
# The partition's SDC gives each output group a delay outside it, counted
# from its registers' mean clock arrival, and the partition closes its side
# against that. The top closes its own side against the same budget: in the
# flow's sessions each output's clock-to-output arc is timed as late as the
# budget lets the partition drive it, not as early as the partition happens
# to. Timed with the view's arcs, the stream outputs' paths showed 1.9 ns to
# spare, kept single-drive cells on 0.07 to 0.12 pF, and their top side
# missed its budget by 0.242 ns in the fifth pass, and the test group's
# scan outputs, which cross the top to its own scan_out ports, kept a
# sg13g2_buf_2 on 0.395 pF in release 1.1 and missed their top side by
# 0.122 ns. Only the late (setup)
# delay is assigned, so hold still sees the view's arcs, and it is divided
# by the SDC's late cell derate of 1.05, which the timer applies to it
# again. Sign-off and the flat checks read the views unchanged.
proc budget_partition_outputs {} {
  set period 8.333
  set uncertainty 0.25
  set late_derate 1.05
  set link_budget [expr {$period - $uncertainty - 3.5}]
  set south_budget [expr {0.4 * $period + 1.6}]
  set groups [list \
    [list $link_budget {sp_req_valid sp_req_write sp_req_slot[*] sp_req_head[*] sp_req_data[*] ms_valid ms_data[*] ms_last ms_empty ms_partial ms_pass_end ms_colmajor bist_fail[*] drop_count[*]}] \
    [list 3.7 {in_ready}] \
    [list $south_budget {scan_out[*]}]]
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

# Hold the partitions' inputs to their hold budgets
# The partition's SDC takes the data at an input as changing no earlier than
# its reference register's clock plus the input's minimum delay (0, or
# -0.1 ns at the fail inputs), and closes its own hold against that. The
# view's own hold check at an input is what the partition needs after its
# internal delays, which it meets with room, so repairs against it left the
# top's side of the spill input hold at -0.005 ns at the fast corner in the
# sixth pass (u_part0/sp_req_ready). Here each input's hold check becomes
# what its budget asks, as the own port-budget check reads it: the data's
# earliest arrival at the pin against the pin's late clock arrival plus the
# view's mean register latency at the corner, early-derated by 0.95 as the
# SDC derates cells, plus the minimum delay. The timer would add the 0.05 ns
# of hold uncertainty to the check and take off the common path's
# pessimism, which the budget counts neither of, so each pin's check is
# offset by the largest difference that its worst paths show. Only the ECO
# stage, on the routed extraction, sets these checks.
proc view_hold_pins {corner} {
  set channel [open $::env(TOP_VIEWS)/fmu_part_$corner.lib]
  set pins [dict create]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*timing_type : hold_rising;} $line]} {
      dict set pins $pin 1
    }
  }
  close $channel
  if {[dict size $pins] == 0} {
    error "top: no input hold checks in $::env(TOP_VIEWS)/fmu_part_$corner.lib"
  }
  return $pins
}
proc budget_partition_inputs {} {
  set early_derate 0.95
  set groups [list \
    [list -0.1 {in_valid in_data[*] in_last in_colmajor}] \
    [list 0.0 {sp_req_ready sp_rsp_valid sp_rsp_head[*] sp_rsp_data[*] sp_rsp_grant sp_rsp_slot[*] sp_rsp_noslot ms_ready bist_valid bist_port bist_write bist_addr[*] bist_data scan_in[*]}]]
  set count 0
  set unread 0
  set worst ""
  foreach corner $::corners {
    set mean [view_register_latency $corner]
    set checked [view_hold_pins $corner]
    # Set the budget's check at every read input
    set budgeted {}
    foreach inst [get_cells -quiet -filter "ref_name == fmu_part" *] {
      set name [get_full_name $inst]
      set clock_pin [get_pins $name/core_clk]
      foreach group $groups {
        lassign $group minimum names
        set check [expr {$early_derate * $mean + $minimum}]
        foreach pattern $names {
          set pins [get_pins -quiet $name/$pattern]
          if {[llength $pins] == 0} {
            error "top: $name has no input $pattern to budget"
          }
          foreach pin $pins {
            # An input that the partition leaves unread has no check arc
            if {[dict exists $checked [string range [get_full_name $pin] [string length $name/] end]]} {
              sta::set_assigned_check -hold -corner $corner -from $clock_pin -to $pin $check
              lappend budgeted [list $pin $clock_pin $check]
              incr count
            } else {
              incr unread
            }
          }
        }
      }
    }
    # Offset each check by the uncertainty and common-path credit of its paths
    # Each search warns again that core_clk and ring_clk share no period.
    suppress_message STA 1010
    foreach entry $budgeted {
      lassign $entry pin clock_pin check
      set offset ""
      set least ""
      foreach end [find_timing_paths -to $pin -path_delay min -corner $corner \
                     -group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        set clock [expr {[[$end target_clk_path] arrival] * 1e9}]
        set budget_slack [expr {$arrival - $clock - $check}]
        set difference [expr {[$end slack] * 1e9 - $budget_slack}]
        if {$offset eq "" || $difference > $offset} {
          set offset $difference
        }
        if {$least eq "" || $budget_slack < $least} {
          set least $budget_slack
        }
      }
      if {$offset eq ""} {
        continue
      }
      sta::set_assigned_check -hold -corner $corner -from $clock_pin -to $pin [expr {$check + $offset}]
      if {$worst eq "" || $least < [lindex $worst 0]} {
        set worst [list $least [get_full_name $pin] $corner]
      }
    }
    unsuppress_message STA 1010
  }
  puts "top: $count partition input hold checks set to their budgets, $unread without a check arc"
  if {$worst ne ""} {
    puts [format "top: worst input hold budget slack %.3f ns at %s at the %s corner" {*}$worst]
  }
}
