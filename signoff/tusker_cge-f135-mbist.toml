include = ["signoff/tusker_cge-f135.limits.toml", "signoff/modes-f135.toml", "signoff/common.toml", "signoff/feed-full.toml"]
design = "design.json"
name = "tusker_cge-f135-mbist"

# Power and static drop during a memory test: the workload run's test of all eight arrays. Run
# with --only power,ir.
[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

[power]
# The workload of release 2.1 step for step, without the edge point reads that the bench's workload
# case adds, so that power compares across releases.
workload = "+test=workload +case=tests/cases/power.hex"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
