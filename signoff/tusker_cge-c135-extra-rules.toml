# The kit's extra DRC rules on the compact outline's final layout. Used for that run alone, with
# --only drc: the main configuration leaves them out, as at a release of this size.
include = "signoff/tusker_cge-c135.limits.toml"
design = "design.json"
name = "tusker_cge-c135-extra-rules"
patience = 12

[files]
synth = "build/synth/tusker_cge.v"
def = "build/compact/final/tusker_cge.def"
gds = "build/compact/final/tusker_cge.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
