include = "signoff/tusker_cge.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
