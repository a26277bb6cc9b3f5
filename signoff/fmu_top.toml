include = "signoff/fmu_top.limits.toml"
design = "designs/fmu_top.json"

[files]
synth = "build/fmu_top/synth.v"
odb = "build/fmu_top/final.odb"
gds = "build/fmu_top/final.gds"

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
