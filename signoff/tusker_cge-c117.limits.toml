# The compact derivative of the 117.5 MHz product: release 2.1's netlist in an outline 15% smaller,
# closed at 8.51 ns with the product's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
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

# PORT BUDGETS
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

# THROUGHPUT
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

# OUTLINE: the compact derivative, 85% of release 2.1's 2,994,936 um2, 1.6:1 with the long side north
[[goal]]
figure = "die_area_um2"
max = 2545700

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
