// Tile buffer: two 64x64-pixel tiles in eight pixel-pair banks, read as one 2x2 neighbourhood a cycle.
module tile_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write port from the loader, bank b in bit b or field b
  input  logic [3:0]   wr_slot,
  input  logic [3:0]   wr_en,
  input  logic [35:0]  wr_addr,
  input  logic [127:0] wr_data,

  // read issue from the sequencer
  input  logic         rd_valid,
  input  logic         rd_slot,
  input  logic [5:0]   rd_xi,
  input  logic [5:0]   rd_yi,
  input  logic [5:0]   rd_fx,
  input  logic [5:0]   rd_fy,
  input  logic [5:0]   rd_bin,
  input  logic         rd_first_line,
  input  logic         rd_last_line,
  input  logic         rd_last,
  input  logic         rd_taint,

  // read capture to the sampler
  output logic [255:0] cap_data,
  output logic         cap_valid,
  output logic [63:0]  cap_select,  // one-hot source of pixel p in [16p +: 16], lane k at cap_data[16k +: 12]
  output logic [5:0]   cap_fx,
  output logic [5:0]   cap_fy,
  output logic [5:0]   cap_bin,
  output logic         cap_first_line,
  output logic         cap_last_line,
  output logic         cap_last,
  output logic         cap_taint,

  // memory test: register bus, command port and loader state
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         mbist_hit,
  output logic [1:0]   mbist_status,
  output logic [31:0]  mbist_rdata,
  input  logic         engine_busy,
  input  logic         command_taken,
  input  logic         command_valid,
  input  logic         cmd_ready,
  output logic         mbist_block,
  input  logic         load_req,
  input  logic         load_busy,
  input  logic         load_slot,
  input  logic [1:0]   slot_full
);

  // NEIGHBOURHOOD ADDRESSES

  // Row parity r holds row yi or yi+1, and pair parity c holds the pair of column xi or xi+1.
  // At xi = 63 or yi = 63 the neighbour is the pixel itself, so one bank column or row is not read.
  logic [4:0] row_half [2];
  logic [3:0] pair_half [2];
  logic [1:0] row_used;
  logic [1:0] pair_used;
  logic [3:0] bank_used;

  assign row_half[0] = rd_yi[5:1] + {4'd0, rd_yi[0]};
  assign row_half[1] = rd_yi[5:1];
  assign pair_half[0] = rd_xi[5:2] + {3'd0, rd_xi[1]};
  assign pair_half[1] = rd_xi[5:2];

  assign row_used[0] = rd_yi != 6'd63;
  assign row_used[1] = 1'b1;
  assign pair_used[0] = ~rd_xi[1] | (rd_xi[0] & (rd_xi != 6'd63));
  assign pair_used[1] = rd_xi[1] | rd_xi[0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_used
    assign bank_used[bank] = row_used[bank / 2] & pair_used[bank % 2];
  end

  // MEMORY TEST

  logic [7:0]  bist_enable;
  logic [7:0]  bist_mem_enable;
  logic [3:0]  bist_write;
  logic [3:0]  bist_read;
  logic [35:0] bist_address;
  logic [3:0]  bist_data_even;
  logic [3:0]  bist_data_odd;
  logic [3:0]  bist_mask_even;
  logic [3:0]  bist_mask_odd;
  logic        bist_hold;
  logic        bist_capture;

  sram_bist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .mbist_hit       (mbist_hit),
    .mbist_status    (mbist_status),
    .mbist_rdata     (mbist_rdata),
    .engine_busy     (engine_busy),
    .command_taken   (command_taken),
    .command_valid   (command_valid),
    .cmd_ready       (cmd_ready),
    .mbist_block     (mbist_block),
    .load_req        (load_req),
    .load_busy       (load_busy),
    .load_slot       (load_slot),
    .slot_full       (slot_full),
    .bist_enable     (bist_enable),
    .bist_mem_enable (bist_mem_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_data_even  (bist_data_even),
    .bist_data_odd   (bist_data_odd),
    .bist_mask_even  (bist_mask_even),
    .bist_mask_odd   (bist_mask_odd),
    .bist_hold       (bist_hold),
    .capture_enable  (bist_capture),
    .cap_data        (cap_data)
  );

  // BANK REGISTERS AND READ CAPTURE

  // Any memory test activity on the arrays or the capture registers drops every kept word.
  logic test_touch;

  assign test_touch = bist_hold | bist_capture | (|bist_enable) | (|bist_mem_enable);

  logic        sram_enable [8];
  logic        sram_write [8];
  logic [8:0]  sram_address [8];
  logic [31:0] sram_write_data [8];
  logic [31:0] sram_read_data [8];

  for (genvar index = 0; index < 8; index++) begin : g_bank
    localparam bit TILE = index >= 4;
    localparam int BANK = index % 4;

    logic        read_hit;
    logic        write_hit;
    logic [8:0]  read_address;
    logic        kept_clear;
    logic        read_reuse;
    logic        read_issue;
    logic        kept_valid;    // bank_address names the word that capture holds or will hold
    logic        bank_enable;
    logic        bank_write;
    logic        address_clk;
    logic [8:0]  bank_address;
    logic        data_clk;
    logic [31:0] bank_data;
    logic        read_done;
    logic        capture_clk;
    logic [31:0] capture;

    assign read_hit = rd_valid & (rd_slot == TILE) & bank_used[BANK];
    assign write_hit = wr_en[BANK] & (wr_slot[BANK] == TILE);
    assign read_address = {row_half[BANK / 2], pair_half[BANK % 2]};

    // READ REUSE

    // A read of the word already in capture, or already on its way there, is not made again. The
    // capture register then holds that word through the sample's capture edge, because only a
    // newer read or the memory test clocks it. bank_address loads only for an access, so while
    // kept_valid is set it still holds the address of the last read made.
    assign kept_clear = write_hit | test_touch | scan_en;
    assign read_reuse = read_hit & kept_valid & (read_address == bank_address) & ~kept_clear;
    assign read_issue = read_hit & ~read_reuse;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_valid <= 1'b0;
      end else begin
        kept_valid <= ~kept_clear & (read_issue | kept_valid);
      end
    end

    // A read and a write never meet on one slot. Should they, the read goes ahead.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
        read_done <= 1'b0;
      end else begin
        bank_enable <= read_issue | write_hit;
        bank_write <= write_hit & ~read_hit;
        read_done <= bank_enable & ~bank_write;
      end
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read_issue || write_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_address <= '0;
      end else begin
        bank_address <= read_hit ? read_address : wr_addr[9*BANK +: 9];
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_data <= '0;
      end else begin
        bank_data <= wr_data[32*BANK +: 32];
      end
    end

    // Nothing may stand between DOUT and the capture flops, which have about 1.4 ns after the
    // SRAM's clock-to-output.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      ((read_done | bist_capture) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= sram_read_data[index];
      end
    end

    assign sram_enable[index] = bank_enable;
    assign sram_write[index] = bank_write;
    assign sram_address[index] = bank_address;
    assign sram_write_data[index] = bank_data;
    assign cap_data[32*index +: 32] = capture;
  end

  // SRAMS

  sram_512x32 u_bank_t0_b0 (
    .clk             (clk),
    .enable          (sram_enable[0]),
    .write           (sram_write[0]),
    .address         (sram_address[0]),
    .write_data      (sram_write_data[0]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[0]),
    .bist_enable     (bist_enable[0]),
    .bist_mem_enable (bist_mem_enable[0]),
    .bist_write      (bist_write[0]),
    .bist_read       (bist_read[0]),
    .bist_address    (bist_address[8:0]),
    .bist_data_even  (bist_data_even[0]),
    .bist_data_odd   (bist_data_odd[0]),
    .bist_mask_even  (bist_mask_even[0]),
    .bist_mask_odd   (bist_mask_odd[0]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t0_b1 (
    .clk             (clk),
    .enable          (sram_enable[1]),
    .write           (sram_write[1]),
    .address         (sram_address[1]),
    .write_data      (sram_write_data[1]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[1]),
    .bist_enable     (bist_enable[1]),
    .bist_mem_enable (bist_mem_enable[1]),
    .bist_write      (bist_write[1]),
    .bist_read       (bist_read[1]),
    .bist_address    (bist_address[17:9]),
    .bist_data_even  (bist_data_even[1]),
    .bist_data_odd   (bist_data_odd[1]),
    .bist_mask_even  (bist_mask_even[1]),
    .bist_mask_odd   (bist_mask_odd[1]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t0_b2 (
    .clk             (clk),
    .enable          (sram_enable[2]),
    .write           (sram_write[2]),
    .address         (sram_address[2]),
    .write_data      (sram_write_data[2]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[2]),
    .bist_enable     (bist_enable[2]),
    .bist_mem_enable (bist_mem_enable[2]),
    .bist_write      (bist_write[2]),
    .bist_read       (bist_read[2]),
    .bist_address    (bist_address[26:18]),
    .bist_data_even  (bist_data_even[2]),
    .bist_data_odd   (bist_data_odd[2]),
    .bist_mask_even  (bist_mask_even[2]),
    .bist_mask_odd   (bist_mask_odd[2]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t0_b3 (
    .clk             (clk),
    .enable          (sram_enable[3]),
    .write           (sram_write[3]),
    .address         (sram_address[3]),
    .write_data      (sram_write_data[3]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[3]),
    .bist_enable     (bist_enable[3]),
    .bist_mem_enable (bist_mem_enable[3]),
    .bist_write      (bist_write[3]),
    .bist_read       (bist_read[3]),
    .bist_address    (bist_address[35:27]),
    .bist_data_even  (bist_data_even[3]),
    .bist_data_odd   (bist_data_odd[3]),
    .bist_mask_even  (bist_mask_even[3]),
    .bist_mask_odd   (bist_mask_odd[3]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t1_b0 (
    .clk             (clk),
    .enable          (sram_enable[4]),
    .write           (sram_write[4]),
    .address         (sram_address[4]),
    .write_data      (sram_write_data[4]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[4]),
    .bist_enable     (bist_enable[4]),
    .bist_mem_enable (bist_mem_enable[4]),
    .bist_write      (bist_write[0]),
    .bist_read       (bist_read[0]),
    .bist_address    (bist_address[8:0]),
    .bist_data_even  (bist_data_even[0]),
    .bist_data_odd   (bist_data_odd[0]),
    .bist_mask_even  (bist_mask_even[0]),
    .bist_mask_odd   (bist_mask_odd[0]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t1_b1 (
    .clk             (clk),
    .enable          (sram_enable[5]),
    .write           (sram_write[5]),
    .address         (sram_address[5]),
    .write_data      (sram_write_data[5]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[5]),
    .bist_enable     (bist_enable[5]),
    .bist_mem_enable (bist_mem_enable[5]),
    .bist_write      (bist_write[1]),
    .bist_read       (bist_read[1]),
    .bist_address    (bist_address[17:9]),
    .bist_data_even  (bist_data_even[1]),
    .bist_data_odd   (bist_data_odd[1]),
    .bist_mask_even  (bist_mask_even[1]),
    .bist_mask_odd   (bist_mask_odd[1]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t1_b2 (
    .clk             (clk),
    .enable          (sram_enable[6]),
    .write           (sram_write[6]),
    .address         (sram_address[6]),
    .write_data      (sram_write_data[6]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[6]),
    .bist_enable     (bist_enable[6]),
    .bist_mem_enable (bist_mem_enable[6]),
    .bist_write      (bist_write[2]),
    .bist_read       (bist_read[2]),
    .bist_address    (bist_address[26:18]),
    .bist_data_even  (bist_data_even[2]),
    .bist_data_odd   (bist_data_odd[2]),
    .bist_mask_even  (bist_mask_even[2]),
    .bist_mask_odd   (bist_mask_odd[2]),
    .bist_hold       (bist_hold)
  );

  sram_512x32 u_bank_t1_b3 (
    .clk             (clk),
    .enable          (sram_enable[7]),
    .write           (sram_write[7]),
    .address         (sram_address[7]),
    .write_data      (sram_write_data[7]),
    .hold_off        (scan_en),
    .read_data       (sram_read_data[7]),
    .bist_enable     (bist_enable[7]),
    .bist_mem_enable (bist_mem_enable[7]),
    .bist_write      (bist_write[3]),
    .bist_read       (bist_read[3]),
    .bist_address    (bist_address[35:27]),
    .bist_data_even  (bist_data_even[3]),
    .bist_data_odd   (bist_data_odd[3]),
    .bist_mask_even  (bist_mask_even[3]),
    .bist_mask_odd   (bist_mask_odd[3]),
    .bist_hold       (bist_hold)
  );

  // SIDEBAND

  // The sample's fields follow it to the capture edge. Each stage loads only behind a valid sample.
  // Stages 0 and 1 carry the steering in seven bits, and the last stage holds it decoded.
  localparam int SIDE_WIDTH = 29;

  logic [1:0]            next_x_low;
  logic                  next_y_odd;
  logic [6:0]            steer_in;
  logic [SIDE_WIDTH-1:0] side_in;
  logic [2:0]            side_valid;
  logic [SIDE_WIDTH-1:0] side_stage [2];

  // Past column or row 63 the neighbour is the pixel itself.
  assign next_x_low = (rd_xi == 6'd63) ? 2'b11 : rd_xi[1:0] + 2'd1;
  assign next_y_odd = (rd_yi == 6'd63) ? 1'b1 : ~rd_yi[0];
  assign steer_in = {rd_slot, rd_yi[0], next_y_odd, rd_xi[1:0], next_x_low};
  assign side_in = {steer_in, rd_fx, rd_fy, rd_bin, rd_first_line, rd_last_line, rd_last, rd_taint};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[1:0], rd_valid};
    end
  end

  for (genvar stage = 0; stage < 2; stage++) begin : g_side
    logic                  stage_load;
    logic [SIDE_WIDTH-1:0] stage_source;
    logic                  stage_clk;
    logic [SIDE_WIDTH-1:0] stage_data;

    if (stage == 0) begin : g_first
      assign stage_load = rd_valid;
      assign stage_source = side_in;
    end else begin : g_later
      assign stage_load = side_valid[stage - 1];
      assign stage_source = side_stage[stage - 1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_data <= '0;
      end else begin
        stage_data <= stage_source;
      end
    end

    assign side_stage[stage] = stage_data;
  end

  // LAST STAGE AND STEERING SELECTS

  // Each pixel of the 2x2 gets its own one-hot select of slot, bank and lane, so that no select bit
  // drives more than its own pixel's 12-bit AND-OR. Source {slot, row parity, pair parity, lane}
  // is the lane at cap_data[16*source +: 12].
  logic       steer_slot;
  logic       steer_y_low;
  logic       steer_y_next;
  logic [1:0] steer_x_low;
  logic [1:0] steer_x_next;
  logic       last_clk;

  logic [15:0] select_00;
  logic [15:0] select_01;
  logic [15:0] select_10;
  logic [15:0] select_11;
  logic [21:0] last_fields;

  assign {steer_slot, steer_y_low, steer_y_next, steer_x_low, steer_x_next} = side_stage[1][SIDE_WIDTH-1 -: 7];

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (side_valid[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_00 <= '0;
      select_01 <= '0;
      select_10 <= '0;
      select_11 <= '0;
      last_fields <= '0;
    end else begin
      select_00 <= 16'd1 << {steer_slot, steer_y_low, steer_x_low};
      select_01 <= 16'd1 << {steer_slot, steer_y_low, steer_x_next};
      select_10 <= 16'd1 << {steer_slot, steer_y_next, steer_x_low};
      select_11 <= 16'd1 << {steer_slot, steer_y_next, steer_x_next};
      last_fields <= side_stage[1][21:0];
    end
  end

  assign cap_valid = side_valid[2];
  assign cap_select = {select_11, select_10, select_01, select_00};
  assign {cap_fx, cap_fy, cap_bin, cap_first_line, cap_last_line, cap_last, cap_taint} = last_fields;

endmodule
