include = ["signoff/tusker_cge.limits.toml", "signoff/eco1/common.toml"]
design = "eco/design.json"
name = "tusker_cge-eco1-mbist"

# Power and static drop of release 1.1 during a memory test: the workload run's test of all eight
# arrays, on the ECO layout. Run with --only power,ir.
[files]
synth = "build/eco1/synth/tusker_cge.v"
def = "build/eco1/layout/final/tusker_cge.def"
gds = "build/eco1/layout/final/tusker_cge.gds"

[power]
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
