# The 135 MHz grade of Tusker-CGE: release 1.2's function in release 1.2's outline, closed at
# 7.40 ns. Corners, OCV, uncertainty, the ring clock, scan shift, the port budgets in ns and the
# cycle bounds are those of the 117.5 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.40

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.40
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.255]

# PORT BUDGETS (the SoC side of each port keeps its delay in ns)
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 5.53]
output_ns = [0.0, 5.53]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.83]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.83]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 25

# THROUGHPUT (cycles, as in the 117.5 MHz grade)
[[goal]]
figure = "bench_caliper_cycles"
max = 540

[[goal]]
figure = "refit_overhead_cycles"
value = "bench_refit_cycles - 24 * bench_refit_calipers"
max = 250

[[goal]]
figure = "bench_mbist_cycles"
max = 11800

# OUTLINE: release 1.2's, 2,189.04 x 1,368.15 um, so that the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 2994936

[[goal]]
figure = "die_width_um"
min = 2189.03
max = 2189.05

[[goal]]
figure = "die_height_um"
min = 1368.14
max = 1368.16
