# CLOCKS
# clk runs at the grade's 7.40 ns unless the mode sets CLK_PERIOD (8.51 ns for the 117.5 MHz product).
# The reset and crossing bounds follow it.
if {![info exists ::CLK_PERIOD]} {
    set ::CLK_PERIOD 7.40
}
create_clock -name clk -period $::CLK_PERIOD [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan chains and the reset synchronizer bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables and the SRAMs are free in functional mode.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set driven_inputs [get_ports {clk ring_clk rst_n ring_rst_n tile_tdata* tile_tuser* tile_tvalid tile_tlast tile_req_ready cmd_valid cmd_data* result_ready ring_in_* scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $driven_inputs
set_load 0.025 [all_outputs]
# Data transitions are held to about a tenth of the period, below the library's limit.
set_max_transition 0.74 [current_design]

source /opt/signoff/sdc.tcl

# TILE STREAM AND TILE REQUEST (clk, north)
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {tile_tdata* tile_tuser* tile_tvalid tile_tlast tile_req_ready}]
set tile_outputs [get_ports {tile_tready tile_req_valid tile_req_tag* tile_req_x* tile_req_y*}]
set_input_delay {*}$outside -max 5.53 $tile_inputs
set_input_delay {*}$outside -min 0.0 $tile_inputs
set_output_delay {*}$outside -max 5.53 $tile_outputs
set_output_delay {*}$outside -min 0.0 $tile_outputs

# COMMAND AND RESULT (clk, east)
set port_inputs [get_ports {cmd_valid cmd_data* result_ready}]
set port_outputs [get_ports {cmd_ready result_valid result_data* result_last}]
set_input_delay {*}$outside -max 3.83 $port_inputs
set_input_delay {*}$outside -min 0.0 $port_inputs
set_output_delay {*}$outside -max 3.83 $port_outputs
set_output_delay {*}$outside -min 0.0 $port_outputs

# SCAN PORTS (clk chains 0 to 7)
# The chains carry no data in this mode. They keep 4.255 ns, half of the 117.5 MHz period and more
# than half of this one, so that one SDC serves both grades.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 4.255 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.255 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# RING (ring_clk, west)
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# Both resets assert asynchronously and are released through reset_sync, so they are bounded like a crossing.
set_max_delay $::CLK_PERIOD -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Removal is met by the two-stage release, not by the pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The mailbox toggles, the held mailbox data and the reset flags cross between the asynchronous clocks.
# Their delay is bounded to one clk period so that the synchronizers see the data settled.
set_max_delay $::CLK_PERIOD -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked between asynchronous clocks because the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound in the other direction.
set_max_delay $::CLK_PERIOD -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked between asynchronous clocks because the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
