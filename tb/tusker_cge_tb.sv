`timescale 1ns/1ps

module tusker_cge_tb;

  // BENCH CONSTANTS
  localparam int     FILL_LATENCY = 10;  // tile's last beat to its first sample issue, in clk cycles
  localparam real    RING_PERIOD_NS = 40.0;
  localparam real    RESET_NS = 160.0;   // minimum length of either reset
  localparam int     ERROR_LIMIT = 10;
  localparam real    DRIVE_SKEW_NS = 0.1;  // inputs change just after the clock edge that sampled them
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h008;

  // SETTINGS FROM PLUSARGS
  string  test_name = "cases";
  string  case_list = "";
  real    period_ns = 8.51;
  real    ring_phase_ns = 3.17;
  longint timeout_us = 3000;
  longint seed = 1;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [127:0] tile_tdata = '0;
  logic [1:0]   tile_tuser = '0;
  logic         tile_tvalid = 1'b0;
  logic         tile_tlast = 1'b0;
  logic         tile_tready;
  logic         tile_req_valid;
  logic [1:0]   tile_req_tag;
  logic [11:0]  tile_req_x;
  logic [11:0]  tile_req_y;
  logic         tile_req_ready = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_ready;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         result_last;
  logic         result_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  tusker_cge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tile_tdata     (tile_tdata),
    .tile_tuser     (tile_tuser),
    .tile_tvalid    (tile_tvalid),
    .tile_tlast     (tile_tlast),
    .tile_tready    (tile_tready),
    .tile_req_valid (tile_req_valid),
    .tile_req_tag   (tile_req_tag),
    .tile_req_x     (tile_req_x),
    .tile_req_y     (tile_req_y),
    .tile_req_ready (tile_req_ready),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERROR COUNT AND RANDOM NUMBERS
  int          error_count = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void report_error(input string text);
    if (error_count >= ERROR_LIMIT) begin
      return;
    end
    error_count++;
    $display("MISMATCH at %0.1f ns: %s", $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches, stopping", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("%0.1f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic int random_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:32] % 100);
  endfunction

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  `include "synthetic_frame.svh"
  `include "frame_store_dma.svh"
  `include "inspection_sequencer.svh"
  `include "ring_master.svh"
  `include "case_runner.svh"
  `include "memory_test.svh"

  // PORTS QUIET IN RESET
  always @(negedge clk) begin
    if (!rst_n && (tile_tready || tile_req_valid || cmd_ready || result_valid)) begin
      report_error($sformatf("rst_n asserted but tile_tready %b, tile_req_valid %b, cmd_ready %b, result_valid %b",
                             tile_tready, tile_req_valid, cmd_ready, result_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid) begin
      report_error("ring_out_valid is high while ring_rst_n is asserted");
    end
  end

  // RESETS
  task automatic engine_reset(input real length_ns);
    rst_n = 1'b0;
    tags_issued = 0;
    if (dma_reset_with_engine) begin
      fork
        dma_drop_all();
      join_none
    end
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The ring master shares ring_rst_n and stays silent for 8 ring_clk cycles after it.
  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    ring_in_valid <= #(DRIVE_SKEW_NS) 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Read only the given bits of a register.
  task automatic ring_read_bits(input logic [9:0] address, input logic [31:0] mask,
                                input logic [31:0] expected);
    int status;
    logic [31:0] data;
    bit answered;
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (!answered || status != RING_STATUS_OK) begin
      report_error($sformatf("ring: read %03h answered %0d status %0d", address, answered, status));
    end else if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("ring: read %03h = %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] model_invalid_header(input logic [7:0] tag);
    return {4'hF, 4'h0, tag, 8'h00, 2'b00, 6'b01_0000};
  endfunction

  // CASE LIST
  string case_paths [$];

  function automatic void split_case_list();
    string path;
    path = "";
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list[i] == ",") begin
        case_paths.push_back(path);
        path = "";
      end else begin
        path = {path, string'(case_list[i])};
      end
    end
    if (path.len() > 0) begin
      case_paths.push_back(path);
    end
  endfunction

  string test_list [$];

  function automatic void split_test_list();
    string name;
    name = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
  endfunction

  task automatic execute_all_cases();
    foreach (case_paths[i]) begin
      execute_case(case_paths[i]);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    figures_enabled = 1'b1;
    execute_all_cases();
    figures_enabled = 1'b0;
    print_figures();

    // the last run again, on arrays that the memory test left full of its patterns
    memory_test_phase();
    repeat_last_run("run after the memory test", 8'h13);
  endtask

  // STREAM FAULTS
  task automatic test_stream_errors();
    execute_all_cases();

    stale_beats_next = 37;
    expect_stream_error = 1'b1;
    repeat_last_run("stale-tag beats before a tile", 8'hA1);

    early_tlast_next = 300;
    repeat_last_run("tlast on beat 300", 8'hA2);

    late_tlast_next = 1'b1;
    repeat_last_run("tlast after beat 512", 8'hA3);

    // the flag is per run, so a clean run after the faults is clean again
    expect_stream_error = 1'b0;
    dma_gap_percent = 35;
    request_stall_percent = 40;
    dma_latency = 1;
    repeat_last_run("gaps and request stalls", 8'hA4);
    dma_gap_percent = 0;
    request_stall_percent = 0;
    dma_latency = 8;
  endtask

  // BUSY ENGINE
  task automatic test_busy();
    result_word_t first_words [$];
    result_word_t second_words [$];
    logic [31:0] first_expected [$];
    logic [31:0] second_expected [$];
    logic [31:0] threshold;
    longint first_last_cycle;
    int first_request;

    backpressure_percent = 50;
    execute_all_cases();
    threshold = shadow.exists(ADDR_THRESHOLD) ? shadow[ADDR_THRESHOLD] : 32'h0;

    // a second command waits until the first run's last word is taken
    wait_dma_idle();
    set_frame(last_frame);
    first_expected = last_expected;
    first_expected[0][23:16] = 8'hB1;
    second_expected = last_expected;
    second_expected[0][23:16] = 8'hB2;
    first_request = request_count;
    send_command({last_command[31:8], 8'hB1});
    fork
      begin
        send_command({last_command[31:8], 8'hB2});
      end
      begin
        collect_result(first_words, run_limit_cycles(32, 4));
        first_last_cycle = result_last_cycle;
      end
      begin
        // a ring write during the run is refused, a read is served
        repeat (20) @(posedge clk);
        ring_write(ADDR_THRESHOLD, threshold ^ 32'h0000_0155, RING_STATUS_BUSY);
        ring_read(ADDR_THRESHOLD, threshold, RING_STATUS_OK);
        ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0005);
      end
    join
    if (command_accept_cycle <= first_last_cycle) begin
      report_error($sformatf("second command taken at cycle %0d, before the first result_last at %0d",
                             command_accept_cycle, first_last_cycle));
    end
    compare_result("first of two commands", first_words, first_expected);
    collect_result(second_words, run_limit_cycles(32, 4));
    compare_result("command sent while busy", second_words, second_expected);
    compare_tiles("first of two commands", first_request, last_tiles.size(), last_tiles);
    compare_tiles("command sent while busy", first_request + last_tiles.size(),
                  request_count - first_request - last_tiles.size(), last_tiles);
    ring_read(ADDR_THRESHOLD, threshold, RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0007, 32'h0000_0006);
    backpressure_percent = 0;
  endtask

  // ENGINE RESET
  task automatic recover_after_engine_reset(input string label);
    logic [31:0] expected [$];

    wait_dma_idle();
    result_queue.delete();
    ring_read_bits(ADDR_ID, 32'hFFFF_0000, 32'h7C6E_0000);
    read_back_shadow(1'b1);
    expected.push_back(model_invalid_header(8'hC0));
    run_and_check({label, ": run before the model is rewritten"}, {4'h1, 20'h0, 8'hC0}, expected, '{});
    restore_shadow();
    repeat_last_run({label, ": run after the model is rewritten"}, 8'hC8);
  endtask

  task automatic test_engine_reset();
    logic [31:0] command;
    execute_all_cases();
    command = last_command;

    // mid-tile at beat 200 with a second request accepted; the DMA still owes both tiles
    note("rst_n at beat 200 with a refused ring write before it");
    dma_reset_with_engine = 1'b0;
    wait_dma_idle();
    set_frame(last_frame);
    send_command({command[31:8], 8'hC1});
    ring_write(ADDR_THRESHOLD, 32'h0000_0BAD, RING_STATUS_BUSY);
    wait_for_beat(200, 2);
    engine_reset(RESET_NS);
    recover_after_engine_reset("rst_n at beat 200");

    // in the cycle of a tile request handshake, before and after its clock edge
    for (int variant = 0; variant < 3; variant++) begin
      note($sformatf("rst_n at a tile request handshake, variant %0d", variant));
      dma_reset_with_engine = (variant != 2);
      wait_dma_idle();
      set_frame(last_frame);
      request_stall_percent = 100;
      send_command({command[31:8], 8'hC2 + 8'(variant)});
      while (!tile_req_valid) begin
        @(posedge clk);
      end
      request_stall_percent = 0;
      do begin
        @(negedge clk);
      end while (!(tile_req_valid && tile_req_ready));
      if (variant == 0) begin
        #1.0;
      end else begin
        @(posedge clk);
        #0.1;
      end
      engine_reset(RESET_NS);
      recover_after_engine_reset($sformatf("rst_n at a tile request handshake, variant %0d", variant));
    end
    dma_reset_with_engine = 1'b1;

    // a command in the first cycle after rst_n ends
    note("command in the first cycle after rst_n");
    rst_n = 1'b0;
    tags_issued = 0;
    #(RESET_NS);
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b1;
    cmd_data <= #(DRIVE_SKEW_NS) {4'h1, 20'h0, 8'hC7};
    rst_n = 1'b1;
    recover_after_first_cycle_command("command in the first cycle after rst_n", cycle);
  endtask

  // The reset synchronizer holds the port off for the first two clock edges after release.
  task automatic recover_after_first_cycle_command(input string label, input longint release_cycle);
    result_word_t words [$];
    logic [31:0] expected [$];
    do begin
      @(posedge clk);
    end while (!(cmd_ready && cmd_valid));
    if (cycle - release_cycle < 2) begin
      report_error($sformatf("%s: taken on clock edge %0d after release", label, cycle - release_cycle));
    end
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b0;
    collect_result(words, 2000);
    expected.push_back(model_invalid_header(8'hC7));
    compare_result(label, words, expected);
    restore_shadow();
    repeat_last_run({label, ": run after the model is rewritten"}, 8'hC8);
  endtask

  // Wait until the DMA streams the given beat with the given number of tiles owed.
  task automatic wait_for_beat(input int beat, input int owed);
    longint deadline;
    deadline = cycle + 200000;
    while (!(streaming_number >= 0 && streaming_beat == beat && dma_queue.size() >= owed)) begin
      if (cycle > deadline) begin
        report_error($sformatf("never reached beat %0d with %0d tiles owed", beat, owed));
        return;
      end
      @(posedge clk);
    end
    note($sformatf("DMA at tile %0d beat %0d with %0d tiles owed", streaming_number, beat, dma_queue.size()));
  endtask

  // RING RESET
  task automatic test_ring_reset();
    ring_frame_t frame;
    logic [31:0] threshold;

    execute_all_cases();
    threshold = shadow.exists(ADDR_THRESHOLD) ? shadow[ADDR_THRESHOLD] : 32'h0;

    // mid-frame: the cut frame is dropped whole and the model is intact
    frame = make_frame(8'h00, 1'b1, ADDR_THRESHOLD, threshold ^ 32'h0000_0AAA);
    fork
      ring_send(frame);
      begin
        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.3);
        ring_reset(RESET_NS);
      end
    join
    expect_no_ring_frames("ring_rst_n in mid-frame");
    read_back_shadow(1'b0);

    // ring_rst_n alone at every clk offset of the handshake
    sweep_mailbox(RESET_RING, threshold);
    ring_write(ADDR_THRESHOLD, threshold, RING_STATUS_OK);
    read_back_shadow(1'b0);
    ring_read_bits(ADDR_STATUS, 32'h0000_0007, 32'h0000_0002);

    // a frame in the first ring_clk cycle after release is dropped whole
    ring_rst_n = 1'b0;
    ring_in_valid <= #(DRIVE_SKEW_NS) 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send(make_frame(8'h00, 1'b1, ADDR_THRESHOLD, 32'h0000_0777));
    repeat (40) @(posedge ring_clk);
    expect_no_ring_frames("frame in the first cycle after ring_rst_n");
    read_back_shadow(1'b0);

    repeat_last_run("run after the ring resets", 8'hD1);

    // a run goes on through ring_rst_n and sends its result
    fork
      repeat_last_run("ring_rst_n during a run", 8'hD2);
      begin
        repeat (400) @(posedge clk);
        ring_reset(RESET_NS);
      end
    join
    read_back_shadow(1'b0);
  endtask

  task automatic expect_no_ring_frames(input string label);
    repeat (20) @(posedge ring_clk);
    while (ring_received.size() > 0) begin
      ring_frame_t frame;
      frame = ring_take();
      report_error($sformatf("%s: unexpected ring frame %s", label, frame_text(frame)));
    end
  endtask

  task automatic measure_ring_write(input logic [31:0] value, output longint cycles);
    longint start;
    ring_frame_t response;
    bit received;
    ring_send(make_frame(8'h00, 1'b1, ADDR_THRESHOLD, value));
    start = cycle;
    ring_receive(response, received);
    cycles = cycle - start;
    if (!received || response[0] != 8'h80) begin
      report_error("ring: reference write failed");
    end
  endtask

  // Write, then reset the given number of clk cycles after the frame ends: the ring side (1),
  // the clk side (2) or both (3).
  localparam int RESET_RING = 1;
  localparam int RESET_ENGINE = 2;
  localparam int RESET_BOTH = 3;

  int sweep_answered = 0;
  int sweep_aborted = 0;
  int sweep_written = 0;

  task automatic reset_during_access(input int domains, input bit read_access, input logic [31:0] value,
                                     input longint offset, input logic [31:0] previous);
    ring_frame_t response;
    bit received;
    int status;
    logic [31:0] data;
    bit answered;
    string label;

    label = $sformatf("reset %0d at clk offset %0d of a %s", domains, offset, read_access ? "read" : "write");
    ring_send(make_frame(8'h00, !read_access, ADDR_THRESHOLD, value));
    repeat (offset) @(posedge clk);
    #(period_ns * 0.3);
    case (domains)
      RESET_RING:   ring_reset(RESET_NS);
      RESET_ENGINE: engine_reset(RESET_NS);
      default: begin
        fork
          engine_reset(RESET_NS);
          ring_reset(RESET_NS);
        join
      end
    endcase

    // the clk side alone answers every access, with status 0 or 3
    if (domains == RESET_ENGINE) begin
      ring_receive(response, received);
      if (!received) begin
        report_error({label, ": no response"});
      end
    end else begin
      received = ring_received.size() > 0;
      if (received) begin
        response = ring_take();
      end
    end
    // an aborted access returns the request's data, a read that was done returns the register
    if (received) begin
      logic [31:0] data_expected;
      data_expected = (read_access && response[0] == 8'h80) ? previous : value;
      if ((response[0] != 8'h80 && !(domains == RESET_ENGINE && response[0] == 8'h83))
          || response != make_frame(response[0], !read_access, ADDR_THRESHOLD, data_expected)) begin
        report_error($sformatf("%s: response %s", label, frame_text(response)));
      end
      sweep_aborted += (response[0] == 8'h83);
    end
    if (ring_received.size() > 0) begin
      report_error($sformatf("%s: %0d extra frames", label, ring_received.size()));
      ring_received.delete();
      ring_received_start.delete();
    end
    sweep_answered += received;

    // the write ran once or not at all, and rst_n leaves the reset value
    ring_access(1'b0, ADDR_THRESHOLD, 32'h0, status, data, answered);
    if (!answered || status != RING_STATUS_OK) begin
      report_error($sformatf("%s: read-back answered %0d status %0d", label, answered, status));
    end else if (domains != RESET_RING && data !== 32'h0) begin
      report_error($sformatf("%s: register holds %08h after rst_n", label, data));
    end else if (domains == RESET_RING && received && data !== value) begin
      report_error($sformatf("%s: write acknowledged but register holds %08h", label, data));
    end else if (domains == RESET_RING && data !== value && data !== previous) begin
      report_error($sformatf("%s: register holds %08h, neither %08h nor %08h", label, data, previous, value));
    end
    sweep_written += (data === value);

    if (domains == RESET_RING) begin
      ring_read(ADDR_CALIPER, shadow[ADDR_CALIPER], RING_STATUS_OK);
      ring_read(ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1], RING_STATUS_OK);
      ring_read_bits(ADDR_STATUS, 32'h0000_0006, 32'h0000_0002);
    end else begin
      ring_read_bits(ADDR_STATUS, 32'h0000_0007, 32'h0000_0000);
    end
  endtask

  // Sweep a reset over every clk cycle of a mailbox write, and a little past its response.
  task automatic sweep_mailbox(input int domains, input logic [31:0] previous);
    longint handshake_cycles;
    measure_ring_write(previous, handshake_cycles);
    sweep_answered = 0;
    sweep_aborted = 0;
    sweep_written = 0;
    for (longint offset = 0; offset <= handshake_cycles + 2; offset++) begin
      bit read_access;
      if (offset > 0 && domains != RESET_RING) begin
        ring_write(ADDR_THRESHOLD, previous, RING_STATUS_OK);
      end
      read_access = (domains != RESET_RING) && offset[0];
      reset_during_access(domains, read_access, previous ^ 32'(offset + 1), offset, previous);
    end
    note($sformatf("reset %0d swept over %0d clk offsets of an access: %0d answered, %0d aborted, %0d written",
                   domains, handshake_cycles + 3, sweep_answered, sweep_aborted, sweep_written));
  endtask

  // BOTH RESETS
  task automatic test_reset_lengths();
    execute_all_cases();

    // ring_rst_n alone at its minimum length: model intact
    ring_reset(RESET_NS);
    read_back_shadow(1'b0);
    repeat_last_run("after ring_rst_n alone", 8'hE1);

    // rst_n alone at its minimum length: model gone
    engine_reset(RESET_NS);
    recover_after_engine_reset("rst_n alone");

    // both together in mid-run
    wait_dma_idle();
    set_frame(last_frame);
    send_command({last_command[31:8], 8'hE2});
    repeat (700) @(posedge clk);
    fork
      engine_reset(RESET_NS);
      ring_reset(RESET_NS);
    join
    recover_after_engine_reset("both resets in mid-run");

    // a request for this node while the clk domain is held in reset is aborted
    note("ring read while rst_n is held");
    rst_n = 1'b0;
    tags_issued = 0;
    begin
      ring_frame_t response;
      bit received;
      ring_send(make_frame(8'h00, 1'b0, ADDR_THRESHOLD, 32'h5A5A_1234));
      ring_receive(response, received);
      if (!received || response != make_frame(8'h83, 1'b0, ADDR_THRESHOLD, 32'h5A5A_1234)) begin
        report_error($sformatf("ring read in rst_n answered %s", received ? frame_text(response) : "nothing"));
      end
    end
    rst_n = 1'b1;

    // rst_n alone and both resets at every clk offset of a mailbox access
    sweep_mailbox(RESET_ENGINE, 32'h0000_0123);
    sweep_mailbox(RESET_BOTH, 32'h0000_0123);
    recover_after_engine_reset("mailbox reset sweeps");
  endtask

  // RING AND TABLE
  task automatic test_forwarding();
    int status;
    logic [31:0] id;
    bit answered;
    bit first_answered;

    ring_forwarding_check();
    execute_all_cases();

    ring_access(1'b0, ADDR_ID, 32'h0, status, id, answered);
    // twice, because the second overrun needs the first one's response to have cleared
    note("second request while one is pending");
    ring_overrun_check(id, 0, first_answered);
    ring_overrun_check(id, 0, first_answered);
    ring_overrun_sweep(id);
    note("valid bit of every caliper entry");
    valid_bit_walk(int'(id[15:0]));
  endtask

  // Every entry is written legal, then word 0 of each in turn must clear the model's valid state
  // and word 1 must restore it.
  task automatic valid_bit_walk(input int calipers);
    logic [31:0] word0;
    logic [31:0] word1;

    for (int i = 0; i < calipers; i++) begin
      word0 = {6'd63, 8'd64, 18'(32'h8000 + 64 * i)};
      word1 = {2'd0, 4'd7, 8'd0, 18'(32'h8000 + 32 * i)};
      ring_write(ADDR_CALIPER + 10'(2 * i), word0, RING_STATUS_OK);
      ring_write(ADDR_CALIPER + 10'(2 * i + 1), word1, RING_STATUS_OK);
    end
    ring_write(ADDR_CONFIG, 32'(calipers) << 8, RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002);

    for (int i = 0; i < calipers; i++) begin
      word0 = {6'd63, 8'd64, 18'(32'h8000 + 64 * i)};
      word1 = {2'd0, 4'd7, 8'd0, 18'(32'h8000 + 32 * i)};
      ring_write(ADDR_CALIPER + 10'(2 * i), word0, RING_STATUS_OK);
      ring_read_bits(ADDR_STATUS, 32'h0000_0003, 32'h0000_0000);
      ring_write(ADDR_CALIPER + 10'(2 * i + 1), word1, RING_STATUS_OK);
      ring_read_bits(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002);
    end
  endtask

  // EDGE POINT READOUT
  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0004;
  localparam int          RELATION_REACH = 3;   // access cycles each side of the command cycle
  localparam int          CALIBRATE_FIRST = 8;  // command edges after the aligned ring_clk edge
  localparam int          CALIBRATE_LAST = 120;

  string edge_case = "";

  // Valid runs since rst_n, counted at the result port. The run count field follows it mod 16.
  int header_runs = 0;
  bit header_next = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      header_runs = 0;
      header_next = 1'b1;
    end else if (result_valid && result_ready) begin
      if (header_next && result_data[31:28] != 4'hF) begin
        header_runs++;
      end
      header_next = result_last;
    end
  end

  // The word that the case read after its last run, with the run count of the runs seen since.
  function automatic logic [31:0] edge_expected(input logic [9:0] address);
    logic [31:0] word;
    if (!edge_words.exists(int'(address))) begin
      report_error($sformatf("no edge point word of %03h in the case", address));
      return 32'h0;
    end
    word = edge_words[int'(address)];
    word[29:26] = 4'(header_runs);
    return word;
  endfunction

  function automatic int edge_word_count();
    return edge_words.size();
  endfunction

  // The edge runs use a short case. After another test of the same run they start from rst_n, so
  // that the case's run count and points hold again.
  task automatic edge_start(input string label);
    note(label);
    if (runs_done == 0) begin
      execute_all_cases();
    end else if (edge_case.len() == 0) begin
      report_error({label, ": no +edge_case for an edge run after another test"});
    end else begin
      wait_dma_idle();
      engine_reset(RESET_NS);
      // rst_n falls and rises on timed delays, which can end on a ring_clk edge
      @(negedge ring_clk);
      shadow.delete();
      edge_words.delete();
      result_queue.delete();
      execute_case(edge_case);
    end
    if (edge_word_count() == 0) begin
      report_error({label, ": the case read no edge point word"});
    end
  endtask

  task automatic read_edge_words(input int first, input int last, input string label);
    for (int i = first; i <= last; i++) begin
      ring_read(ADDR_EDGE + 10'(i), edge_expected(ADDR_EDGE + 10'(i)), RING_STATUS_OK);
    end
    note($sformatf("%s: edge point words %0d to %0d read with run count %0d", label, first, last, header_runs % 16));
  endtask

  // Reads while a run goes: refused with status 1 and data 0, leaving STATUS[2] as it was.
  task automatic test_edge_busy();
    int words;
    edge_start("edge point reads and writes while busy");
    words = edge_word_count();
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0007, 32'h0000_0002);

    fork
      repeat_last_run("run with edge point accesses", 8'h91);
      begin
        do begin
          @(posedge clk);
        end while (!(cmd_valid && cmd_ready));
        repeat (4) @(posedge clk);
        ring_read(ADDR_EDGE, 32'h0, RING_STATUS_BUSY);
        ring_read(ADDR_EDGE + 10'(words - 1), 32'h0, RING_STATUS_BUSY);
        ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0001);
        ring_read(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD], RING_STATUS_OK);
        ring_read(ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1], RING_STATUS_OK);
        ring_write(ADDR_EDGE + 10'd1, 32'hFFFF_FFFF, RING_STATUS_BUSY);
        ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0005);
        ring_read(ADDR_EDGE + 10'd1, 32'h0, RING_STATUS_BUSY);
        ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0005);
      end
    join

    read_edge_words(0, words - 1, "after the run");
    ring_read_bits(ADDR_STATUS, 32'h0000_0007, 32'h0000_0006);
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0007, 32'h0000_0002);
  endtask

  // Wait for a ring_clk edge in a fixed part of the clk period, with cmd_ready at the given level.
  // An access started there reaches the register file a fixed number of clk edges later.
  task automatic align_to_clk(input bit ready);
    real phase;
    do begin
      @(posedge ring_clk);
      phase = ($realtime - period_ns / 2.0) / period_ns;
      phase = phase - $floor(phase);
    end while (phase < 0.25 || phase > 0.45 || cmd_ready !== ready);
  endtask

  // One ring access started on an aligned ring_clk edge, with the last run repeated so that its
  // command is taken on the given clk edge after it. THRESHOLD is written with its own value.
  task automatic sweep_trial(input bit reference, input int edge_number, input logic [9:0] address,
                             output int status, output logic [31:0] data);
    longint label;
    bit answered;
    string name;

    name = $sformatf("%s with the command %0d edges after the ring edge",
                     reference ? "THRESHOLD write" : $sformatf("read %03h", address), edge_number);
    wait_dma_idle();
    align_to_clk(!(edge_number & 1));
    label = cycle;
    command_accept_cycle = -1;
    fork
      begin
        ring_access(reference, reference ? ADDR_THRESHOLD : address, reference ? shadow[ADDR_THRESHOLD] : 32'h0,
                    status, data, answered);
        if (!answered) begin
          report_error({name, ": no response"});
        end
      end
      begin
        while (cycle < label + edge_number - 1) begin
          @(posedge clk);
        end
        repeat_last_run(name, 8'(8'h40 + edge_number));
      end
    join
    if (command_accept_cycle - label != edge_number) begin
      report_error($sformatf("%s: command taken %0d edges after the ring edge", name, command_accept_cycle - label));
    end
  endtask

  function automatic bit write_done(input int status, input string name);
    if (status != RING_STATUS_OK && status != RING_STATUS_BUSY) begin
      report_error($sformatf("%s: status %0d", name, status));
    end
    return status == RING_STATUS_OK;
  endfunction

  // The bench sees no cycle inside the design, so the cycle in which an access meets the command
  // is found from a THRESHOLD write, which is done up to and including the command cycle and
  // refused after it. The write is placed on the same aligned ring_clk edge as each read.
  task automatic test_edge_sweep();
    int status;
    logic [31:0] data;
    int low;
    int high;
    int boundary;
    int words;
    bit seen [int];
    string text;

    edge_start("edge point reads swept over the cycle a command is taken");
    words = edge_word_count();

    low = CALIBRATE_FIRST;
    high = CALIBRATE_LAST;
    sweep_trial(1'b1, low, ADDR_THRESHOLD, status, data);
    if (write_done(status, "calibration")) begin
      report_error($sformatf("THRESHOLD write done with the command %0d edges after the ring edge", low));
    end
    sweep_trial(1'b1, high, ADDR_THRESHOLD, status, data);
    if (!write_done(status, "calibration")) begin
      report_error($sformatf("THRESHOLD write refused with the command %0d edges after the ring edge", high));
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      sweep_trial(1'b1, middle, ADDR_THRESHOLD, status, data);
      if (write_done(status, "calibration")) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    boundary = high;
    note($sformatf("an access started on the aligned ring edge meets a command taken %0d edges later", boundary));

    // relation: access cycle less command cycle
    text = "";
    for (int edge_number = boundary - RELATION_REACH; edge_number <= boundary + RELATION_REACH; edge_number++) begin
      int relation;
      logic [9:0] address;
      logic [31:0] previous;
      bit done;

      sweep_trial(1'b1, edge_number, ADDR_THRESHOLD, status, data);
      done = write_done(status, "reference");
      relation = boundary - edge_number;
      if (done != (relation <= 0)) begin
        report_error($sformatf("THRESHOLD write with the command %0d edges after the ring edge: status %0d, expected %0d",
                               edge_number, status, relation <= 0 ? RING_STATUS_OK : RING_STATUS_BUSY));
        continue;
      end

      address = ADDR_EDGE + 10'((edge_number - boundary + RELATION_REACH) % words);
      previous = edge_expected(address);
      sweep_trial(1'b0, edge_number, address, status, data);
      if (relation <= 0 && (status != RING_STATUS_OK || data !== previous)) begin
        report_error($sformatf("read %03h at relation %0d: status %0d data %08h, expected status 0 and %08h",
                               address, relation, status, data, previous));
      end else if (relation > 0 && (status != RING_STATUS_BUSY || data !== 32'h0)) begin
        report_error($sformatf("read %03h at relation %0d: status %0d data %08h, expected status 1 and 0",
                               address, relation, status, data));
      end
      seen[relation] = 1'b1;
      text = {text, $sformatf(" %0d:%0d", relation, status)};
    end
    note($sformatf("edge point read, relation and status:%s", text));
    for (int relation = -RELATION_REACH; relation <= RELATION_REACH; relation++) begin
      if (!seen.exists(relation)) begin
        report_error($sformatf("no edge point read met the command at relation %0d", relation));
      end
    end
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    read_edge_words(0, words - 1, "after the sweep");
  endtask

  // A readout cut by a run shows the old run count before it and the new one after it.
  task automatic test_edge_interrupt();
    int words;
    int split;
    bit counts [int];

    edge_start("edge point readout interrupted by a run");
    words = edge_word_count();
    split = words / 2 + 1;
    for (int i = 0; i < split; i++) begin
      read_counted(ADDR_EDGE + 10'(i), counts);
    end
    repeat_last_run("run in the middle of a readout", 8'h93);
    for (int i = split; i < words; i++) begin
      read_counted(ADDR_EDGE + 10'(i), counts);
    end
    for (int i = 0; i < split; i++) begin
      read_counted(ADDR_EDGE + 10'(i), counts);
    end
    if (counts.size() != 2) begin
      report_error($sformatf("readout around a run showed %0d run counts, expected 2", counts.size()));
    end
    note($sformatf("%0d words before the run, %0d after it, %0d run counts seen", split, words, counts.size()));
  endtask

  task automatic read_counted(input logic [9:0] address, ref bit counts [int]);
    int status;
    logic [31:0] data;
    logic [31:0] expected;
    bit answered;
    expected = edge_expected(address);
    ring_access(1'b0, address, 32'h0, status, data, answered);
    if (!answered || status != RING_STATUS_OK || data !== expected) begin
      report_error($sformatf("read %03h answered %0d status %0d data %08h, expected %08h", address, answered, status,
                             data, expected));
    end
    counts[int'(data[29:26])] = 1'b1;
  endtask

  // ring_rst_n alone keeps every word, rst_n alone clears every word and the run count.
  task automatic test_edge_resets();
    int words;
    edge_start("edge point words through each reset alone");
    words = edge_word_count();

    ring_reset(RESET_NS);
    read_edge_words(0, words - 1, "after ring_rst_n");

    engine_reset(RESET_NS);
    @(negedge ring_clk);
    for (int i = 0; i < words; i++) begin
      ring_read(ADDR_EDGE + 10'(i), 32'h0, RING_STATUS_OK);
    end
    note("every edge point word reads 0 after rst_n");

    restore_shadow();
    repeat_last_run("first run after rst_n", 8'h94);
    read_edge_words(0, words - 1, "after the first run");
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", dma_gap_percent));
    void'($value$plusargs("request_stalls=%d", request_stall_percent));
    void'($value$plusargs("backpressure=%d", backpressure_percent));
    void'($value$plusargs("dma_latency=%d", dma_latency));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("edge_case=%s", edge_case));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    split_case_list();
    check_frame_examples();
    $display("test %s, cases %s, clk %0.3f ns, ring_clk phase %0.3f ns, seed %0d",
             test_name, case_list, period_ns, ring_phase_ns, seed);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      dma_process();
      begin
        #(real'(timeout_us) * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us", timeout_us);
        $finish;
      end
    join_none

    // Both resets at their minimum length, first thing. They fall 1 ns in, before any clock edge,
    // so that the asynchronous resets see an edge and act on a random start state at once.
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // A run may name several tests, which follow one another in the order given.
    split_test_list();
    foreach (test_list[i]) begin
      case (test_list[i])
        "workload":       test_workload();
        "stream_errors":  test_stream_errors();
        "busy":           test_busy();
        "engine_reset":   test_engine_reset();
        "ring_reset":     test_ring_reset();
        "reset_lengths":  test_reset_lengths();
        "forwarding":     test_forwarding();
        "edge_busy":      test_edge_busy();
        "edge_sweep":     test_edge_sweep();
        "edge_interrupt": test_edge_interrupt();
        "edge_resets":    test_edge_resets();
        default:          execute_all_cases();
      endcase
    end

    repeat (20) @(posedge clk);
    if (runs_done == 0 && case_paths.size() > 0) begin
      report_error("no run was executed");
    end
    if (error_count == 0) begin
      $display("%0d runs, %0d tile requests, %0d ring responses", runs_done, request_count, ring_response_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", error_count);
    end
    $finish;
  end

endmodule
