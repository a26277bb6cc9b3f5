# Test-mode repair

# Repair the reset bypass
# In shift mode core_rst_n reaches every flop through the reset bypass
# within the SDC's 4.0 ns bound. The flow's own mode holds test_mode at 0
# and hides that path, so setup is repaired once more with test_mode at 1.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
