include = ["signoff/tusker_cge-c135.limits.toml", "signoff/modes-f135.toml", "signoff/common.toml", "signoff/feed-compact.toml"]
design = "design.json"
name = "tusker_cge-c135"

[files]
synth = "build/synth/tusker_cge.v"
def = "build/compact/final/tusker_cge.def"
gds = "build/compact/final/tusker_cge.gds"

# POWER
# The workload run ends with a memory test. The functional part before it gives the power, and
# tusker_cge-c135-mbist.toml reads the test's own part.
[power]
# The workload of release 2.1 step for step, without the edge point reads that the bench's workload
# case adds, so that power compares across releases.
workload = "+test=workload +case=tests/cases/power.hex"
to_ns = "mbist_start_ns"

# PIN ORDER OF RELEASE 1.2
# The compact outline has release 1.2's pins on the same edges in the same order, spread along
# its own shorter edges. The start DEF holds the die, rows, pins and SRAMs of the 1.2 final layout.
[frozen]
start = "signoff/release-1.2-pins.def"
keep = ["pin_order"]
reason = "the compact outline moves the pins along their edges and keeps their order"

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
