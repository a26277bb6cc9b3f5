include = "signoff/fmu_part.limits.toml"
design = "designs/fmu_part.json"

[files]
synth = "build/fmu_part/synth.v"
odb = "build/fmu_part/final.odb"
gds = "build/fmu_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"
