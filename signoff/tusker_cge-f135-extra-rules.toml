# The kit's extra DRC rules on the final layout. Used for that run alone, with --only drc: the main
# configuration leaves them out, as at a release of this size.
include = "signoff/tusker_cge-f135.limits.toml"
design = "design.json"
name = "tusker_cge-f135-extra-rules"
patience = 12

[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
