include = "signoff/fmu_top.limits.toml"
design = "designs/fmu_top_eco.json"

[vars]
layout = "build/eco"
start = "build/fmu_top"
part = "build/fmu_part"

[files]
synth = "build/eco/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "fmu_part"
lef = "$start/views/fmu_part.lef"
gds = "$part/final.gds"
lib = { slow = "$start/views/fmu_part_slow.lib", typical = "$start/views/fmu_part_typ.lib", fast = "$start/views/fmu_part_fast.lib" }

# Modes; the constraints read the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fmu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fmu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmu_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement; the RTL ties scan_out low"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of the core_clk flops for half a cycle where a chain passes to the ring registers, whose clock arrives through the clock mux on another branch of the tree"

# Lane 0 site bit
[[allow]]
what = "constant_output"
names = ["ll_data[31]"]
reason = "ll_data[31] is site[3] of lane 0, which carries only partitions 0 and 1, so it is always 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta", "u_reset_sync.u_sync.q"]
reason = "the core reset is asserted asynchronously and released through the top's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_core_ring_reset.u_sync.meta", "u_ring.u_core_ring_reset.u_sync.q", "u_ring.u_ring_reset.u_sync.meta", "u_ring.u_ring_reset.u_sync.q"]
reason = "the ring reset is released through one reset synchronizer on ring_clk and one on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.core_rst_n"]
reason = "each partition releases the core reset through its own reset synchronizer, which the partition's own run checks"

# Handshakes between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["session_done", "mbist_running", "u_ring.mbist_captured", "u_ring.thresh_toggle", "u_ring.u_snapshot.core_ack", "u_ring.u_snapshot.ring_request"]
reason = "single-bit levels and toggles of the MBIST result capture, the threshold copy and the snapshot handshake, each taken through a two-stage synchronizer"

# Data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.core_hold"]
to = ["u_ring.u_snapshot.drop_copy"]
reason = "the snapshot copy is held on the core side from before the acknowledge until the request falls, and the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.thresh_row_ring", "u_ring.thresh_col_ring"]
to = ["u_ring.thresh_row", "u_ring.thresh_col"]
reason = "the thresholds are written on ring_clk at least two ring edges apart and copied on core_clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["mbist_fails", "u_llbuf0_collar.fail", "u_llbuf1_collar.fail", "u_spill0_collar.fail", "u_spill1_collar.fail"]
to = ["u_ring.mbist_result"]
reason = "the fail bits are sticky and stop changing before the session ends, and the ring captures them on the synchronized end of the session"

# Scan outputs
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where the ring registers shift on core_clk like every other scan flop; chain 18 may end on any ring register that the stitcher places last"

# Start of the ECO
# The released top's final database. Give -D start= and -D part= to read
# the top's start, its views and the partition's GDS from a copy. Filler
# cells are not counted here: the stage removes those under its new cells
# and fills the rest of each opened run, and its log gives both counts.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
except = ["u_ll_output.ll_repair*", "eco_*", "ll_ready_port_buffer"]
reason = "the must-repair registers' next state is the change, made by the added eco_* cells, which the netlist check lists one by one, and the ll_ready port buffer, whose net gains the load term, is resized in place; every other cell and connection of the start stays"

# ECO targets
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48
