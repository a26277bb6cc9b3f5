# Sort partition constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and gets its
# own mode, which is func with scan_en left free, so that shift paths are
# repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func mbist shift}} {
  error "fmu_part.sdc: unknown mode $mode"
}

# Define the core clock
set period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test pins for the mode
# They set the reset bypass, the clock-gate test enables, the scan muxes and
# the tables' BIST_EN. The flow holds test_mode and mbist_mode at 0 as well,
# because both change only while core_rst_n is asserted and their paths into
# the resets exist in no mode.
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
  flow {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budget the ports
# Delays count from the mean clock arrival at the registers. The top gives
# its fail ports 3.3 ns in func and mbist and every other port 40% of the
# period. A partition port gets the top's budget plus the top's wire to it,
# or its share of a path that is registered on both sides.
#
#   in_* (north)        fail pin straight to the partition pin through a port
#   inputs              buffer, under 100 um of wire and the delay cells that
#                       hold under OCV needs: 3.3 + 1.2 = 4.5 ns (shift 16.0 +
#                       1.2 = 17.2 ns). The partition holds data that changes
#                       up to 0.1 ns before its reference register's clock.
#   in_ready (north)    partition pin to the fail pin through wire and a port
#                       buffer: 3.3 + 0.4 = 3.7 ns (shift 16.4 ns)
#   test and scan pins  south pin across the spine and the macro row, about
#   part_id (south)     500 um buffered: 40% + 1.6 = 4.933 ns (shift 17.6 ns)
#   sp_*, ms_*, bist_*  registered on both sides. Of 8.333 ns, 0.25 ns go to
#   drop_count          uncertainty, 0.7 ns to skew between the two ends and
#                       0.3 ns to derate on their diverging clock paths. Each
#                       level keeps 3.5 ns of the 7.08 ns left, so the delay
#                       outside is 8.333 - 0.25 - 3.5 = 4.58 ns (shift 36.25 ns)
#
# Every other -min is 0, which takes the outside path as having no delay for
# hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set fail_budget [expr {$mode eq "shift" ? 0.4 * $period + 1.2 : 4.5}]
set fail_inputs [get_ports {in_valid in_data[*] in_last in_colmajor}]
set_input_delay {*}$outside -max $fail_budget $fail_inputs
set_input_delay {*}$outside -min -0.1 $fail_inputs

set ready_budget [expr {$mode eq "shift" ? 0.4 * $period + 0.4 : 3.7}]
set_output_delay {*}$outside -max $ready_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

set south_budget [expr {0.4 * $period + 1.6}]
set south_inputs [get_ports {part_id[*] test_mode scan_en mbist_mode scan_in[*]}]
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max $south_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

set link_budget [expr {$period - 0.25 - 3.5}]
set link_inputs [get_ports {sp_req_ready sp_rsp_* ms_ready bist_valid bist_port bist_write bist_addr[*] bist_data}]
set link_outputs [get_ports {sp_req_valid sp_req_write sp_req_slot[*] sp_req_head[*] sp_req_data[*] ms_valid ms_data[*] ms_last ms_empty ms_partial ms_pass_end ms_colmajor bist_fail[*] drop_count[*]}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Bound the core reset
# Give the raw reset 4.0 ns inside the partition and no hold check. It is
# asserted asynchronously and released through fmu_reset_sync, except in
# test mode, where it reaches every flop directly and the top takes the
# other 4.333 ns of the period.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
