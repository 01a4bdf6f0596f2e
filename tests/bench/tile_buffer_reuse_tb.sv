// Tile buffer bench for the read reuse, judged by the capture word check.
`timescale 1ns/1ps

module tile_buffer_reuse_tb;

  // SETTINGS FROM PLUSARGS
  real    period_ns = 7.40;
  longint seed = 1;
  longint timeout_us = 2000;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   wr_slot = '0;
  logic [3:0]   wr_en = '0;
  logic [35:0]  wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         rd_valid = 1'b0;
  logic         rd_slot = 1'b0;
  logic [5:0]   rd_xi = '0;
  logic [5:0]   rd_yi = '0;
  logic [255:0] cap_data;
  logic         cap_valid;

  tile_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wr_slot        (wr_slot),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_xi          (rd_xi),
    .rd_yi          (rd_yi),
    .rd_fx          (6'd0),
    .rd_fy          (6'd0),
    .rd_bin         (6'd0),
    .rd_first_line  (1'b0),
    .rd_last_line   (1'b0),
    .rd_last        (1'b0),
    .rd_taint       (1'b0),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_fx         (),
    .cap_fy         (),
    .cap_bin        (),
    .cap_first_line (),
    .cap_last_line  (),
    .cap_last       (),
    .cap_taint      (),
    .reg_valid      (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (10'd0),
    .reg_wdata      (16'd0),
    .mbist_hit      (),
    .mbist_status   (),
    .mbist_rdata    (),
    .engine_busy    (1'b0),
    .command_taken  (1'b0),
    .command_valid  (1'b0),
    .cmd_ready      (1'b1),
    .mbist_block    (),
    .load_req       (1'b0),
    .load_busy      (1'b0),
    .load_slot      (1'b0),
    .slot_full      (2'b00)
  );

  always #(period_ns / 2.0) clk = ~clk;

  // DRIVERS
  // Inputs change just after the edge, as a register's output would.
  localparam real DRIVE_SKEW_NS = 0.1;

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic write_word(input logic slot, input int bank, input logic [8:0] address);
    logic [3:0] enable;
    logic [3:0] slots;
    enable = '0;
    slots = '0;
    enable[bank] = 1'b1;
    slots[bank] = slot;
    wr_en <= #(DRIVE_SKEW_NS) enable;
    wr_slot <= #(DRIVE_SKEW_NS) slots;
    wr_addr <= #(DRIVE_SKEW_NS) {4{address}};
    wr_data <= #(DRIVE_SKEW_NS) {$urandom(), $urandom(), $urandom(), $urandom()};
    @(posedge clk);
    wr_en <= #(DRIVE_SKEW_NS) '0;
  endtask

  task automatic fill_tile(input logic slot);
    for (int address = 0; address < 512; address++) begin
      wr_en <= #(DRIVE_SKEW_NS) 4'hF;
      wr_slot <= #(DRIVE_SKEW_NS) {4{slot}};
      wr_addr <= #(DRIVE_SKEW_NS) {4{9'(address)}};
      wr_data <= #(DRIVE_SKEW_NS) {$urandom(), $urandom(), $urandom(), $urandom()};
      @(posedge clk);
    end
    wr_en <= #(DRIVE_SKEW_NS) '0;
  endtask

  task automatic read_sample(input logic slot, input int xi, input int yi);
    rd_valid <= #(DRIVE_SKEW_NS) 1'b1;
    rd_slot <= #(DRIVE_SKEW_NS) slot;
    rd_xi <= #(DRIVE_SKEW_NS) 6'(xi);
    rd_yi <= #(DRIVE_SKEW_NS) 6'(yi);
    @(posedge clk);
    rd_valid <= #(DRIVE_SKEW_NS) 1'b0;
  endtask

  task automatic read_line(input logic slot, input int yi);
    for (int xi = 0; xi < 64; xi++) begin
      read_sample(slot, xi, yi);
    end
  endtask

  // A sample's words: row r and pair q in bank 2 * (r mod 2) + (q mod 2) at 16 * (r >> 1) + (q >> 1).
  task automatic rewrite_sample(input logic slot, input int xi, input int yi);
    int rows [2];
    int pairs [2];
    rows = '{yi, (yi == 63) ? 63 : yi + 1};
    pairs = '{xi / 2, ((xi == 63) ? 63 : xi + 1) / 2};
    foreach (rows[row]) begin
      foreach (pairs[pair]) begin
        write_word(slot, 2 * (rows[row] % 2) + pairs[pair] % 2, 9'(16 * (rows[row] / 2) + pairs[pair] / 2));
      end
    end
  endtask

  // TESTS
  localparam int POSITIONS = 8;
  localparam int XS [POSITIONS] = '{0, 5, 17, 62, 63, 30, 63, 0};
  localparam int YS [POSITIONS] = '{0, 7, 40, 10, 63, 63, 0, 62};

  task automatic run_reuse();
    // Fill both tiles, read two lines
    fill_tile(1'b0);
    fill_tile(1'b1);
    idle(4);
    read_line(1'b0, 21);
    read_line(1'b1, 44);
    idle(6);

    // Read, rewrite, read again
    for (int position = 0; position < POSITIONS; position++) begin
      for (int slot = 0; slot < 2; slot++) begin
        read_sample(1'(slot), XS[position], YS[position]);
        idle(6);
        rewrite_sample(1'(slot), XS[position], YS[position]);
        idle(4);
        read_sample(1'(slot), XS[position], YS[position]);
        idle(6);
      end
    end

    // Rewrite of the other tile
    read_sample(1'b0, 9, 9);
    idle(6);
    rewrite_sample(1'b1, 9, 9);
    idle(4);
    read_sample(1'b0, 9, 9);
    idle(6);

    // Line across an other-tile rewrite
    fork
      read_line(1'b0, 33);
      begin
        idle(20);
        rewrite_sample(1'b1, 24, 33);
      end
    join
    idle(6);

    // Reload, read the last written word
    read_sample(1'b0, 62, 62);
    idle(6);
    fill_tile(1'b0);
    idle(4);
    read_sample(1'b0, 62, 62);
    read_line(1'b0, 62);
    idle(10);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($urandom(seed));

    rst_n = 1'b0;
    idle(4);
    #(DRIVE_SKEW_NS) rst_n = 1'b1;
    idle(4);

    run_reuse();

    if (dut.u_capture_word_check.samples_checked == 0) begin
      $display("BENCH FAIL: the capture word check compared no sample");
    end else begin
      $display("compared %0d samples and %0d words", dut.u_capture_word_check.samples_checked,
               dut.u_capture_word_check.words_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(real'(timeout_us) * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", timeout_us);
    $finish;
  end

endmodule
