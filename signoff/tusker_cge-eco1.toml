include = ["signoff/tusker_cge.limits.toml", "signoff/eco1/common.toml"]
design = "eco/design.json"
name = "tusker_cge-eco1"

# Release 1.1: the memory test, made as an ECO on the release 1.0 layout
[files]
synth = "build/eco1/synth/tusker_cge.v"
def = "build/eco1/layout/final/tusker_cge.def"
gds = "build/eco1/layout/final/tusker_cge.gds"

# POWER
# The workload run ends with a memory test. The functional part before it gives the power, as in
# release 1.0, and tusker_cge-eco1-mbist.toml reads the test's own part.
[power]
to_ns = "mbist_start_ns"

# ECO AGAINST RELEASE 1.0
[frozen]
start = "build/layout/final/tusker_cge.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_tiles.u_bank_t*.u_macro_*", "u_tiles.u_bank_t*._045__*", "u_tiles.u_bank_t*._046__*",
  "u_control._0679_", "u_control._0707_", "u_control._0759_", "u_control._0783_",
  "u_control._0794_", "u_control._0809_", "u_control._0816_", "u_control._0824_",
  "u_control._0832_", "u_control._0840_", "u_control._0862_", "u_control._0868_",
  "u_control._0880_", "u_control._0886_", "u_control._0896_", "u_control._0924_",
  "u_control._1246_"]
reason = """The memory test replaces the 624 tie cells on the SRAMs' BIST inputs with its own drivers, and 17 \
cells of the control unit's read data and status logic drive nothing once the patch is in, so all \
641 are removed. Fill cells are taken out and put back around the new cells, and new clock tree \
buffers and clock gate clones stand in free sites; no cell of release 1.0 moves."""

# TARGETS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "bench_mbist_cycles"
max = 11800
