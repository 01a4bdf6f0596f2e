include = ["signoff/tusker_cge.limits.toml", "signoff/common.toml"]
design = "design-117.json"
name = "tusker_cge"

# The layout of the 135 MHz grade, signed off as the 117.5 MHz product: its SDC sets clk, the reset
# bounds and the crossing bounds to 8.51 ns, the port budgets stay in ns, and the bench and the
# workload that gives the power run at 8.51 ns.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "8.51" }

[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

[power]
to_ns = "mbist_start_ns"

[[goal]]
figure = "bench_mbist_cycles"
max = 11800

[frozen]
start = "signoff/release-1.2-pins.def"
keep = ["pins", "pin_order", "outline"]
