include = ["signoff/tusker_cge-f135.limits.toml", "signoff/modes-f135.toml", "signoff/common.toml"]
design = "design.json"
name = "tusker_cge-f135"

[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

# POWER
# The workload run ends with a memory test. The functional part before it gives the power, and
# tusker_cge-f135-mbist.toml reads the test's own part.
[power]
to_ns = "mbist_start_ns"

# OUTLINE AND PINS OF RELEASE 1.2
# The grade drops into release 1.2's place in the SoC floorplan. The start DEF holds only the die,
# rows, pins and SRAMs of the 1.2 final layout, written by scripts/pin_outline_def.py.
[frozen]
start = "signoff/release-1.2-pins.def"
keep = ["pins", "pin_order", "outline"]
