# Clock-path slew against the constraints' limit

set shown 10

if {[catch {
  set level $::env(SLEW_LEVEL)
  set mode $::env(SLEW_MODE)
  set corner $::env(SLEW_CORNER)
  if {$level ni {fmu_part fmu_top}} {
    error "SLEW_LEVEL is $level, not fmu_part or fmu_top"
  }
  if {$mode ni {func mbist shift}} {
    error "SLEW_MODE is $mode, not func, mbist or shift"
  }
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
      error "SLEW_CORNER is $corner, not slow or fast"
    }
  }
  set run ${level}_${mode}_$corner

  # Find the inputs
  proc input {name default} {
    set path $default
    if {[info exists ::env($name)]} {
      set path $::env($name)
    }
    if {![file readable $path]} {
      error "cannot read $path ($name)"
    }
    return $path
  }
  set netlist [input SLEW_NETLIST build/signoff/$level/layout/final.v]
  set sdc_file [input SLEW_SDC constraints/$level.sdc]
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libs [list \
    [input SLEW_CELL_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib] \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]
  if {$level eq "fmu_top"} {
    lappend libs [input SLEW_PART_LIB build/fmu_top/views/fmu_part_$corner.lib]
  }

  # Read the level and its constraints
  puts "slew: $run, reading $netlist"
  foreach lib $libs {
    if {![file readable $lib]} {
      error "cannot read $lib"
    }
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # Find the clock-path transition limits as the timer holds them
  set out_dir build/checks/clock_slew
  if {[info exists ::env(SLEW_OUT)]} {
    set out_dir $::env(SLEW_OUT)
  }
  file mkdir $out_dir
  set effective $out_dir/$run.sdc
  write_sdc -no_timestamp $effective
  set file [open $effective]
  set text [read $file]
  close $file
  set limits [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
      continue
    }
    if {![regexp {\s([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
      error "cannot read the limit in: $line"
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  if {![dict size $limits]} {
    puts "PASS clock_slew_$run: $sdc_file sets no clock-path transition limit (set_max_transition -clock_path) in mode $mode, so there is nothing to measure"
    exit 0
  }

  # Read the parasitics
  set spef [input SLEW_SPEF build/signoff/$level/parasitics/$corner_name.spef]
  puts "slew: reading $spef"
  read_spef $spef

  # Walk each limited clock's network from its source
  # Every pin that carries the clock counts: buffers, gates, muxes and the
  # clock pins of flops and macros.
  set slews {}
  dict for {name limit} $limits {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
      error "no clock $name"
    }
    set waiting [$clock sources]
    set seen [dict create]
    while {[llength $waiting]} {
      set pin [lindex $waiting end]
      set waiting [lrange $waiting 0 end-1]
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name]} {
        continue
      }
      dict set seen $pin_name 1
      set vertex [lindex [$pin vertices] end]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
      lappend slews [list $slew $limit $pin_name $name]
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next]} {
          lappend waiting $next
        }
      }
      $edges finish
    }
    puts "slew: $name reaches [dict size $seen] pins, limit $limit ns"
  }

  # Judge every pin
  set over [lsort -real -decreasing -index 0 [lmap entry $slews {
    if {[lindex $entry 0] <= [lindex $entry 1]} continue
    set entry
  }]]
  foreach entry [lrange $over 0 [expr {$shown - 1}]] {
    puts [format "  %.3f ns over %.3f ns at %s (%s)" {*}$entry]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew limit pin_name name
  set detail [format "%d clock pins, worst %.3f ns at %s, limit %.3f ns" [llength $slews] $slew $pin_name $limit]
  if {[llength $over]} {
    puts "FAIL clock_slew_$run: [llength $over] pins over the limit, $detail"
    exit 1
  }
  puts "PASS clock_slew_$run: $detail"
} message]} {
  puts "FAIL clock_slew: cannot measure: $message"
  exit 1
}
exit 0
