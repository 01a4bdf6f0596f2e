include = "signoff/tusker_cge.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Every port is timed in both modes. Shift keeps the functional budgets in ns, and the ring ports keep half
# of their clock. The scan ports in functional mode get half of the clock period. Clocks and resets are
# driven like the data ports.
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 5.53]
output_ns = [0.0, 5.53]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.83]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.83]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.255]
output_ns = [0.0, 4.255]
driver = "sg13g2_buf_2"
load_ff = 25
