# Hand-off views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)
set logs $out/logs
file mkdir $logs

# Name each corner's libraries
# The top holds the partition, so its sessions read the partition's Liberty
# view of the same corner beside the cells and macros.
set cell_libs [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set macros [dict create \
  fmu_part {RM_IHPSG13_2P_512x32_c2_bm_bist} \
  fmu_top {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}]
if {![dict exists $macros $level]} {
  error "views: unknown level $level (fmu_part or fmu_top)"
}

proc corner_libraries {corner} {
  set files [list [dict get $::cell_libs $corner]]
  foreach macro [dict get $::macros $::level] {
    lappend files $::sram_lib/${macro}_[dict get $::sram_corners $corner].lib
  }
  if {$::level eq "fmu_top"} {
    lappend files $::env(VIEW_PART_LIB)_$corner.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "views: $file is missing"
    }
  }
  return $files
}

# Stop on any warning of the timer in a command
proc without_warnings {label args} {
  utl::teeStringBegin
  uplevel 1 $args
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "views: [llength $warnings] warnings while $label, first: [lindex $warnings 0]"
  }
}

# Open the final database
proc read_database {} {
  puts "views: reading $::env(VIEW_DB)"
  read_db $::env(VIEW_DB)
  set ::block [ord::get_db_block]
  if {[$::block getName] ne $::level} {
    error "views: $::env(VIEW_DB) holds [$::block getName], not $::level"
  }
}

# Read one corner's extraction and check that it is this level's
proc read_corner_spef {corner args} {
  set spef $::out/${::level}_$corner.spef
  set channel [open $spef]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN "([^"]*)"} $header -> design] || $design ne $::level} {
    error "views: $spef is no extraction of $::level"
  }
  regexp -line {^\*C_UNIT .*$} $header unit
  without_warnings "reading $spef" read_spef {*}$args $spef
  puts "views: read $spef ($unit)"
}

# Signal and power pins of the block
proc block_pins {} {
  return [lsort [lmap bterm [$::block getBTerms] { $bterm getName }]]
}

