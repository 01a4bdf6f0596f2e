`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_BITS = 100;
  localparam int MAX_BITS = 8192;
  localparam real SHIFT_PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // SHIFT MODE CLOCKS
  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;

  tusker_cge dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .tile_tdata('0),
    .tile_tuser('0),
    .tile_tvalid(1'b0),
    .tile_tlast(1'b0),
    .tile_tready(),
    .tile_req_valid(),
    .tile_req_tag(),
    .tile_req_x(),
    .tile_req_y(),
    .tile_req_ready(1'b0),
    .cmd_valid(1'b0),
    .cmd_data('0),
    .cmd_ready(),
    .result_valid(),
    .result_data(),
    .result_last(),
    .result_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths[CHAINS];
  bit inverted[CHAINS];
  logic [CHAINS-1:0] pattern[MAX_BITS];
  int errors[CHAINS];
  int checked[CHAINS];

  initial begin
    int chains;
    int longest;
    int bits;
    logic [22:0] lfsr[CHAINS];

    // CHAIN LENGTHS
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains=%0d expected", CHAINS);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c]) || lengths[c] < 1) begin
        $fatal(1, "SCAN FAIL: no +length%0d", c);
      end
      invert = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", c), invert));
      inverted[c] = invert != 0;
      if (lengths[c] > longest) longest = lengths[c];
    end
    bits = longest + EXTRA_BITS;
    if (bits > MAX_BITS) $fatal(1, "SCAN FAIL: a chain of %0d flops is longer than the pattern", longest);

    // PATTERN
    // One maximal-length 23-bit LFSR a chain, each from its own seed
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 23'h5a5a5 + 23'(c * 7919);
    for (int k = 0; k < bits; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[k][c] = lfsr[c][22];
        lfsr[c] = {lfsr[c][21:0], lfsr[c][22] ^ lfsr[c][17]};
      end
    end

    // SHIFT AND COMPARE
    // scan_in changes on the falling edge and scan_out is read on the next one, so the bit that
    // entered on rising edge k must appear after edge k + length - 1.
    for (int k = 0; k < bits; k++) begin
      scan_in = pattern[k];
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (k < lengths[c] - 1) continue;
        expected = pattern[k - lengths[c] + 1][c] ^ inverted[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          if (errors[c] < 5) begin
            $display("chain %0d, shift %0d: scan_out is %b, expected %b", c, k + 1, scan_out[c], expected);
          end
          errors[c]++;
        end
      end
    end

    // VERDICT
    begin
      int total;
      total = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong or unknown",
                 c, lengths[c], checked[c], errors[c]);
        total += errors[c];
      end
      if (total != 0) begin
        $error("SCAN FAIL: %0d wrong or unknown bits", total);
      end else begin
        $display("SCAN PASS: %0d chains, %0d shifts at %0.1f ns", CHAINS, bits, SHIFT_PERIOD_NS);
      end
    end
    $finish;
  end

endmodule
