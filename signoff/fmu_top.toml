include = "signoff/fmu_top.limits.toml"
design = "designs/fmu_top.json"

[vars]
layout = "build/fmu_top"

[files]
synth = "build/fmu_top/synth.v"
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
lef = "build/fmu_top/views/fmu_part.lef"
gds = "build/fmu_part/final.gds"
lib = { slow = "build/fmu_top/views/fmu_part_slow.lib", typical = "build/fmu_top/views/fmu_part_typ.lib", fast = "build/fmu_top/views/fmu_part_fast.lib" }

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

[[mode]]
name = "capture"
sdc = ["constraints/fmu_top.sdc"]

# Scan capture limits
# The locked limits name func, mbist and shift only. Capture runs at the
# scan clock of 25 MHz, so it takes the shift mode's period, uncertainty and
# port budgets.
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "with test_mode at 1 every reset synchronizer passes its reset port straight through, and the scan patterns drive each reset as a primary input"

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
to = ["u_ring.taken_row", "u_ring.taken_col"]
reason = "the thresholds are written on ring_clk at least two ring edges apart and taken on core_clk when the synchronized toggle changes; the copies take them three edges later, only if the resampled ring reset is still released"

[[crossing]]
scheme = "qualified"
from = ["mbist_fails", "u_llbuf0_collar.fail", "u_llbuf1_collar.fail", "u_spill0_collar.fail", "u_spill1_collar.fail"]
to = ["u_ring.mbist_taken"]
reason = "the fail bits are sticky and stop changing before the session ends; the ring takes them on the synchronized end of the session and makes them the results three edges later, only if the end still stands"

# Scan outputs
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where the ring registers shift on core_clk like every other scan flop; chain 18 may end on any ring register that the stitcher places last"


