# Summary of the flat timing runs

set out_dir build/checks/flat
if {[info exists ::env(FLAT_OUT)]} {
  set out_dir $::env(FLAT_OUT)
}
set modes {func mbist shift capture}
set corners {slow fast}
if {[info exists ::env(FLAT_MODES)]} {
  set modes $::env(FLAT_MODES)
}

set failed 0
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set run ${mode}_$corner
    set path $out_dir/$run.txt
    if {![file readable $path]} {
      puts "FAIL flat_$run: no report $path"
      set failed 1
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file

    # Read the figures of each side and the verdict
    set row [list $mode $corner]
    set complete 1
    foreach check {setup hold} {
      if {[regexp -line "^$check all WNS (\\S+) ns, TNS (\\S+) ns, (\\d+) of (\\d+) endpoints negative\$" $text -> worst negative violations count]} {
        lappend row $worst $negative $violations $count
      } else {
        set complete 0
      }
    }
    if {!$complete || ![regexp -line {^result (PASS|FAIL)$} $text -> verdict]} {
      puts "FAIL flat_$run: cannot read the figures in $path"
      set failed 1
      continue
    }
    lappend row $verdict
    lappend rows $row
    puts "$verdict flat_$run: setup WNS [lindex $row 2] ns, hold WNS [lindex $row 6] ns"
    if {$verdict ne "PASS"} {
      set failed 1
    }
  }
}

# Write the table
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-6s %-5s %10s %11s %7s %10s %11s %7s %9s  %s" \
  mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing endpoints result]
foreach row $rows {
  lassign $row mode corner setup_worst setup_negative setup_violations setup_count hold_worst hold_negative hold_violations hold_count verdict
  puts $summary [format "%-6s %-5s %10.3f %11.3f %7d %10.3f %11.3f %7d %9d  %s" \
    $mode $corner $setup_worst $setup_negative $setup_violations $hold_worst $hold_negative $hold_violations $setup_count $verdict]
}
close $summary
puts "flat: wrote $out_dir/summary.txt"
exit $failed
