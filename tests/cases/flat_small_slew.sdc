# Small design constraints with a clock slew limit

source [file join [file dirname [info script]] flat_small.sdc]

# Limit the clock slew below what any buffer gives
set_max_transition -clock_path 0.01 [get_clocks core_clk]
