`timescale 1ns / 10ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam int CYCLES_AFTER_RESET = 500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  logic         tile_tready;
  logic         tile_req_valid;
  logic [1:0]   tile_req_tag;
  logic [11:0]  tile_req_x;
  logic [11:0]  tile_req_y;
  logic         cmd_ready;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         result_last;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  // CLOCKS
  // ring_clk is offset from clk, since the two are asynchronous
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(RING_PERIOD_NS / 4);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  tusker_cge dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_tdata('0),
    .tile_tuser('0),
    .tile_tvalid(1'b0),
    .tile_tlast(1'b0),
    .tile_tready(tile_tready),
    .tile_req_valid(tile_req_valid),
    .tile_req_tag(tile_req_tag),
    .tile_req_x(tile_req_x),
    .tile_req_y(tile_req_y),
    .tile_req_ready(1'b0),
    .cmd_valid(1'b0),
    .cmd_data('0),
    .cmd_ready(cmd_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  wire [4:0] handshakes = {tile_tready, tile_req_valid, cmd_ready, result_valid, ring_out_valid};
  wire [80:0] outputs = {handshakes, tile_req_tag, tile_req_x, tile_req_y, result_data, result_last,
                          ring_out_data, scan_out};

  int unknown_in_reset = 0;
  int unknown_after_reset = 0;
  int offered_in_reset = 0;
  bit in_reset = 1'b0;
  bit checking = 1'b0;

  // OUTPUT CHECK
  // Every output must be known on every falling clk edge from the first one inside the reset, and
  // no port may offer a transfer while the reset is asserted.
  always @(negedge clk) begin
    if (checking && $isunknown(outputs)) begin
      if (unknown_in_reset + unknown_after_reset < 5) begin
        $display("%t: unknown output: tile_tready %b tile_req_valid %b tile_req_tag %b tile_req_x %h tile_req_y %h cmd_ready %b result_valid %b result_data %h result_last %b ring_out_valid %b ring_out_data %h scan_out %b",
                 $realtime, tile_tready, tile_req_valid, tile_req_tag, tile_req_x, tile_req_y, cmd_ready,
                 result_valid, result_data, result_last, ring_out_valid, ring_out_data, scan_out);
      end
      if (in_reset) unknown_in_reset++;
      else unknown_after_reset++;
    end
    if (checking && in_reset && handshakes !== '0) begin
      if (offered_in_reset == 0) $display("%t: handshake outputs %b during reset", $realtime, handshakes);
      offered_in_reset++;
    end
  end

  // RESET SEQUENCE
  // The reset pins start unknown like everything else, and fall together 1 ns in, so that the
  // design sees a real falling edge before the first clock.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_reset = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    #(RESET_NS - $realtime + 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (CYCLES_AFTER_RESET) @(posedge clk);
    @(negedge clk);

    $display("clk cycles with an unknown output: %0d in reset, %0d after", unknown_in_reset,
             unknown_after_reset);
    $display("clk cycles with a handshake output not low in reset: %0d", offered_in_reset);
    if (unknown_in_reset + unknown_after_reset + offered_in_reset != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS: both resets held %0.0f ns, every output known for %0d clk cycles after",
               RESET_NS, CYCLES_AFTER_RESET);
    end
    $finish;
  end

endmodule
