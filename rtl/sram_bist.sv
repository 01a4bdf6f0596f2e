// Memory test: March C- and a masked-write pass on the eight tile buffer SRAMs.
module sram_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER BUS FROM THE RING NODE
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         mbist_hit,
  output logic [1:0]   mbist_status,
  output logic [31:0]  mbist_rdata,

  // COMMAND PORT AND LOADER
  input  logic         engine_busy,
  input  logic         command_taken,
  input  logic         command_valid,  // cmd_valid_q: cmd_valid one cycle late
  input  logic         cmd_ready,
  output logic         mbist_block,
  input  logic         load_req,
  input  logic         load_busy,
  input  logic         load_slot,
  input  logic [1:0]   slot_full,

  // BIST PORTS, ARRAY A IN BIT A, PAIR P IN BIT OR FIELD P
  output logic [7:0]   bist_enable,
  output logic [7:0]   bist_mem_enable,
  output logic [3:0]   bist_write,
  output logic [3:0]   bist_read,
  output logic [35:0]  bist_address,
  output logic [3:0]   bist_data_even,
  output logic [3:0]   bist_data_odd,
  output logic [3:0]   bist_mask_even,
  output logic [3:0]   bist_mask_odd,
  output logic         bist_hold,

  // READ CAPTURE
  output logic         capture_enable,
  input  logic [255:0] cap_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  localparam logic [9:0] ADDR_CONTROL = 10'h020;

  // Cycles from the last operation to the edge that ends the test: two to the SRAM, then capture,
  // compare and first-failure selection.
  localparam logic [2:0] TAIL_LAST = 3'd4;

  typedef enum logic [1:0] {
    PASS_SOLID,
    PASS_CHECKER,
    PASS_MASKED
  } pass_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_LEAD,
    ENGINE_RUN,
    ENGINE_TAIL
  } engine_t;

  logic test_running;
  logic test_done;

  logic unused_write_bits;
  assign unused_write_bits = ^reg_wdata[7:4];

  // START REQUEST ON THE BUS

  // The ring node loads a request's fields four cycles before reg_valid, so a start can hold
  // cmd_ready low from the edge at which reg_valid rises. The fields stay on the bus after the
  // access, so once the start has been seen it holds cmd_ready only in its own reg_valid cycle,
  // and the running test holds it after that. A request cut short by a ring reset never raises
  // reg_valid and counts as seen after six cycles.
  logic       test_access;
  logic       control_access;
  logic       start_request;
  logic       start_seen;
  logic       start_seen_next;
  logic       start_yield;
  logic [2:0] start_wait;
  logic       start_lost;

  assign test_access = (reg_addr[9:2] == ADDR_CONTROL[9:2]);
  assign control_access = (reg_addr == ADDR_CONTROL);
  assign start_request = reg_write && control_access && reg_wdata[0];
  assign start_lost = (start_wait == 3'd6);
  assign start_seen_next = start_request && (start_seen || reg_valid || start_lost);

  // The bus fields can show a start for a long time after the access, so the gate opens only
  // while the request and start_seen differ or the wait count runs.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((start_request != start_seen) || (start_wait != 3'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_yield <= 1'b0;
      start_wait <= 3'd0;
    end else begin
      start_seen <= start_seen_next;
      start_yield <= start_seen_next;
      start_wait <= (start_request && !start_seen) ? start_wait + 3'd1 : 3'd0;
    end
  end

  assign mbist_block = (start_request && (reg_valid || !start_yield)) || test_running;

  // TILES IN FLIGHT

  // A slot counts as loading from its tile request until it is seen full, which also covers the
  // loader's last stash writes.
  logic [1:0] slot_loading;
  logic       tiles_loading;
  logic       loading_clk;

  clock_gate u_loading_gate (
    .clk         (clk),
    .enable      ((slot_loading != 2'd0) || (load_req && !load_busy) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (loading_clk)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge loading_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_loading[slot] <= 1'b0;
      end else begin
        slot_loading[slot] <= (slot_loading[slot] && !slot_full[slot])
                            || (load_req && !load_busy && (load_slot == 1'(slot)));
      end
    end
  end

  assign tiles_loading = |slot_loading;

  // REGISTER WRITES

  // A command taken at the edge before the write shows in command_taken. One waiting with
  // cmd_ready high would be taken at the write's own edge, and wins too.
  logic control_write;
  logic start_refused;
  logic settings_write;
  logic start_accept;
  logic start_empty;

  assign control_write = reg_valid && reg_write && control_access && !engine_busy && !test_running;
  assign start_refused = reg_wdata[0] && (tiles_loading || command_taken || (cmd_ready && command_valid));
  assign settings_write = control_write && !start_refused;
  assign start_accept = settings_write && reg_wdata[0];
  assign start_empty = (reg_wdata[3:1] == 3'd0) || (reg_wdata[15:8] == 8'd0);

  logic       run_solid;
  logic       run_checker;
  logic       run_masked;
  logic [7:0] array_select;
  logic       settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_solid <= 1'b1;
      run_checker <= 1'b1;
      run_masked <= 1'b1;
      array_select <= 8'hFF;
    end else begin
      run_solid <= reg_wdata[1];
      run_checker <= reg_wdata[2];
      run_masked <= reg_wdata[3];
      array_select <= reg_wdata[15:8];
    end
  end

  // OPERATION GENERATOR

  // Elements 0 to 5 are M0 to M5 of the March and element 6 is M6. The counters take the first
  // operation from the stored settings in the lead cycle, then step while the engine runs. The
  // address count always runs up and is inverted for the down elements.
  engine_t    engine_state;
  logic [2:0] tail_count;
  logic       engine_lead;
  logic       issue;
  logic       issue_last;
  logic       test_end;

  pass_t      pass;
  logic [2:0] element;
  logic [1:0] op_index;
  logic [8:0] address_count;
  logic [8:0] address;

  logic       checkerboard;
  logic       masked;
  logic       down;
  logic       op_last;
  logic       address_end;
  logic       element_end;
  logic       pass_end;
  pass_t      next_pass;
  logic       next_pass_valid;

  assign engine_lead = (engine_state == ENGINE_LEAD);
  assign issue = (engine_state == ENGINE_RUN);
  assign checkerboard = (pass == PASS_CHECKER);
  assign masked = (pass == PASS_MASKED);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign address = down ? ~address_count : address_count;
  assign address_end = (address_count == 9'd511);
  assign element_end = op_last && address_end;
  assign pass_end = element_end && ((element == 3'd5) || (element == 3'd6));
  assign issue_last = issue && pass_end && !next_pass_valid;

  always_comb begin
    case (element)
      3'd0, 3'd5: op_last = (op_index == 2'd0);
      3'd6: op_last = (op_index == 2'd2);
      default: op_last = (op_index == 2'd1);
    endcase
  end

  always_comb begin
    next_pass = PASS_MASKED;
    next_pass_valid = 1'b0;
    if (pass == PASS_SOLID && run_checker) begin
      next_pass = PASS_CHECKER;
      next_pass_valid = 1'b1;
    end else if (pass != PASS_MASKED && run_masked) begin
      next_pass_valid = 1'b1;
    end
  end

  logic generator_clk;

  clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (engine_lead || issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_SOLID;
      element <= 3'd0;
      op_index <= 2'd0;
      address_count <= 9'd0;
    end else if (engine_lead) begin
      if (run_solid) begin
        pass <= PASS_SOLID;
      end else if (run_checker) begin
        pass <= PASS_CHECKER;
      end else begin
        pass <= PASS_MASKED;
      end
      element <= (run_solid || run_checker) ? 3'd0 : 3'd6;
      op_index <= 2'd0;
      address_count <= 9'd0;
    end else begin
      op_index <= op_last ? 2'd0 : op_index + 2'd1;
      if (op_last) begin
        address_count <= address_count + 9'd1;
      end
      if (pass_end) begin
        pass <= next_pass;
        element <= (next_pass == PASS_MASKED) ? 3'd6 : 3'd0;
      end else if (element_end) begin
        element <= element + 3'd1;
      end
    end
  end

  // OPERATION WORDS

  // Every word of the test is one value on the even bits and one on the odd bits. A read carries
  // its expected word in the data values.
  logic is_write;
  logic polarity;
  logic data_even;
  logic data_odd;
  logic mask_even;
  logic mask_odd;

  always_comb begin
    case (element)
      3'd0: is_write = 1'b1;
      3'd5: is_write = 1'b0;
      3'd6: is_write = (op_index != 2'd2);
      default: is_write = op_index[0];
    endcase
  end

  always_comb begin
    case (element)
      3'd1, 3'd3: polarity = op_index[0];
      3'd2, 3'd4: polarity = !op_index[0];
      default: polarity = 1'b0;
    endcase
  end

  assign data_even = masked ? ((op_index == 2'd2) ? !address[0] : op_index[0]) : (polarity ^ (checkerboard && address[0]));
  assign data_odd = masked ? ((op_index == 2'd2) ? address[0] : op_index[0]) : (polarity ^ (checkerboard && !address[0]));
  assign mask_even = !(masked && (op_index == 2'd1) && address[0]);
  assign mask_odd = !(masked && (op_index == 2'd1) && !address[0]);

  // ENGINE

  logic hold_next;
  logic enable_next;
  logic engine_active;
  logic engine_clk;

  assign engine_active = (engine_state != ENGINE_IDLE);

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start_accept || engine_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      tail_count <= 3'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (start_accept && !start_empty) begin
            engine_state <= ENGINE_LEAD;
          end
        end
        ENGINE_LEAD: begin
          engine_state <= ENGINE_RUN;
        end
        ENGINE_RUN: begin
          tail_count <= 3'd0;
          if (issue_last) begin
            engine_state <= ENGINE_TAIL;
          end
        end
        ENGINE_TAIL: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == TAIL_LAST) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  assign test_end = (engine_state == ENGINE_TAIL) && (tail_count == TAIL_LAST);

  // A_BIST_EN is set at the channel one cycle ahead of the first A_BIST_MEN and cleared one cycle
  // after the last. bist_hold drives the SRAMs directly and keeps A_MEN low from the cycle before
  // the first change to the cycle after the second.
  assign hold_next = engine_lead || issue
                  || ((engine_state == ENGINE_TAIL) && (tail_count <= 3'd2));
  assign enable_next = engine_lead || issue
                    || ((engine_state == ENGINE_TAIL) && (tail_count == 3'd0));

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_running <= 1'b0;
      test_done <= 1'b0;
    end else begin
      test_running <= start_accept ? !start_empty : (test_running && !test_end);
      test_done <= start_accept ? start_empty : (test_done || test_end);
    end
  end

  // STREAM, FIRST REGISTER

  logic       stream_enable;
  logic       stream_mem_enable;
  logic [8:0] stream_address;
  logic       stream_write;
  logic       stream_read;
  logic       stream_data_even;
  logic       stream_data_odd;
  logic       stream_mask_even;
  logic       stream_mask_odd;
  logic [2:0] stream_element;
  logic       stream_checkerboard;
  logic       stream_loaded;      // the stream registers loaded at the last edge

  // No reset, so that A_BIST_EN only ever changes at a clock edge (see g_pair).
  always_ff @(posedge clk) begin
    stream_enable <= enable_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_mem_enable <= 1'b0;
      bist_hold <= 1'b0;
      stream_loaded <= 1'b0;
    end else begin
      stream_mem_enable <= issue;
      bist_hold <= hold_next;
      stream_loaded <= engine_active;
    end
  end

  logic stream_clk;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (engine_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_address <= 9'd0;
      stream_write <= 1'b0;
      stream_read <= 1'b0;
      stream_data_even <= 1'b0;
      stream_data_odd <= 1'b0;
      stream_mask_even <= 1'b0;
      stream_mask_odd <= 1'b0;
      stream_element <= 3'd0;
      stream_checkerboard <= 1'b0;
    end else begin
      stream_address <= address;
      stream_write <= issue && is_write;
      stream_read <= issue && !is_write;
      stream_data_even <= data_even;
      stream_data_odd <= data_odd;
      stream_mask_even <= mask_even;
      stream_mask_odd <= mask_odd;
      stream_element <= element;
      stream_checkerboard <= checkerboard;
    end
  end

  // STREAM, CHANNEL REGISTERS

  // One set per SRAM channel p, between arrays p and p + 4. The A_BIST_EN flops have no reset.
  // After rst_n they load the cleared stream_enable at the second edge, while A_MEN and A_BIST_MEN
  // are already low.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [1:0] pair_enable;      // bit 0 array p, bit 1 array p + 4
    logic [1:0] pair_mem_enable;
    logic [8:0] pair_address;
    logic       pair_write;
    logic       pair_read;
    logic       pair_data_even;
    logic       pair_data_odd;
    logic       pair_mask_even;
    logic       pair_mask_odd;
    logic       pair_clk;

    always_ff @(posedge clk) begin
      pair_enable <= {stream_enable && array_select[p + 4], stream_enable && array_select[p]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_mem_enable <= 2'b00;
      end else begin
        pair_mem_enable <= {stream_mem_enable && array_select[p + 4], stream_mem_enable && array_select[p]};
      end
    end

    // The stream registers change only at an edge after an active cycle, and the channel copies
    // them one edge later.
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (stream_loaded || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_address <= 9'd0;
        pair_write <= 1'b0;
        pair_read <= 1'b0;
        pair_data_even <= 1'b0;
        pair_data_odd <= 1'b0;
        pair_mask_even <= 1'b0;
        pair_mask_odd <= 1'b0;
      end else begin
        pair_address <= stream_address;
        pair_write <= stream_write;
        pair_read <= stream_read;
        pair_data_even <= stream_data_even;
        pair_data_odd <= stream_data_odd;
        pair_mask_even <= stream_mask_even;
        pair_mask_odd <= stream_mask_odd;
      end
    end

    assign bist_enable[p] = pair_enable[0];
    assign bist_enable[p + 4] = pair_enable[1];
    assign bist_mem_enable[p] = pair_mem_enable[0];
    assign bist_mem_enable[p + 4] = pair_mem_enable[1];
    assign bist_address[9*p +: 9] = pair_address;
    assign bist_write[p] = pair_write;
    assign bist_read[p] = pair_read;
    assign bist_data_even[p] = pair_data_even;
    assign bist_data_odd[p] = pair_data_odd;
    assign bist_mask_even[p] = pair_mask_even;
    assign bist_mask_odd[p] = pair_mask_odd;
  end

  // READ PIPELINE

  // A read leaves stream_read at edge t, is at the channel at t+1, reads at t+2, is captured at
  // t+3, compared at t+4 and selected at t+5. Its expected values and position follow it.
  logic        read_issued;
  logic        compare_enable;
  logic [3:0]  expected_even_delay;
  logic [3:0]  expected_odd_delay;
  logic [12:0] where_delay [4];  // address, element, background

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      capture_enable <= 1'b0;
      compare_enable <= 1'b0;
    end else begin
      read_issued <= stream_read;
      capture_enable <= read_issued;
      compare_enable <= capture_enable;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_even_delay <= 4'd0;
      expected_odd_delay <= 4'd0;
      for (int stage = 0; stage < 4; stage++) begin
        where_delay[stage] <= 13'd0;
      end
    end else begin
      expected_even_delay <= {expected_even_delay[2:0], stream_data_even};
      expected_odd_delay <= {expected_odd_delay[2:0], stream_data_odd};
      where_delay[0] <= {stream_address, stream_element, stream_checkerboard};
      for (int stage = 1; stage < 4; stage++) begin
        where_delay[stage] <= where_delay[stage - 1];
      end
    end
  end

  // COMPARE

  // Only the pixel bits [11:0] and [27:16] are compared. The 1.0 netlist has no capture flops for
  // the unused bits [15:12] and [31:28], and new ones would load A_DOUT.
  // Every expected word is one value on the even bits and one on the odd bits, so the expected
  // value only picks between an AND and an OR reduction. The failing bits are XORed with it a
  // stage later.
  logic        expected_even;
  logic        expected_odd;
  logic [7:0]  mismatch;
  logic [23:0] pixel_bits [8];

  assign expected_even = expected_even_delay[2];
  assign expected_odd = expected_odd_delay[2];

  for (genvar array = 0; array < 8; array++) begin : g_compare
    logic [11:0] even_bits;
    logic [11:0] odd_bits;
    logic        even_wrong;
    logic        odd_wrong;

    assign pixel_bits[array] = {cap_data[32*array + 16 +: 12], cap_data[32*array +: 12]};

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
      assign even_bits[bit_index] = pixel_bits[array][2*bit_index];
      assign odd_bits[bit_index] = pixel_bits[array][2*bit_index + 1];
    end

    assign even_wrong = expected_even ? (even_bits != 12'hFFF) : (even_bits != 12'h000);
    assign odd_wrong = expected_odd ? (odd_bits != 12'hFFF) : (odd_bits != 12'h000);
    assign mismatch[array] = compare_enable && array_select[array] && (even_wrong || odd_wrong);
  end

  // Lowest failing array by a tree of two-way choices.
  logic [23:0] bits_of_two [4];   // arrays 2i and 2i + 1
  logic [23:0] bits_of_four [2];  // arrays 4i to 4i + 3
  logic [23:0] first_bits;

  for (genvar index = 0; index < 4; index++) begin : g_two
    assign bits_of_two[index] = mismatch[2*index] ? pixel_bits[2*index] : pixel_bits[2*index + 1];
  end

  assign bits_of_four[0] = (mismatch[1:0] != 2'd0) ? bits_of_two[0] : bits_of_two[1];
  assign bits_of_four[1] = (mismatch[5:4] != 2'd0) ? bits_of_two[2] : bits_of_two[3];
  assign first_bits = (mismatch[3:0] != 4'd0) ? bits_of_four[0] : bits_of_four[1];

  logic unused_lane_bits;
  assign unused_lane_bits = ^{cap_data[255:252], cap_data[239:236], cap_data[223:220], cap_data[207:204],
                              cap_data[191:188], cap_data[175:172], cap_data[159:156], cap_data[143:140],
                              cap_data[127:124], cap_data[111:108], cap_data[95:92], cap_data[79:76],
                              cap_data[63:60], cap_data[47:44], cap_data[31:28], cap_data[15:12]};

  logic [7:0]  compare_fail;
  logic [23:0] compare_bits;
  logic        compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_fail <= 8'd0;
    end else begin
      compare_fail <= mismatch;
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_bits <= 24'd0;
    end else begin
      compare_bits <= first_bits;
    end
  end

  // FAILURE RECORD

  logic [7:0]  fail_flags;
  logic        fail_recorded;
  logic [2:0]  fail_array;
  logic        fail_background;
  logic [2:0]  fail_element;
  logic [8:0]  fail_address;
  logic [23:0] fail_bits;       // bits [27:16] and [11:0]
  logic        any_fail;
  logic        first_fail;
  logic [2:0]  lowest_array;

  assign any_fail = (compare_fail != 8'd0);
  assign first_fail = any_fail && !fail_recorded;

  always_comb begin
    lowest_array = 3'd0;
    for (int array = 7; array >= 0; array--) begin
      if (compare_fail[array]) begin
        lowest_array = 3'(array);
      end
    end
  end

  logic flags_clk;
  logic record_clk;

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (start_accept || any_fail || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (start_accept || first_fail || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= 8'd0;
    end else if (start_accept) begin
      fail_flags <= 8'd0;
    end else begin
      fail_flags <= fail_flags | compare_fail;
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_recorded <= 1'b0;
      fail_array <= 3'd0;
      fail_background <= 1'b0;
      fail_element <= 3'd0;
      fail_address <= 9'd0;
      fail_bits <= 24'd0;
    end else if (start_accept) begin
      fail_recorded <= 1'b0;
      fail_array <= 3'd0;
      fail_background <= 1'b0;
      fail_element <= 3'd0;
      fail_address <= 9'd0;
      fail_bits <= 24'd0;
    end else begin
      fail_recorded <= 1'b1;
      fail_array <= lowest_array;
      {fail_address, fail_element, fail_background} <= where_delay[3];
      fail_bits <= compare_bits ^ {12{expected_odd_delay[3], expected_even_delay[3]}};
    end
  end

  // REGISTER READS AND STATUS

  logic [31:0] read_word;
  logic [1:0]  access_status;

  always_comb begin
    case (reg_addr[1:0])
      2'd0: read_word = {16'd0, array_select, 4'd0, run_masked, run_checker, run_solid, 1'b0};
      2'd1: read_word = {16'd0, fail_flags, 5'd0, fail_flags != 8'd0, test_done, test_running};
      2'd2: read_word = {7'd0, fail_address, 8'd0, fail_element, fail_background, fail_array, fail_recorded};
      default: read_word = {4'd0, fail_bits[23:12], 4'd0, fail_bits[11:0]};
    endcase
  end

  // A write while the engine is busy gets status 1 at any address, as in the 1.0 decode.
  always_comb begin
    access_status = STATUS_OK;
    if (reg_write) begin
      if (engine_busy) begin
        access_status = STATUS_BUSY;
      end else if (reg_addr[1:0] != 2'd0) begin
        access_status = STATUS_REFUSED;
      end else if (test_running || start_refused) begin
        access_status = STATUS_BUSY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_hit <= 1'b0;
    end else begin
      mbist_hit <= reg_valid && test_access;
    end
  end

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (reg_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_rdata <= 32'd0;
      mbist_status <= STATUS_OK;
    end else begin
      mbist_rdata <= (test_access && !reg_write) ? read_word : 32'd0;
      mbist_status <= access_status;
    end
  end

endmodule
