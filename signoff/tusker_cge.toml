include = ["signoff/tusker_cge.limits.toml", "signoff/common.toml", "signoff/feed-full.toml"]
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
# The workload of release 2.1 step for step, without the edge point reads that the bench's workload
# case adds, so that power compares across releases.
workload = "+test=workload +case=tests/cases/power.hex"
to_ns = "mbist_start_ns"

[[goal]]
figure = "bench_mbist_cycles"
max = 11800

[frozen]
start = "signoff/release-1.2-pins.def"
keep = ["pins", "pin_order", "outline"]

# CHECKS OF THE POWER LOGIC
# The main bench's runs with the capture word check bound into the tile buffer, the coarse gate
# checks into the fit engine and the tile loader, and the array reuse check into every SRAM, which
# also holds where the design is read flat. RTL only: no netlist has the tile buffer's modules.
[[extra_bench]]
top = "tusker_cge_tb"
files = ["tb/tusker_cge_tb.sv", "tests/bench/capture_word_check.sv", "tests/bench/coarse_enable_check.sv",
         "tests/bench/array_reuse_check.sv"]
inc = ["tb"]
plusargs = [
  "+test=workload +case=tests/cases/workload.hex",
  "+test=limits +case=tests/cases/limits.hex",
  "+test=geometry +case=tests/cases/geometry.hex",
  "+test=profile +case=tests/cases/profile.hex",
  "+test=singular +case=tests/cases/singular.hex",
  "+test=forwarding +case=tests/cases/registers.hex",
  "+test=stream_errors +case=tests/cases/singular.hex +seed=3 +ring_phase_ns=5.3",
  "+test=busy +case=tests/cases/singular.hex +seed=4 +ring_phase_ns=17.3",
  "+test=engine_reset +case=tests/cases/singular.hex +seed=5 +ring_phase_ns=11.9 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=ring_reset +case=tests/cases/singular.hex +seed=6 +ring_phase_ns=29.3 +verilator+rand+reset+2 +verilator+seed+6",
  "+test=reset_lengths +case=tests/cases/singular.hex +seed=7 +ring_phase_ns=7.7 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=stalls +case=tests/cases/geometry.hex +gaps=25 +request_stalls=30 +backpressure=40 +dma_latency=3 +seed=8 +ring_phase_ns=23.1",
]
