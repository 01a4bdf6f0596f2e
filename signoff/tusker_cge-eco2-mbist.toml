include = ["signoff/tusker_cge.limits.toml", "signoff/eco2/common.toml"]
design = "eco/design-eco2.json"
name = "tusker_cge-eco2-mbist"

# Power and static drop of release 1.2 during a memory test: the workload run's test of all eight
# arrays, on the 1.2 layout. Run with --only power,ir.
[files]
synth = "build/eco2/synth/tusker_cge.v"
def = "build/eco2/layout/final/tusker_cge.def"
gds = "build/eco2/layout/final/tusker_cge.gds"

[power]
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
