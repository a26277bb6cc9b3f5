# Small design constraints with a ring clock mux

set mode $::env(SIGNOFF_MODE)
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 0.2 -clock core_clk [get_ports din]
set_output_delay 0.2 -clock core_clk [get_ports dout]

# Switch the ring clock mux as the top's constraints do
# test_mode selects core_clk in shift and capture, and the timer would pass
# both clocks through the mux otherwise.
set test [expr {$mode in {shift capture}}]
set_case_analysis $test [get_ports test_mode]
if {$test} {
  set_disable_timing -from A0 -to X [get_cells ring_clock_mux]
} else {
  set_disable_timing -from A1 -to X [get_cells ring_clock_mux]
}

# Bound the ring crossing outside test mode
# As in the top's constraints, the path into the ring register gets one core
# period and no hold check while the ring runs on ring_clk.
if {!$test} {
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
