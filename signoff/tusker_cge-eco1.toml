include = ["signoff/tusker_cge.limits.toml", "signoff/eco1/common.toml"]
design = "eco/design.json"
name = "tusker_cge-eco1"

# Release 1.1: the memory test, made as an ECO on the release 1.0 layout
[files]
synth = "build/eco1/synth/tusker_cge.v"
def = "build/eco1/layout/final/tusker_cge.def"
gds = "build/eco1/layout/final/tusker_cge.gds"

# ECO AGAINST RELEASE 1.0
[frozen]
start = "build/layout/final/tusker_cge.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = []
reason = "to be filled from the first run"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_mbist_cycles"
max = 11800
