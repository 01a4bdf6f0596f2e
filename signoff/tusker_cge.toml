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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode test_mode bypasses the reset synchronizers, and the tester holds both resets still while the clocks run"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_ring.ack_toggle"]
reason = "mailbox request toggle (three stages into clk) and acknowledge toggle (two stages into ring_clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_clk.stage[1]", "u_reset_ring.stage[1]"]
reason = "each domain's released reset is synchronized into the other domain as its reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mb_write", "u_ring.mb_addr", "u_ring.mb_wdata", "u_ring.resp_status_clk", "u_ring.resp_rdata_clk"]
reason = "mailbox request and response words are held from their toggle until the acknowledge and are taken only behind the synchronized toggle"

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
