# Top repair after the clock tree

source [file join [file dirname [info script]] top_load.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# Buffer the scan enable and long wires, then repair both corners
# Gate cloning stays off, since a clone of a clock gate would take the
# gate's registers without a tree.
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# Repair hold in shift and capture
# The ring registers run behind the ring clock mux, later than the core
# registers that feed them, so the snapshot copy, the MBIST results and the
# synchronizers' first stages take their delay cells here, ahead of routing.
time_test_mode 1
puts [format "top: test-mode hold %.3f ns before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
time_test_mode 0

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(STAGE_OUT)

source [file join [file dirname [info script]] top_timing.tcl]
