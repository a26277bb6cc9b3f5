# fmu_part: the specification's limits for one partition
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% static drop; the top holds 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 960.00 x 1,833.30 um, the partition rows at 53%
[[goal]]
figure = "die_area_um2"
max = 1759968