switch $step {
  lef {
    read_database

    # Write the abstract
    set lef $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef"

    # Check the macro, its size and every pin
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    if {![regexp -line "^MACRO $level\$" $text] || ![regexp -line "^END $level\$" $text]} {
      error "views: $lef has no macro $level"
    }
    if {![regexp -line {^\s*CLASS BLOCK ;$} $text]} {
      error "views: $lef does not make $level a block"
    }
    if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;$} $text -> lef_width lef_height] ||
        abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
      error "views: $lef is not the die size of $width x $height um"
    }
    set lef_pins [regexp -all -inline -line {^\s*PIN \S+$} $text]
    set lef_pins [lsort [lmap line $lef_pins { lindex $line 1 }]]
    set missing {}
    foreach pin [block_pins] {
      if {[lsearch -exact -sorted $lef_pins $pin] < 0} {
        lappend missing $pin
      }
    }
    if {[llength $missing] > 0} {
      error "views: $lef lacks [llength $missing] pins of $level, first [lindex $missing 0]"
    }
    if {[llength $lef_pins] != [llength [block_pins]]} {
      error "views: $lef has [llength $lef_pins] pins against [llength [block_pins]] on the database"
    }
    if {![regexp -line {^\s*OBS$} $text]} {
      error "views: $lef has no obstructions"
    }
    puts "views: $lef holds $level, $width x $height um, [llength $lef_pins] pins and its obstructions"
  }

  netlist {
    read_database

    # Check that the netlist is this database's
    # Every instance is written, fillers included, so the count must agree.
    set netlist $out/$level.v
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    if {![regexp "\nmodule $level \\((\[^;\]*)\\);" "\n$text" -> header]} {
      error "views: $netlist has no module $level"
    }
    if {[regexp -all -line {^module } $text] != 1 || ![regexp {\nendmodule\s*$} $text]} {
      error "views: $netlist must hold exactly one module, $level"
    }
    set ports [lsort [regexp -all -inline {[^\s,]+} $header]]
    set signal_ports [lsort -unique [lmap bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      regsub {\[\d+\]$} [$bterm getName] {}
    }]]
    if {$ports ne $signal_ports} {
      error "views: the ports of $netlist differ from those of $::env(VIEW_DB)"
    }
    set instances [regexp -all -line {^ [A-Za-z_][A-Za-z0-9_$]* +(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) *\(} $text]
    set db_instances [llength [$block getInsts]]
    if {$instances != $db_instances} {
      error "views: $netlist has $instances instances and $::env(VIEW_DB) $db_instances"
    }
    puts "views: $netlist holds $level with [llength $ports] ports and $instances instances, as the database does"
  }

  slow -
  typ -
  fast {
    set corner $step

    # Load this corner alone
    # A model written with two corners loaded got the slow delays with
    # -scene fast as well, so each corner has a session of its own.
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
    read_database
    source $platform/setRC.tcl

    # Read the parasitics ahead of the constraints
    # The constraints take the register nearest the mean clock arrival as
    # the reference of every port delay, and the model's arcs count from it.
    # Picked without the wires, it sat 0.05 ns off the mean at the slow
    # corner and moved the partition's output arcs by 0.09 ns.
    read_corner_spef $corner

    # Read the constraints without set_driving_cell
    # write_timing_model would add the driver's delay to every arc. No mode
    # is named, so the flow's own mode is read: func, with scan_en left free
    # so that the scan pins get arcs as well.
    set ::clock_tree_built 1
    set channel [open $::env(VIEW_SDC)]
    set text [read $channel]
    close $channel
    set model_sdc $logs/${level}_model.sdc
    set channel [open $model_sdc w]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $channel $line
      }
    }
    close $channel
    without_warnings "reading $model_sdc" read_sdc $model_sdc

    # Write the model
    set lib $out/${level}_$corner.lib
    set library ${level}_$corner
    write_timing_model -library_name $library -cell_name $level $lib
    puts "views: wrote $lib"

    # Measure the insertion delay across the levels, without derating as
    # the model gives it
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set insertion [dict create]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      sta::redirect_string_begin
      report_clock_latency -clock $clock -include_internal_latency -digits 5
      set report [sta::redirect_string_end]
      set edge ""
      foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
          set edge [expr {$from eq $to ? $from : ""}]
          continue
        }
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
          dict set insertion $name $edge [list $low $high]
        }
      }
      if {![dict exists $insertion $name rise] || ![dict exists $insertion $name fall]} {
        error "views: no clock latency found for $name"
      }
    }

    # Put the blocks' own latency into the model's insertion delay
    # write_timing_model ends the tree at a block's clock pin and leaves out
    # the block's min and max_clock_tree_path, so the top's model gave the
    # partitions' registers about 1.1 ns in place of 2.8 to 3.4 ns at the
    # slow corner. The model takes the figures of report_clock_latency
    # -include_internal_latency, which counts them. The partition's model,
    # which holds no block, agrees with the report to the last digit.
    set channel [open $lib]
    set text [read $channel]
    close $channel
    dict for {name edges} $insertion {
      if {![regexp -indices "\n    pin\\(\"$name\"\\) \{\n.*?\n    \}\n" $text span]} {
        error "views: $lib has no pin $name"
      }
      set pin_text [string range $text {*}$span]
      foreach {side index} {min 0 max 1} {
        set group [string map [list SIDE $side] {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")(-?[0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")(-?[0-9.]+)("\);)}]
        if {![regexp $group $pin_text -> - model_rise - model_fall -]} {
          error "views: $lib gives $name no ${side}_clock_tree_path"
        }
        set rise [lindex [dict get $edges rise] $index]
        set fall [lindex [dict get $edges fall] $index]
        if {abs($model_rise - $rise) > 0.0005 || abs($model_fall - $fall) > 0.0005} {
          puts "views: $name ${side}_clock_tree_path $model_rise/$model_fall ns (rise/fall) in the model, $rise/$fall ns measured, corrected"
          regsub $group $pin_text "\\1$rise\\3$fall\\5" pin_text
        }
      }
      set text [string replace $text {*}$span $pin_text]
      puts [format "views: %s insertion delay %s to %s ns (rise), %s to %s ns (fall)" $name \
        {*}[dict get $edges rise] {*}[dict get $edges fall]]
    }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel

    # Read the model back and check its cell, pins and arcs
    # The session already holds a library of the model's name, so the copy
    # that is read back gets another.
    if {![regexp "^library \\($library\\) \{" $text]} {
      error "views: $lib does not open library $library"
    }
    set check_lib $logs/${library}_check.lib
    set channel [open $check_lib w]
    puts -nonewline $channel [regsub "^library \\($library\\)" $text "library (${library}_check)"]
    close $channel
    without_warnings "reading $check_lib" read_liberty $check_lib
    set cell [get_lib_cells -quiet ${library}_check/$level]
    if {[llength $cell] != 1} {
      error "views: $lib does not read back with cell $level"
    }
    set missing {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[$cell find_liberty_port [$bterm getName]] eq "NULL"} {
        lappend missing [$bterm getName]
      }
    }
    if {[llength $missing] > 0} {
      error "views: $lib lacks [llength $missing] pins of $level, first [lindex $missing 0]"
    }
    set arcs [dict create]
    foreach type [regexp -all -inline {timing_type : \w+;} $text] {
      dict incr arcs [string range [lindex $type 2] 0 end-1]
    }
    foreach type {setup_rising hold_rising rising_edge} {
      if {![dict exists $arcs $type]} {
        error "views: $lib has no $type arc"
      }
    }
    puts "views: $lib holds $level with every signal pin, arcs [join [lmap {type count} $arcs { string cat $type " " $count }] {, }]"
  }

  func -
  mbist -
  shift -
  capture {
    set mode $step

    # Load every corner with its extraction
    # The constraints count the port delays from the register nearest the
    # mean clock arrival at every corner loaded, so the written reference
    # pins hold for all three corners.
    set corners {slow typ fast}
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
    read_database
    source $platform/setRC.tcl
    foreach corner $corners {
      read_corner_spef $corner -corner $corner
    }

    # Read the mode's constraints on the built tree
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    without_warnings "reading $::env(VIEW_SDC)" read_sdc $::env(VIEW_SDC)
    foreach name [array names ::clock_arrival::chosen] {
      puts "views: port delays of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
    }

    # Write the constraints
    set sdc $out/${level}_$mode.sdc
    write_sdc $sdc
    puts "views: wrote $sdc"

    # Check the clocks and the reference pins
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![regexp -line "^create_clock -name $name .*\$" $text line]} {
        error "views: $sdc does not create $name"
      }
      puts "views: $line"
    }
    set delays [regexp -all -line {^set_(input|output)_delay } $text]
    set referenced [regexp -all -line {^set_(input|output)_delay .* -reference_pin } $text]
    if {$delays == 0 || $referenced != $delays} {
      error "views: $referenced of the $delays port delays in $sdc have a reference pin"
    }
    set reference_pins [dict create]
    foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
      dict set reference_pins $name 1
    }
    foreach name [dict keys $reference_pins] {
      if {[llength [get_pins -quiet $name]] != 1} {
        error "views: reference pin $name of $sdc is not one pin of $level"
      }
    }
    foreach line [regexp -all -inline -line {^set_case_analysis .*$} $text] {
      puts "views: $line"
    }
    puts "views: $sdc times the $mode mode with $delays port delays, each from the mean clock arrival"
  }

  default {
    error "views: unknown step $step"
  }
}
