include = ["signoff/tusker_cge-c135.limits.toml", "signoff/modes-f135.toml", "signoff/common.toml", "signoff/feed-compact.toml"]
design = "design.json"
name = "tusker_cge-c135-mbist"

# Power and static drop during a memory test: the workload run's test of all eight arrays. Run
# with --only power,ir.
[files]
synth = "build/synth/tusker_cge.v"
def = "build/compact/final/tusker_cge.def"
gds = "build/compact/final/tusker_cge.gds"

[power]
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
