# The kit's extra DRC rules on the release 1.2 layout. Used for that run alone, with
# --only drc: the main configurations leave them out, as at a release of this size.
include = "signoff/tusker_cge.limits.toml"
design = "eco/design-eco2.json"
name = "tusker_cge-eco2-extra-rules"
patience = 12

[files]
synth = "build/eco2/synth/tusker_cge.v"
def = "build/eco2/layout/final/tusker_cge.def"
gds = "build/eco2/layout/final/tusker_cge.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
