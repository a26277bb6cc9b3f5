# Flat timing of the top and its partitions

set shown 5

if {[catch {
  source [file join [file dirname [info script]] flat_load.tcl]

  # Open the report
  set out_dir build/checks/flat
  if {[info exists ::env(FLAT_OUT)]} {
    set out_dir $::env(FLAT_OUT)
  }
  file mkdir $out_dir
  set run ${mode}_$corner
  set report_file $out_dir/$run.txt
  set report [open $report_file w]
  puts $report "Flat timing, mode $mode, $corner corner"
  puts $report "top $top_netlist $top_spef"
  puts $report "partitions $part_netlist $part_spef"
  puts $report "constraints $sdc_file"
  foreach note $sdc_notes {
    puts $report "note $note"
  }

  # Sort an endpoint or startpoint by level
  proc level {name} {
    if {[regexp {^(u_part\d+)/} $name -> partition]} {
      return $partition
    }
    return top
  }
  set regions {top u_part0 u_part1 u_part2 u_part3 across}

  # Time every endpoint on both sides
  set failed 0
  set worst_pins [dict create]
  foreach side {max min} check {setup hold} {
    puts "flat: $run, timing every $check endpoint"
    set figures [dict create]
    foreach region $regions {
      dict set figures $region [list 0 "" 0.0 0]
    }
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e9}]
      set end_name [get_full_name [$end pin]]
      set start_name [get_full_name [get_property $end startpoint]]
      set region [level $end_name]
      if {$region ne [level $start_name]} {
        set region across
      }
      lassign [dict get $figures $region] count worst negative violations
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        dict set worst_pins $check $region $end_name
      }
      if {$slack < 0} {
        set negative [expr {$negative + $slack}]
        incr violations
      }
      dict set figures $region [list $count $worst $negative $violations]
    }

    # Report each region and judge the whole
    set total_count 0
    set total_negative 0.0
    set total_violations 0
    set total_worst ""
    foreach region $regions {
      lassign [dict get $figures $region] count worst negative violations
      if {$count == 0} {
        puts $report [format "%-5s %-8s %7d endpoints" $check $region 0]
        if {$region ne "across"} {
          puts "FAIL flat_${check}_$run: no path inside $region is timed"
          set failed 1
        }
        continue
      }
      puts $report [format "%-5s %-8s %7d endpoints  WNS %8.3f ns  TNS %10.3f ns  %6d violations" \
        $check $region $count $worst $negative $violations]
      incr total_count $count
      set total_negative [expr {$total_negative + $negative}]
      incr total_violations $violations
      if {$total_worst eq "" || $worst < $total_worst} {
        set total_worst $worst
      }
    }
    if {$total_count == 0} {
      error "no $check endpoint is timed"
    }
    set detail [format "WNS %.3f ns, TNS %.3f ns, %d of %d endpoints negative" $total_worst $total_negative $total_violations $total_count]
    puts $report "$check all $detail"
    if {$total_worst < 0} {
      puts "FAIL flat_${check}_$run: $detail"
      set failed 1
    } else {
      puts "PASS flat_${check}_$run: $detail"
    }
  }

  # List endpoints that no constraint reaches
  # Pins held constant and scan-mux inputs deselected by a constant scan
  # enable are left out, as are pins with no net (unstitched scan inputs).
  sta::redirect_string_begin
  set failure [catch {check_setup -verbose -unconstrained_endpoints} message]
  set unconstrained_text [sta::redirect_string_end]
  if {$failure} {
    error "check_setup: $message"
  }
  set untimed [dict create]
  set skipped 0
  foreach line [split $unconstrained_text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
      if {[$pin net] eq "NULL" || [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr skipped
        continue
      }
      set enable [sta::find_pin [file dirname $name]/SCE]
      if {[file tail $name] in {D SCD} && $enable ne "NULL" && [sta::pin_sim_logic_value $enable] in {0 1}} {
        incr skipped
        continue
      }
    }
    dict lappend untimed [level $name] $name
  }
  puts $report "unconstrained $skipped held or open pins left out"
  dict for {region names} $untimed {
    foreach name $names {
      puts $report "unconstrained $region $name"
    }
    set detail "[llength $names] unconstrained endpoints in $region, first [lrange $names 0 2]"
    if {$region eq "top"} {
      puts "NOTE flat_constrained_$run: $detail"
    } else {
      puts "FAIL flat_constrained_$run: $detail"
      set failed 1
    }
  }
  if {![dict exists $untimed u_part0] && ![dict exists $untimed u_part1] &&
      ![dict exists $untimed u_part2] && ![dict exists $untimed u_part3]} {
    puts "PASS flat_constrained_$run: every partition endpoint is constrained ($skipped held or open pins left out)"
  }

  # Write the worst paths
  puts $report "\nWorst setup paths\n"
  close $report
  report_checks -path_delay max -group_path_count $shown -format full_clock_expanded -digits 3 >> $report_file
  set report [open $report_file a]
  puts $report "\nWorst hold paths\n"
  close $report
  report_checks -path_delay min -group_path_count $shown -format full_clock_expanded -digits 3 >> $report_file
  foreach check {setup hold} side {max min} {
    foreach region $regions {
      if {![dict exists $worst_pins $check $region]} {
        continue
      }
      set report [open $report_file a]
      puts $report "\nWorst $check path, $region\n"
      close $report
      report_checks -path_delay $side -to [sta::find_pin [dict get $worst_pins $check $region]] \
        -format full_clock_expanded -digits 3 >> $report_file
    }
  }
  set report [open $report_file a]
  puts $report "\nresult [expr {$failed ? "FAIL" : "PASS"}]"
  close $report
  puts "flat: wrote $report_file"
} message]} {
  puts "FAIL flat_timing: cannot run: $message"
  exit 1
}
exit $failed
