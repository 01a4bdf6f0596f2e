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

# OUTLINE
# Frozen at RTL freeze: 2,189.04 x 1,368.15 um, 1.6:1 with the long side north, 53% at the floorplan.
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
