# Stitch a copy of a placed level

puts "scan copy: reading $::env(STITCH_IN)"
read_db $::env(STITCH_IN)

source [file join [file dirname [info script]] .. flow scripts scan_stitch.tcl]

# Legalize the lockup latches and their tie cells
detailed_placement
check_placement

puts "scan copy: writing $::env(STITCH_OUT) and $::env(STITCH_NETLIST)"
write_db $::env(STITCH_OUT)
write_verilog $::env(STITCH_NETLIST)
