# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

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

# DECKS
# The extra rules are left out, as at a release of over 10,000 cells: two of their parts had not
# finished after 30 minutes on one core each.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "command bits 27 to 8 are ignored by the interface specification: a command is its opcode [31:28] and run tag [7:0]"

# MEMORY TEST BENCH
# The main bench keeps release 1.0's twelve runs, and its workload run ends with a memory test.
# The memory test's own runs are a second bench of the same top.
[[extra_bench]]
top = "tusker_cge_mbist_tb"
files = ["tb/tusker_cge_mbist_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=clean +case=tests/cases/memtest.hex",
  "+test=faults +case=tests/cases/memtest.hex +seed=11 +ring_phase_ns=9.1",
  "+test=registers +case=tests/cases/memtest.hex +seed=12 +ring_phase_ns=27.4",
  "+test=race +case=tests/cases/memtest.hex +seed=13 +ring_phase_ns=13.7",
  "+test=engine_reset +case=tests/cases/memtest.hex +seed=14 +ring_phase_ns=21.1 +verilator+rand+reset+2 +verilator+seed+14",
  "+test=ring_reset +case=tests/cases/memtest.hex +seed=15 +ring_phase_ns=33.9 +verilator+rand+reset+2 +verilator+seed+15",
  "+test=unmapped +case=tests/cases/unmapped.hex +seed=16 +ring_phase_ns=5.9",
  "+test=status_idle +case=tests/cases/memtest.hex +seed=17 +ring_phase_ns=19.3",
  "+test=status_memory_test +case=tests/cases/memtest.hex +seed=18 +ring_phase_ns=31.7",
  "+test=status_command_race +case=tests/cases/memtest.hex +seed=19 +ring_phase_ns=3.9",
  "+test=status_resets +case=tests/cases/memtest.hex +seed=20 +ring_phase_ns=25.3 +verilator+rand+reset+2 +verilator+seed+20",
]

# CONTROL BENCH
# Command and result port handshakes, the model's caliper count and the reset releases, seen at
# the ports. The held-clock run resets in test mode with clk stopped, as a scan reset test does.
[[extra_bench]]
top = "tusker_cge_control_tb"
files = ["tests/bench/tusker_cge_control_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=result_hold +case=tests/cases/memtest.hex +seed=21 +ring_phase_ns=15.7",
  "+test=model_checks +seed=22 +ring_phase_ns=8.3",
  "+test=reset_release +case=tests/cases/memtest.hex +seed=23 +ring_phase_ns=26.9 +verilator+rand+reset+2 +verilator+seed+23",
  "+test=held_clock_reset +case=tests/cases/memtest.hex +seed=24 +ring_phase_ns=34.1 +verilator+rand+reset+2 +verilator+seed+24",
]
