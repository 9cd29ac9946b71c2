include = "signoff/ttdbf.limits.toml"
design = "design.json"

[files]
synth = "build/ttdbf/1_synth.v"
odb = "build/ttdbf/6_final.odb"
gds = "build/ttdbf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttdbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttdbf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_reg_n"]
modes = ["func"]
reason = "outside asynchronous resets, released through two-flop synchronizers"
