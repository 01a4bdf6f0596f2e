`timescale 1ns/1ps

module tusker_cge_control_tb;

  // BENCH CONSTANTS
  localparam int     FILL_LATENCY = 10;
  localparam real    RING_PERIOD_NS = 40.0;
  localparam real    RESET_NS = 160.0;
  localparam int     ERROR_LIMIT = 10;
  localparam real    DRIVE_SKEW_NS = 0.1;
  localparam real    RELEASE_PHASE = 0.3;  // resets are released this fraction of a period after an edge
  localparam int     HOLD_CYCLES = 40;     // result_ready low between single-cycle pulses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h008;

  // SETTINGS FROM PLUSARGS
  string  test_name = "result_hold";
  string  case_list = "";
  real    period_ns = 8.51;
  real    ring_phase_ns = 3.17;
  longint timeout_us = 2000;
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

  // RESULTS OWED
  // Each rule is reported once for each command, so that later checks of the run still print.
  int results_owed = 0;
  bit ready_reported = 1'b0;
  bit stray_reported = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_owed = 0;
    end else begin
      if (cmd_ready && results_owed > 0 && !ready_reported) begin
        report_error($sformatf("cmd_ready high at cycle %0d with %0d results owed", cycle, results_owed));
        ready_reported = 1'b1;
      end
      if (result_valid && results_owed == 0 && !stray_reported) begin
        report_error($sformatf("result word %08h (last %b) at cycle %0d with no command taken",
                               result_data, result_last, cycle));
        stray_reported = 1'b1;
      end
      if (cmd_valid && cmd_ready) begin
        results_owed++;
        ready_reported = 1'b0;
        stray_reported = 1'b0;
      end
      if (result_valid && result_ready && result_last && results_owed > 0) begin
        results_owed--;
      end
    end
  end

  // CLOCK
  // The clock stops low while clk_enable is clear and resumes on the same half-period grid.
  bit clk_enable = 1'b1;

  task automatic stop_clock();
    @(negedge clk);
    clk_enable = 1'b0;
    #(period_ns);
  endtask

  task automatic start_clock();
    clk_enable = 1'b1;
    @(posedge clk);
  endtask

  // RESETS
  // rst_n with clk held low throughout, as a scan-mode reset test applies it. With test_mode high
  // the domain leaves reset with no clock edge inside the reset.
  task automatic held_clock_reset();
    stop_clock();
    rst_n = 1'b0;
    tags_issued = 0;
    // The DMA's and the inspection sequencer's hold checks sampled last before the clock stopped,
    // and both peers are reset with the engine.
    result_held = 1'b0;
    request_held = 1'b0;
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(period_ns * RELEASE_PHASE);
    start_clock();
  endtask

  // test_mode changes only while both synchronizers agree with their pins.
  task automatic leave_test_mode();
    repeat (4) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    test_mode = 1'b0;
  endtask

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

  // HEADERS
  function automatic logic [31:0] model_invalid_header(input logic [7:0] tag);
    return {4'hF, 4'h0, tag, 8'h00, 2'b00, 6'b01_0000};
  endfunction

  function automatic logic [31:0] bad_command_header(input logic [7:0] tag);
    return {4'hF, 4'h0, tag, 8'h00, 2'b00, 6'b10_0000};
  endfunction

  task automatic execute_all_cases();
    if (case_list.len() > 0) begin
      execute_case(case_list);
    end
  endtask

  // RESULT PORT HELD
  // result_ready is taken from backpressure_percent at each edge, so setting it at a falling edge
  // gives a ready of exactly one cycle.
  task automatic pulse_result_ready();
    @(negedge clk);
    backpressure_percent = 0;
    @(negedge clk);
    backpressure_percent = 100;
  endtask

  task automatic wait_result_valid(input string label, input longint limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (!result_valid && cycle < deadline) begin
      @(posedge clk);
    end
    if (!result_valid) begin
      report_error($sformatf("%s: no result word within %0d cycles", label, limit_cycles));
    end
  endtask

  task automatic finish_held_result(input string label, input logic [31:0] expected [$], input int first_request,
                                    input logic [31:0] tiles [$]);
    result_word_t words [$];
    repeat (HOLD_CYCLES) @(posedge clk);
    ring_read_bits(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);
    pulse_result_ready();
    collect_result(words, 200);
    backpressure_percent = 0;
    compare_result(label, words, expected);
    compare_tiles(label, first_request, request_count - first_request, tiles);
    runs_done++;
  endtask

  // The run's words are taken one per pulse, each pulse after the skid register has refilled, so
  // the last word waits in the skid register while the word before it is taken.
  task automatic run_with_last_word_held(input string label, input logic [7:0] tag);
    logic [31:0] expected [$];
    int first_request;
    int words_taken;

    note(label);
    wait_dma_idle();
    set_frame(last_frame);
    expected = last_expected;
    expected[0][23:16] = tag;
    backpressure_percent = 100;
    first_request = request_count;
    send_command({last_command[31:8], tag});
    wait_result_valid(label, run_limit_cycles(32, 4));

    words_taken = 0;
    forever begin
      repeat (HOLD_CYCLES) @(posedge clk);
      @(negedge clk);
      if (!result_valid || result_last || words_taken > expected.size()) begin
        break;
      end
      pulse_result_ready();
      words_taken++;
    end
    if (words_taken + 1 != expected.size()) begin
      report_error($sformatf("%s: last word reached the port after %0d words, expected %0d", label,
                             words_taken, expected.size() - 1));
    end
    finish_held_result(label, expected, first_request, last_tiles);
  endtask

  task automatic error_header_held(input string label, input logic [31:0] command, input logic [31:0] header);
    logic [31:0] expected [$];
    logic [31:0] tiles [$];
    int first_request;

    note(label);
    expected.push_back(header);
    backpressure_percent = 100;
    first_request = request_count;
    send_command(command);
    wait_result_valid(label, 2000);
    finish_held_result(label, expected, first_request, tiles);
  endtask

  task automatic test_result_hold();
    logic [31:0] config_word;

    execute_all_cases();
    config_word = shadow[ADDR_CONFIG];

    run_with_last_word_held("last word through the skid register", 8'h31);
    error_header_held("bad command held", {4'h0, last_command[27:8], 8'h32}, bad_command_header(8'h32));
    ring_write(ADDR_CONFIG, 32'h0, RING_STATUS_OK);
    error_header_held("invalid model held", {4'h1, last_command[27:8], 8'h33}, model_invalid_header(8'h33));
    ring_write(ADDR_CONFIG, config_word, RING_STATUS_OK);
    run_with_last_word_held("last word through the skid register again", 8'h34);
    repeat_last_run("run with the port free", 8'h35);
  endtask

  // MODEL VALID AND COMMANDS
  function automatic logic [31:0] legal_word0(input int index);
    return {6'd63, 8'd64, 18'(32'h8000 + 64 * index)};
  endfunction

  function automatic logic [31:0] legal_word1(input int index);
    return {2'd0, 4'd7, 8'd0, 18'(32'h8000 + 32 * index)};
  endfunction

  task automatic expect_model_valid(input int count, input bit valid);
    ring_write(ADDR_CONFIG, 32'(count) << 8, RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0003, valid ? 32'h0000_0002 : 32'h0000_0000);
  endtask

  task automatic test_model_checks();
    int status;
    logic [31:0] id;
    bit answered;
    int calipers;
    logic [31:0] expected [$];
    logic [31:0] tiles [$];

    ring_access(1'b0, ADDR_ID, 32'h0, status, id, answered);
    calipers = int'(id[15:0]);
    if (!answered || id[31:16] !== 16'h7C6E || calipers < 16 || calipers > 48) begin
      report_error($sformatf("ID read answered %0d, %08h", answered, id));
      return;
    end

    // entries 0 to N-1 legal and entry N not yet written, for each N
    note("caliper count against the valid entries");
    expect_model_valid(0, 1'b0);
    expect_model_valid(1, 1'b0);
    for (int count = 1; count <= calipers; count++) begin
      ring_write(ADDR_CALIPER + 10'(2 * (count - 1)), legal_word0(count - 1), RING_STATUS_OK);
      ring_write(ADDR_CALIPER + 10'(2 * (count - 1) + 1), legal_word1(count - 1), RING_STATUS_OK);
      expect_model_valid(count, 1'b1);
      expect_model_valid(count + 1, 1'b0);
    end

    // counts past CALIPERS with every entry legal
    expect_model_valid(calipers + 2, 1'b0);
    expect_model_valid(32, 1'b0);
    expect_model_valid(63, 1'b0);
    expect_model_valid(0, 1'b0);

    note("RUN with one caliper more than CALIPERS");
    ring_write(ADDR_CONFIG, 32'(calipers + 1) << 8, RING_STATUS_OK);
    expected.push_back(model_invalid_header(8'h41));
    run_and_check("count past CALIPERS", {4'h1, 20'h0, 8'h41}, expected, tiles);

    // each opcode once; with the model not valid RUN ends in its own error header
    note("every opcode with the model not valid");
    for (int opcode = 0; opcode < 16; opcode++) begin
      logic [7:0] tag;
      tag = 8'h50 + 8'(opcode);
      expected.delete();
      expected.push_back(opcode == 1 ? model_invalid_header(tag) : bad_command_header(tag));
      run_and_check($sformatf("opcode %0h", opcode), {4'(opcode), 20'hA5A5A, tag}, expected, tiles);
    end

    ring_write(ADDR_CONFIG, 32'(calipers) << 8, RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002);
  endtask

  // RESET RELEASE
  // tile_tready is the first output to leave reset. Through the synchronizer it rises on the
  // third edge after rst_n is released, and on the first in test mode.
  task automatic clk_release(input bit scan);
    int first_edge;
    first_edge = scan ? 1 : 3;
    note($sformatf("rst_n released with test_mode %b", scan));
    @(posedge clk);
    #(period_ns * RELEASE_PHASE);
    rst_n = 1'b0;
    tags_issued = 0;
    test_mode = scan;
    #(RESET_NS);
    @(posedge clk);
    #(period_ns * RELEASE_PHASE);
    rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge clk);
      #(period_ns * RELEASE_PHASE);
      if (tile_tready !== (edge_number >= first_edge)) begin
        report_error($sformatf("test_mode %b: tile_tready %b after edge %0d of the release, expected high from edge %0d",
                               scan, tile_tready, edge_number, first_edge));
      end
    end
    leave_test_mode();
  endtask

  // A write whose first byte comes on the given ring_clk edge after release. Without test_mode
  // the node is held off for two edges and then waits for an idle sample, so the frame is lost.
  task automatic ring_release(input bit scan, input int first_edge, input logic [31:0] previous,
                              input logic [31:0] value);
    ring_frame_t response;
    bit received;
    bit expect_answer;
    string label;

    expect_answer = scan && first_edge >= 2;
    label = $sformatf("write on ring_clk edge %0d after release, test_mode %b", first_edge, scan);
    note(label);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * RELEASE_PHASE);
    ring_rst_n = 1'b0;
    ring_in_valid <= #(DRIVE_SKEW_NS) 1'b0;
    test_mode = scan;
    #(RESET_NS);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * RELEASE_PHASE);
    ring_rst_n = 1'b1;
    repeat (first_edge - 1) @(posedge ring_clk);
    ring_send(make_frame(8'h00, 1'b1, ADDR_THRESHOLD, value));
    ring_receive(response, received, 60);
    if (received != expect_answer) begin
      report_error($sformatf("%s: %s", label, received ? {"answered ", frame_text(response)} : "no response"));
    end else if (received && response != make_frame(8'h80, 1'b1, ADDR_THRESHOLD, value)) begin
      report_error($sformatf("%s: response %s", label, frame_text(response)));
    end
    while (ring_received.size() > 0) begin
      report_error($sformatf("%s: extra frame %s", label, frame_text(ring_take())));
    end
    leave_test_mode();
    ring_read(ADDR_THRESHOLD, expect_answer ? value : previous, RING_STATUS_OK);
    ring_write(ADDR_THRESHOLD, previous, RING_STATUS_OK);
  endtask

  task automatic test_reset_release();
    logic [31:0] previous;

    clk_release(1'b0);
    clk_release(1'b1);
    clk_release(1'b0);

    previous = 32'h0000_0C35;
    ring_write(ADDR_THRESHOLD, previous, RING_STATUS_OK);
    for (int first_edge = 1; first_edge <= 3; first_edge++) begin
      ring_release(1'b0, first_edge, previous, previous ^ 32'(first_edge << 4));
    end
    ring_release(1'b1, 2, previous, previous ^ 32'h0000_0100);
    ring_release(1'b0, 2, previous, previous ^ 32'h0000_0200);
    ring_read(ADDR_THRESHOLD, previous, RING_STATUS_OK);

    // the engine and the ring after all the releases
    execute_all_cases();
  endtask

  // RESET WITH THE CLOCK HELD
  task automatic test_held_clock_reset();
    logic [31:0] expected [$];

    execute_all_cases();

    // header at the port and the next word in the skid register
    note("rst_n in test mode with clk held, result port and skid register full");
    wait_dma_idle();
    set_frame(last_frame);
    backpressure_percent = 100;
    send_command({last_command[31:8], 8'h61});
    wait_result_valid("skid register full", run_limit_cycles(32, 4));
    repeat (HOLD_CYCLES) @(posedge clk);
    test_mode = 1'b1;
    held_clock_reset();

    // no word may leave the emptied port, and no register may keep its value
    repeat (HOLD_CYCLES) @(posedge clk);
    leave_test_mode();
    backpressure_percent = 0;
    result_queue.delete();
    read_back_shadow(1'b1);

    // the model again, then the run
    restore_shadow();
    repeat_last_run("run after the held-clock reset", 8'h62);

    // the same with an error header at the port
    note("rst_n in test mode with clk held, error header at the port");
    backpressure_percent = 100;
    send_command({4'h0, last_command[27:8], 8'h63});
    wait_result_valid("error header held", 2000);
    repeat (HOLD_CYCLES) @(posedge clk);
    test_mode = 1'b1;
    held_clock_reset();
    repeat (HOLD_CYCLES) @(posedge clk);
    leave_test_mode();
    backpressure_percent = 0;
    result_queue.delete();
    restore_shadow();
    expected.push_back(bad_command_header(8'h64));
    run_and_check("bad command after the held-clock reset", {4'h0, last_command[27:8], 8'h64}, expected, '{});
    repeat_last_run("run after both held-clock resets", 8'h65);
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    $display("test %s, case %s, clk %0.3f ns, ring_clk phase %0.3f ns, seed %0d",
             test_name, case_list, period_ns, ring_phase_ns, seed);

    fork
      forever begin
        #(period_ns / 2.0);
        if (clk || clk_enable) begin
          clk = ~clk;
        end
      end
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

    // both resets before the first clock edge, as in the main bench
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    case (test_name)
      "result_hold":       test_result_hold();
      "model_checks":      test_model_checks();
      "reset_release":     test_reset_release();
      "held_clock_reset":  test_held_clock_reset();
      default:             report_error($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (runs_done == 0) begin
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
