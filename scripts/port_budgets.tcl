# Partition port budgets, read flat

if {[catch {
  # Refuse shift mode
  # The scan enable cuts every functional port path there, and the scan
  # pins are timed in func mode against a tighter budget.
  if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ni {func mbist}} {
    error "port budgets are judged in func and mbist mode, not $::env(FLAT_MODE)"
  }

  source [file join [file dirname [info script]] flat_load.tcl]
  set run ${mode}_$corner

  # Budget the partition's port groups
  # Each budget is the delay outside the partition, as the partition's SDC
  # sets it: budget for -max and hold_budget for -min (0 unless given). The
  # core reset has a maximum delay instead, 4.0 ns inside the partition and
  # 4.333 ns in the top.
  set period 8.333
  set setup_uncertainty 0.25
  set hold_uncertainty 0.05
  set link_budget [expr {$period - $setup_uncertainty - 3.5}]
  set south_budget [expr {0.4 * $period + 1.6}]
  set groups [dict create]
  dict set groups fail [dict create budget 4.5 hold_budget -0.1 \
    inputs {in_valid in_data[*] in_last in_colmajor} outputs {}]
  dict set groups ready [dict create budget 3.7 inputs {} outputs {in_ready}]
  dict set groups spill [dict create budget $link_budget \
    inputs {sp_req_ready sp_rsp_valid sp_rsp_head[*] sp_rsp_data[*] sp_rsp_grant sp_rsp_slot[*] sp_rsp_noslot} \
    outputs {sp_req_valid sp_req_write sp_req_slot[*] sp_req_head[*] sp_req_data[*]}]
  dict set groups stream [dict create budget $link_budget \
    inputs {ms_ready} outputs {ms_valid ms_data[*] ms_last ms_empty ms_partial ms_pass_end ms_colmajor}]
  dict set groups mbist [dict create budget $link_budget \
    inputs {bist_valid bist_port bist_write bist_addr[*] bist_data} outputs {bist_fail[*]}]
  dict set groups ring [dict create budget $link_budget inputs {} outputs {drop_count[*]}]
  dict set groups test [dict create budget $south_budget \
    inputs {part_id[*] test_mode scan_en mbist_mode scan_in[*]} outputs {scan_out[*]}]
  dict set groups reset [dict create budget 4.0 top_budget 4.333 inputs {core_rst_n} outputs {}]

  # Apply a case file
  if {[info exists ::env(BUDGET_CASE)]} {
    puts "port_budgets: applying $::env(BUDGET_CASE)"
    source $::env(BUDGET_CASE)
  }

  # Read the early and late arrival of the rising core_clk edge at a pin
  proc clock_window {pin} {
    set vertex [lindex [$pin vertices] 0]
    set window {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq "core_clk" && [lindex $key 2] eq "rise"} {
          lappend window [expr {$time * 1e9}]
          break
        }
      }
    }
    if {[llength $window] != 2} {
      error "no rising core_clk edge at [get_full_name $pin]"
    }
    return $window
  }

  # Find each partition's reference register
  # The partition's own budgets count from the register nearest its mean
  # clock arrival, from that register's late arrival for the latest time and
  # its early arrival for the earliest. The latencies come from the helper
  # that the SDC sources, with macros left out as in a sign-off session.
  puts "port_budgets: $run, measuring the clock arrival at the registers"
  set macros {}
  foreach cell [get_lib_cells -quiet */*] {
    if {[get_property $cell is_memory]} {
      lappend macros [get_name $cell]
    }
  }
  set latencies [::clock_arrival::latencies [lsort -unique $macros]]
  if {![dict exists $latencies core_clk]} {
    error "core_clk reaches no register"
  }
  set registers [dict create]
  dict for {pin corners} [dict get $latencies core_clk] {
    if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> partition]} {
      dict lappend registers $partition $pin [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
  }

  # Take the derate above each partition's clock pin off its reference
  # The partition's own sign-off starts the clock at its pin with no spread
  # between early and late. The spread that the top's tree adds is common
  # to the reference and to every register of the partition, so it is
  # taken off the reference times here and left on the top's side.
  set means [dict create]
  set early [dict create]
  set late [dict create]
  foreach partition $partitions {
    if {![dict exists $registers $partition]} {
      error "core_clk reaches no register in $partition"
    }
    set times [dict values [dict get $registers $partition]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $partition $mean
    set nearest ""
    dict for {pin time} [dict get $registers $partition] {
      if {$nearest eq "" || abs($time - $mean) < $offset} {
        set nearest $pin
        set offset [expr {abs($time - $mean)}]
      }
    }
    lassign [clock_window $nearest] reference_early reference_late

    set clock_load ""
    set pins [[sta::find_pin $partition/core_clk] connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && [$other is_load] && [string match $partition/* [get_full_name $other]]} {
        set clock_load $other
        break
      }
    }
    $pins finish
    if {$clock_load eq ""} {
      error "$partition/core_clk drives no cell inside the partition"
    }
    lassign [clock_window $clock_load] pin_early pin_late
    set spread [expr {$pin_late - $pin_early}]
    dict set early $partition [expr {$reference_early + $spread}]
    dict set late $partition [expr {$reference_late - $spread}]
    puts [format "port_budgets: %s mean clock arrival %.3f ns, reference %s at %.3f to %.3f ns, %.3f ns of spread at the clock pin" \
      $partition $mean [get_full_name $nearest] $reference_early $reference_late $spread]
  }

  # Sort out the pins that carry no timed path
  # A pin is held when case analysis or a tie fixes its net, and unread when
  # no cell on the far side of the boundary reads it.
  proc reads {pin} {
    set cell [get_property [$pin instance] ref_name]
    foreach port [get_lib_pins -quiet */$cell/*] {
      if {[get_property $port direction] eq "output"} {
        return 1
      }
    }
    return 0
  }
  proc untimed_kind {pin partition direction} {
    set readers 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_leaf]} {
        continue
      }
      if {[sta::pin_sim_logic_value $other] in {0 1}} {
        $pins finish
        return held
      }
      set inside [string match $partition/* [get_full_name $other]]
      if {[$other is_load] && $inside == ($direction eq "inputs") && [reads $other]} {
        incr readers
      }
    }
    $pins finish
    return [expr {$readers ? "untimed" : "unread"}]
  }

  # Find the partition pin where a path crosses
  proc crossing {leaf partition names} {
    set pins [$leaf connected_pin_iterator]
    set found ""
    while {[$pins has_next]} {
      set other [$pins next]
      set name [get_full_name $other]
      if {[$other is_hierarchical] && [string match $partition/* $name] && [dict exists $names $name]} {
        set found [get_full_name $other]
        break
      }
    }
    $pins finish
    return $found
  }

  # Keep the worst figure of a side
  proc keep {name slack pin end {figure ""}} {
    upvar worst worst
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $pin $end $figure]
    }
  }

  # Open the report
  set out_dir build/checks/port_budgets
  if {[info exists ::env(BUDGET_OUT)]} {
    set out_dir $::env(BUDGET_OUT)
  }
  file mkdir $out_dir
  set report_file $out_dir/$run.txt
  set report [open $report_file w]
  puts $report "Partition port budgets, mode $mode, $corner corner"
  puts $report "top $top_netlist $top_spef"
  puts $report "partitions $part_netlist $part_spef"
  puts $report "constraints $sdc_file"
  foreach partition $partitions {
    puts $report [format "clock %s mean %.3f ns, reference without the spread above the pin %.3f to %.3f ns" \
      $partition [dict get $means $partition] [dict get $early $partition] [dict get $late $partition]]
  }
  puts $report ""
  puts $report [format "%-7s %-4s %5s %6s %-5s %7s %8s %8s %10s" \
    group side pins timed check budget figure top partition]

  # Judge each group
  puts "port_budgets: $run, splitting every path at the partition pins"
  set failed 0
  set covered [dict create]
  dict for {group settings} $groups {
    set budget [dict get $settings budget]
    set hold_budget [expr {[dict exists $settings hold_budget] ? [dict get $settings hold_budget] : 0.0}]
    set problems {}
    set summary {}
    foreach direction {inputs outputs} {
      set patterns [dict get $settings $direction]
      if {![llength $patterns]} {
        continue
      }

      # Collect the pins of every partition
      set names [dict create]
      set pins_by_partition [dict create]
      foreach partition $partitions {
        set found {}
        foreach pattern $patterns {
          set matched [get_pins -quiet $partition/$pattern]
          if {![llength $matched]} {
            lappend problems "$partition/$pattern matches no pin"
          }
          foreach pin $matched {
            set name [get_full_name $pin]
            set want [expr {$direction eq "inputs" ? "input" : "output"}]
            if {[get_property $pin direction] ne $want} {
              lappend problems "$name is not an $want"
              continue
            }
            dict set names $name 1
            dict set covered [string range $name [string length $partition/] end] 1
            lappend found $pin
          }
        }
        dict set pins_by_partition $partition $found
      }
      if {![dict size $names]} {
        continue
      }

      # Split every path at the boundary
      # The flat parasitics give no arrival at the hierarchical pin itself,
      # so the boundary is the first cell pin inside the partition for an
      # input and the partition's driver for an output. The whole net that
      # crosses the boundary is therefore counted on the top's side.
      set worst [dict create]
      set timed [dict create]
      set sides [expr {$group eq "reset" ? {max} : {max min}}]
      foreach side $sides {
        foreach partition $partitions {
          set pins [dict get $pins_by_partition $partition]
          if {![llength $pins]} {
            continue
          }
          set earliest [dict get $early $partition]
          set latest [dict get $late $partition]
          foreach end [sta::find_timing_paths -through $pins -path_delay $side \
                         -group_path_count 100000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
            set points [get_property $end points]
            set boundary ""
            set previous ""
            foreach point $points {
              set inside [string match $partition/* [get_full_name [get_property $point pin]]]
              if {$previous ne "" && $inside != $previous_inside} {
                if {$direction eq "inputs" && $inside} {
                  set boundary $point
                  break
                }
                if {$direction eq "outputs" && !$inside} {
                  set boundary $previous
                  break
                }
              }
              set previous $point
              set previous_inside $inside
            }
            if {$boundary eq ""} {
              continue
            }
            set pin [crossing [get_property $boundary pin] $partition $names]
            if {$pin eq ""} {
              continue
            }
            dict set timed $side $pin 1

            # Split the flat slack between the levels
            # An input's top side ends at the time that the partition's SDC
            # gives it, and an output's partition side ends at the time that
            # the SDC requires. The other side takes the rest, so the two
            # sides always add up to the flat slack.
            set at [get_property $boundary arrival]
            set slack [get_property $end slack]
            set end_name [get_full_name [$end pin]]
            if {$group eq "reset"} {
              set top_slack [expr {[dict get $settings top_budget] - $at}]
              set part_slack [expr {$budget - [$end margin] * 1e9 - ([$end data_arrival_time] * 1e9 - $at)}]
              set figure $at
            } elseif {$direction eq "inputs" && $side eq "max"} {
              set top_slack [expr {$latest + $budget - $at}]
              set part_slack [expr {$slack - $top_slack}]
              set figure [expr {$at - $latest}]
            } elseif {$direction eq "inputs"} {
              set top_slack [expr {$at - $earliest - $hold_budget}]
              set part_slack [expr {$slack - $top_slack}]
              set figure [expr {$at - $earliest}]
            } elseif {$side eq "max"} {
              set part_slack [expr {$earliest + $period - $setup_uncertainty - $budget - $at}]
              set top_slack [expr {$slack - $part_slack}]
              set figure [expr {$budget - $top_slack}]
            } else {
              set part_slack [expr {$at - $latest - $hold_uncertainty}]
              set top_slack [expr {$slack - $part_slack}]
              set figure ""
            }
            keep $side,top $top_slack $pin $end_name $figure
            keep $side,partition $part_slack $pin $end_name
          }
        }
      }

      # Account for the pins without a path
      set held 0
      set unread 0
      set untimed {}
      foreach name [dict keys $names] {
        if {[dict exists $timed max $name]} {
          continue
        }
        regexp {^(u_part\d+)/} $name -> partition
        switch [untimed_kind [sta::find_pin $name] $partition $direction] {
          held {incr held}
          unread {incr unread}
          default {lappend untimed $name}
        }
      }
      if {[llength $untimed]} {
        lappend problems "[llength $untimed] $direction carry no timed path, first [lrange $untimed 0 2]"
      }
      set timed_count [expr {[dict exists $timed max] ? [dict size [dict get $timed max]] : 0}]

      # Report and judge each side
      set short [expr {$direction eq "inputs" ? "in" : "out"}]
      foreach side $sides {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set side_budget [expr {$side eq "max" ? $budget : $hold_budget}]
        if {$group eq "reset"} {
          set check delay
        }
        if {![dict exists $worst $side,top]} {
          puts $report [format "%-7s %-4s %5d %6d %-5s %7.3f %8s %8s %10s" \
            $group $short [dict size $names] $timed_count $check $side_budget - - -]
          if {$timed_count} {
            lappend problems "no $check path crosses the $direction"
          }
          continue
        }
        lassign [dict get $worst $side,top] top_slack top_pin top_end figure
        lassign [dict get $worst $side,partition] part_slack part_pin part_end
        set figure_text [expr {$figure eq "" ? "-" : [format "%.3f" $figure]}]
        puts $report [format "%-7s %-4s %5d %6d %-5s %7.3f %8s %8.3f %10.3f" \
          $group $short [dict size $names] $timed_count $check $side_budget $figure_text $top_slack $part_slack]
        puts $report "        top worst at $top_pin, path to $top_end"
        puts $report "        partition worst at $part_pin, path to $part_end"
        lappend summary [format "%s %s top %.3f partition %.3f" $short $check $top_slack $part_slack]
        if {$top_slack < 0} {
          lappend problems [format "top side %s %s slack %.3f ns at %s" $short $check $top_slack $top_pin]
        }
        if {$part_slack < 0} {
          lappend problems [format "partition side %s %s slack %.3f ns at %s" $short $check $part_slack $part_end]
        }
      }
      if {$held || $unread} {
        puts $report [format "        %d pins held by case analysis or a tie, %d unread" $held $unread]
      }
    }

    # Give the group's verdict
    if {![llength $summary] && ![llength $problems]} {
      lappend problems "no pin is timed"
    }
    if {[llength $problems]} {
      puts "FAIL port_budget_${group}_$run: [join $problems {; }]"
      set failed 1
    } else {
      puts [format "PASS port_budget_%s_%s: budget %.3f ns, %s" $group $run $budget [join $summary {, }]]
    }
  }

  # Require a group for every partition pin but the clock
  set uncovered {}
  foreach pin [get_pins [lindex $partitions 0]/*] {
    set name [get_name $pin]
    if {$name ne "core_clk" && ![dict exists $covered $name]} {
      lappend uncovered $name
    }
  }
  if {[llength $uncovered]} {
    puts "FAIL port_budgets_cover_$run: [llength $uncovered] partition pins in no group, first [lrange $uncovered 0 4]"
    set failed 1
  }

  puts $report "\nresult [expr {$failed ? "FAIL" : "PASS"}]"
  close $report
  puts "port_budgets: wrote $report_file"
} message]} {
  puts "FAIL port_budgets: cannot run: $message"
  exit 1
}
exit $failed
