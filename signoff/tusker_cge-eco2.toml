include = ["signoff/tusker_cge.limits.toml", "signoff/eco2/common.toml"]
design = "eco/design-eco2.json"
name = "tusker_cge-eco2"

# Release 1.2: STATUS[2] write-1-to-clear and the revision field, a metal-only change on the
# spare cells of release 1.1
[files]
synth = "build/eco2/synth/tusker_cge.v"
def = "build/eco2/layout/final/tusker_cge.def"
gds = "build/eco2/layout/final/tusker_cge.gds"

# POWER
# As in release 1.1, the functional part of the workload run before its memory test gives the power.
[power]
to_ns = "mbist_start_ns"

# TARGETS OF THE ECO
[[goal]]
figure = "bench_mbist_cycles"
max = 11800

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets of release 1.1 whose pins change (17 with the mapping list) and its 13 new nets. The
# route holds every other wire, and the report stage fails if one moved.
[[goal]]
figure = "nets_rerouted"
max = 40

# METAL-ONLY ECO AGAINST RELEASE 1.1
[frozen]
start = "build/eco1/layout/final/tusker_cge.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
