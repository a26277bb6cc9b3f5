# Small design constraints with a capacitance limit that no net meets

source [file join [file dirname [info script]] flat_small.sdc]

# Limit every net below a single input pin
set_max_capacitance 0.0001 [current_design]
