include = ["signoff/tusker_cge.limits.toml", "signoff/common.toml"]
design = "design-117.json"
name = "tusker_cge"

# The layout of the 135 MHz grade, signed off against the 117.5 MHz limits. Its constraints are
# those of the grade, which are at least as strict in every figure, and the bench runs at 8.51 ns.
[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

# The SDC times the layout at 7.40 ns, so the workload that gives the power runs at that period
[power]
workload = "test=workload,case=workload.hex +period_ns=7.4"
to_ns = "mbist_start_ns"

[[goal]]
figure = "bench_mbist_cycles"
max = 11800

[frozen]
start = "signoff/release-1.2-pins.def"
keep = ["pins", "pin_order", "outline"]
