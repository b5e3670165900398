include = "signoff/fsi_part.limits.toml"
design = "designs/fsi_part.json"

[files]
synth = "build/fsi_part/synth.v"
def = "build/fsi_part/final.def"
gds = "build/fsi_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsi_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsi_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test pins low"
