# Sort-merge unit top constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and gets its
# own mode, which is func with scan_en left free, so that shift paths are
# repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func mbist shift capture}} {
  error "fmu_top.sdc: unknown mode $mode"
}

# Define the core clock
# Scan shift and capture both run core_clk at 25 MHz.
set scan [expr {$mode in {shift capture}}]
set period [expr {$scan ? 40.0 : 8.333}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Define the ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test pins for the mode
# They set the reset bypasses, the clock-gate test enables, the scan muxes
# and the macros' BIST_EN. The flow holds test_mode and mbist_mode at 0 as
# well, because both change only while core_rst_n is asserted and their
# paths into the resets exist in no mode.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  flow {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget the ports
# Delays count from the mean clock arrival at the registers. The fail ports
# have 3.3 ns outside the block and the line-list port 4.2 ns in func and
# mbist, the ring ports 16 ns on ring_clk, and every other port 40% of its
# clock's period. In shift and capture the ring registers run on core_clk,
# so the ring ports are timed against it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set fail_budget [expr {$scan ? 0.4 * $period : 3.3}]
set fail_inputs [get_ports {fail*_valid fail*_data[*] fail*_last fail*_colmajor}]
set_input_delay {*}$core_outside -max $fail_budget $fail_inputs
set_input_delay {*}$core_outside -min 0.0 $fail_inputs
set_output_delay {*}$core_outside -max $fail_budget [get_ports fail*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fail*_ready]

set list_budget [expr {$scan ? 0.4 * $period : 4.2}]
set_input_delay {*}$core_outside -max $list_budget [get_ports ll_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ll_ready]
set list_outputs [get_ports {ll_valid ll_data[*] ll_keep[*] ll_end[*] ll_count[*] ll_repair[*] ll_partial[*] ll_pass_end[*] ll_colmajor[*]}]
set_output_delay {*}$core_outside -max $list_budget $list_outputs
set_output_delay {*}$core_outside -min 0.0 $list_outputs

set test_budget [expr {0.4 * $period}]
set test_inputs [get_ports {test_mode scan_en mbist_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set ring_clock_outside [expr {$scan ? $core_outside : $ring_outside}]
set_input_delay {*}$ring_clock_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock_outside -min 0.0 $ring_outputs

# Bound the raw resets
# Give each raw reset one core period and no hold check. Both are asserted
# asynchronously and released through synchronizers, except in test mode,
# where they reach every flop directly.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound the top's share of the partition resets
# A partition keeps 4.0 ns of the period for core_rst_n inside, which leaves
# the top 4.333 ns up to the partition pins.
set_max_delay 4.333 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_part*/core_rst_n]

# Cut the deselected ring clock
# The timer passes both clocks through the ring clock mux whatever test_mode
# holds, so disable the input that test_mode deselects. In func and mbist the
# ring registers then run on ring_clk alone and their crossings keep the
# bounds below. In shift and capture they run on core_clk, ring_clk reaches
# nothing, and every path between ring and core registers is timed in full.
set ring_mux [get_cells {u_ring_clock_mux?u_cell}]
if {$scan} {
  set_disable_timing -from A0 -to X $ring_mux
} else {
  set_disable_timing -from A1 -to X $ring_mux
}

# Bound the ring and core crossings
# Give every path between the two clocks one core period and no hold check. The ring reads the drop counters and MBIST results, and the
# core reads the thresholds, only after a two-stage synchronizer has passed
# a qualifier, so the held value has settled by then.
if {!$scan} {
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
