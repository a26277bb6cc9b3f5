# Top scan flops

source [file join [file dirname [info script]] top_load.tcl]

# Swap the flops before the grid exists, because scan_replace crashes on this kit once it does
set_dft_config -max_chains 4 -clock_mixing clock_mix
report_dft_config
scan_replace

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "top: $scan_flops scan flops"

write_db $::env(STAGE_OUT)
