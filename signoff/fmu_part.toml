include = "signoff/fmu_part.limits.toml"
design = "designs/fmu_part.json"

[vars]
layout = "build/fmu_part"

[files]
synth = "build/fmu_part/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# The top-level testbench also holds the spill buffer macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# Modes; the constraints read the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fmu_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fmu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmu_part.sdc"]

# Port budgets derived from the top's in the specification's section on budgets
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [-0.1, 4.5]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["sp_*", "ms_*", "bist_*", "drop_count*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.58]
output_ns = [0.0, 4.58]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["part_id*", "test_mode", "scan_en", "mbist_mode", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.93]
output_ns = [0.0, 4.93]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [-0.1, 17.2]
output_ns = [0.0, 16.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["sp_*", "ms_*", "bist_*", "drop_count*"]
modes = ["shift"]
input_ns = [0.0, 36.25]
output_ns = [0.0, 36.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["part_id*", "test_mode", "scan_en", "mbist_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 17.6]
output_ns = [0.0, 17.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement; the RTL ties scan_out low"

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset is asserted asynchronously and released through the partition's two-stage reset synchronizer"

# Site bits of returned records
[[allow]]
what = "unread_input"
names = ["sp_rsp_data[30]", "sp_rsp_data[31]", "sp_rsp_data[62]", "sp_rsp_data[63]"]
reason = "bits 31:30 of each returned record are site[3:2], which equal part_id for every record that the partition spilled, so the partition restores them from part_id"
