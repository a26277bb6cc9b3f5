# Scan flops

# Swap every flop for its scan twin
# Placement then sees the scan flops' size and timing. The chains are
# stitched by location after placement.
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

# Count the scan flops
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
puts "scan: $scan_count scan flops"
