`timescale 1ns/1ps

module tusker_cge_mbist_tb;

  import sram_fault_pkg::*;

  // BENCH CONSTANTS
  localparam int     FILL_LATENCY = 10;
  localparam real    RING_PERIOD_NS = 40.0;
  localparam real    RESET_NS = 160.0;
  localparam int     ERROR_LIMIT = 10;
  localparam real    DRIVE_SKEW_NS = 0.1;
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h008;
  localparam int     SWEEP_BEFORE = 6;   // command offsets before the calibrated hold-off edge
  localparam int     SWEEP_AFTER = 3;

  // SETTINGS FROM PLUSARGS
  string  test_name = "clean";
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
    fork
      dma_drop_all();
    join_none
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    ring_in_valid <= #(DRIVE_SKEW_NS) 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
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

  task automatic execute_all_cases();
    foreach (case_paths[i]) begin
      execute_case(case_paths[i]);
    end
  endtask

  // FAULTS
  function automatic fault_t make_fault(input fault_kind_t kind, input int address, input int bit_index,
                                        input int other_address = 0, input int other_bit = 0,
                                        input logic start_value = 1'b0);
    fault_t fault;
    fault = no_fault();
    fault.kind = kind;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.other_address = other_address;
    fault.other_bit = other_bit;
    fault.start_value = start_value;
    return fault;
  endfunction

  task automatic set_fault(input int array, input fault_t fault);
    faults[array] = fault;
    fault_serial[array]++;
    repeat (2) @(posedge clk);
  endtask

  task automatic clear_faults();
    for (int array = 0; array < 8; array++) begin
      if (faults[array].kind != FAULT_NONE) begin
        faults[array] = no_fault();
        fault_serial[array]++;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  // REFERENCE TEST
  localparam logic [31:0] COMPARED_BITS = 32'h0FFF_0FFF;  // the two 12-bit pixels of a word

  typedef struct packed {
    bit          found;
    int          order;
    int          element;
    int          background;
    int          address;
    logic [31:0] bits;
  } failure_t;

  logic [31:0] reference_memory [512];

  function automatic logic [31:0] background_word(input int background, input int address);
    if (background == 0) begin
      return 32'h0000_0000;
    end
    return address[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
  endfunction

  function automatic void reference_write(input fault_t fault, input int address, input logic [31:0] data,
                                          input logic [31:0] mask);
    logic [31:0] word;
    word = stored_word(fault, address, reference_memory[address], data, mask);
    if (victim_hit(fault, address, reference_memory[address], word)) begin
      reference_memory[fault.other_address][fault.bit_index] = ~reference_memory[fault.other_address][fault.bit_index];
    end
    if (fault.kind == FAULT_DECODER && address == fault.address) begin
      reference_memory[fault.other_address] = stored_word(fault, fault.other_address,
                                                          reference_memory[fault.other_address], data, mask);
    end
    reference_memory[address] = word;
  endfunction

  function automatic void reference_read(input int address, input logic [31:0] expected, input int element,
                                         input int background, inout int order, inout failure_t first);
    order++;
    if (!first.found && ((reference_memory[address] ^ expected) & COMPARED_BITS) != 0) begin
      first.found = 1'b1;
      first.order = order;
      first.element = element;
      first.background = background;
      first.address = address;
      first.bits = (reference_memory[address] ^ expected) & COMPARED_BITS;
    end
  endfunction

  function automatic failure_t reference_failure(input fault_t fault, input logic [2:0] passes);
    failure_t first;
    int order;
    first = '0;
    order = 0;
    for (int address = 0; address < 512; address++) begin
      reference_memory[address] = 32'h0;
    end
    if (armed_value(fault) >= 0) begin
      reference_memory[fault.address][fault.bit_index] = 1'(armed_value(fault));
    end

    for (int background = 0; background < 2; background++) begin
      if (!passes[background]) begin
        continue;
      end
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 512; step++) begin
          int address;
          logic [31:0] zero;
          address = (element == 3 || element == 4) ? 511 - step : step;
          zero = background_word(background, address);
          case (element)
            0: reference_write(fault, address, zero, '1);
            1, 3: begin
              reference_read(address, zero, element, background, order, first);
              reference_write(fault, address, ~zero, '1);
            end
            2, 4: begin
              reference_read(address, ~zero, element, background, order, first);
              reference_write(fault, address, zero, '1);
            end
            default: reference_read(address, zero, element, background, order, first);
          endcase
        end
      end
    end

    if (passes[2]) begin
      for (int address = 0; address < 512; address++) begin
        logic [31:0] pattern;
        pattern = address[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
        reference_write(fault, address, 32'h0000_0000, '1);
        reference_write(fault, address, 32'hFFFF_FFFF, pattern);
        reference_read(address, pattern, 6, 0, order, first);
      end
    end
    return first;
  endfunction

  // EXPECTED REGISTERS
  logic [31:0] expected_status;
  logic [31:0] expected_where;
  logic [31:0] expected_bits;
  failure_t    expected_first;
  int          expected_array;

  // The reference runs in a process of its own, so that its loops are compiled once and not into
  // every test that asks for it.
  logic [7:0] reference_arrays;
  logic [2:0] reference_passes;
  int         reference_requests = 0;
  int         reference_answers = 0;

  always @(reference_requests) begin
    compute_report(reference_arrays, reference_passes);
    reference_answers = reference_requests;
  end

  task automatic expect_report(input logic [7:0] arrays, input logic [2:0] passes);
    reference_arrays = arrays;
    reference_passes = passes;
    reference_requests++;
    wait (reference_answers == reference_requests);
  endtask

  function automatic void compute_report(input logic [7:0] arrays, input logic [2:0] passes);
    logic [7:0] flags;
    flags = 8'h00;
    expected_array = -1;
    expected_first = '0;
    for (int array = 0; array < 8; array++) begin
      failure_t failure;
      if (!arrays[array] || faults[array].kind == FAULT_NONE) begin
        continue;
      end
      failure = reference_failure(faults[array], passes);
      if (!failure.found) begin
        continue;
      end
      flags[array] = 1'b1;
      if (expected_array < 0 || failure.order < expected_first.order) begin
        expected_first = failure;
        expected_array = array;
      end
    end
    expected_status = {16'h0000, flags, 5'h00, |flags, 1'b1, 1'b0};
    expected_where = 32'h0;
    expected_bits = 32'h0;
    if (expected_array >= 0) begin
      expected_where = {7'h00, 9'(expected_first.address), 8'h00, 3'(expected_first.element),
                        1'(expected_first.background), 3'(expected_array), 1'b1};
      expected_bits = expected_first.bits;
    end
  endfunction

  // PIN COUNTS
  longint operations_before [8];
  longint writes_before [8];
  longint enabled_before [8];
  longint rises_before [8];
  longint functional_before [8];

  function automatic void mark_pins();
    for (int array = 0; array < 8; array++) begin
      operations_before[array] = bist_operations[array];
      writes_before[array] = bist_writes[array];
      enabled_before[array] = bist_enabled_edges[array];
      rises_before[array] = bist_enable_rises[array];
      functional_before[array] = functional_enables[array];
    end
  endfunction

  function automatic longint operations_since(input int array);
    return bist_operations[array] - operations_before[array];
  endfunction

  function automatic void check_pins(input string label, input logic [7:0] arrays, input logic [2:0] passes);
    longint operations;
    longint writes;
    operations = longint'(mbist_operations(passes));
    writes = (passes[0] ? 2560 : 0) + (passes[1] ? 2560 : 0) + (passes[2] ? 1024 : 0);
    for (int array = 0; array < 8; array++) begin
      longint seen;
      longint written;
      longint enabled;
      longint rises;
      seen = bist_operations[array] - operations_before[array];
      written = bist_writes[array] - writes_before[array];
      enabled = bist_enabled_edges[array] - enabled_before[array];
      rises = bist_enable_rises[array] - rises_before[array];
      if (functional_enables[array] != functional_before[array]) begin
        report_error($sformatf("%s: array %0d had A_MEN high on %0d edges with A_BIST_EN high", label, array,
                               functional_enables[array] - functional_before[array]));
      end
      if (!arrays[array] || operations == 0) begin
        if (seen != 0 || enabled != 0 || rises != 0) begin
          report_error($sformatf("%s: array %0d is not tested but saw %0d operations on %0d edges with A_BIST_EN high",
                                 label, array, seen, enabled));
        end
        continue;
      end
      if (seen != operations || written != writes) begin
        report_error($sformatf("%s: array %0d saw %0d operations (%0d writes), expected %0d (%0d)", label, array,
                               seen, written, operations, writes));
      end else if (rises != 1 || enabled != operations + 2) begin
        report_error($sformatf("%s: array %0d had A_BIST_EN high on %0d edges in %0d periods, expected %0d in one",
                               label, array, enabled, rises, operations + 2));
      end else if (last_operation_ns[array] - first_operation_ns[array] > (real'(operations) - 0.5) * period_ns) begin
        report_error($sformatf("%s: array %0d operations span %0.1f ns, not back to back", label, array,
                               last_operation_ns[array] - first_operation_ns[array]));
      end
    end
  endfunction

  // ONE TEST
  task automatic run_memory_test(input string label, input logic [2:0] passes, input logic [7:0] arrays);
    logic [31:0] control;
    control = mbist_control(1'b1, passes, arrays);
    expect_report(arrays, passes);
    mark_pins();
    fork
      ring_write(ADDR_MBIST_CONTROL, control, RING_STATUS_OK);
      watch_hold_off(cycle + 4000);
    join
    if (mbist_operations(passes) > 1000) begin
      ring_read_bits(ADDR_MBIST_STATUS, 32'h0000_0003, 32'h0000_0001);
    end
    release_cycle = -1;
    if (hold_off_cycle < 0) begin
      report_error($sformatf("%s: cmd_ready was never held off", label));
    end else begin
      watch_release(hold_off_cycle + mbist_operations(passes) + 400);
      if (release_cycle < 0) begin
        report_error($sformatf("%s: cmd_ready still low %0d cycles after the start", label,
                               mbist_operations(passes) + 400));
      end
    end
    check_report(label, control);
    check_pins(label, arrays, passes);
    for (int array = 0; array < 8; array++) begin
      if (arrays[array] && release_cycle >= 0 && edge_ns(release_cycle) < last_operation_ns[array]) begin
        report_error($sformatf("%s: cmd_ready back at %0.1f ns, before the last operation on array %0d",
                               label, edge_ns(release_cycle), array));
      end
    end
  endtask

  task automatic check_report(input string label, input logic [31:0] control);
    ring_read(ADDR_MBIST_STATUS, expected_status, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_WHERE, expected_where, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_BITS, expected_bits, RING_STATUS_OK);
    ring_read(ADDR_MBIST_CONTROL, control & MBIST_CONTROL_STORED, RING_STATUS_OK);
    note($sformatf("%s: status %08h, first failure %08h, bits %08h", label, expected_status, expected_where,
                   expected_bits));
  endtask

  task automatic check_reset_values(input string label);
    ring_read(ADDR_MBIST_CONTROL, MBIST_CONTROL_RESET, RING_STATUS_OK);
    ring_read(ADDR_MBIST_STATUS, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_WHERE, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_BITS, 32'h0, RING_STATUS_OK);
  endtask

  // CLEAN ARRAYS
  task automatic test_clean();
    execute_all_cases();
    clear_faults();
    run_memory_test("full test, every array", PASSES_ALL, 8'hFF);
    if (release_cycle >= 0) begin
      $display("FIGURE mbist_start_ns %0d", longint'(edge_ns(hold_off_cycle)));
      $display("FIGURE mbist_end_ns %0d", longint'(edge_ns(release_cycle)));
      $display("FIGURE mbist_cycles %0d", release_cycle - hold_off_cycle);
      $display("FIGURE mbist_first_operation_cycles %0d",
               longint'((first_operation_ns[0] - edge_ns(hold_off_cycle)) / period_ns));
    end
    repeat_last_run("run after the memory test", 8'h91);
  endtask

  // ONE FAULT IN EACH ARRAY
  // Array k holds fault k and the others are clean. The first failures were derived by hand and are
  // checked against the reference as well.
  typedef struct {
    fault_t     fault;
    logic [2:0] passes;
    int         element;
    int         background;
    int         address;
    logic [31:0] bits;
    string      name;
  } fault_case_t;

  task automatic test_faults();
    fault_case_t plan [8];
    plan[0] = '{make_fault(FAULT_STUCK_AT_0, 9'h0A3, 5), 3'b001, 2, 0, 9'h0A3, 32'h0000_0020,
                "cell stuck at 0"};
    plan[1] = '{make_fault(FAULT_STUCK_AT_1, 9'h15C, 18), 3'b110, 1, 1, 9'h15C, 32'h0004_0000,
                "cell stuck at 1"};
    plan[2] = '{make_fault(FAULT_NO_RISE, 9'h1F0, 27, 0, 0, 1'b1), 3'b010, 3, 1, 9'h1F0, 32'h0800_0000,
                "cell that cannot rise"};
    plan[3] = '{make_fault(FAULT_NO_FALL, 9'h067, 0, 0, 0, 1'b0), PASSES_ALL, 3, 0, 9'h067, 32'h0000_0001,
                "cell that cannot fall"};
    plan[4] = '{make_fault(FAULT_BIT_COUPLING, 9'h123, 12, 0, 11), 3'b010, 1, 1, 9'h123, 32'h0000_0800,
                "bit 12, not compared, inverting bit 11 of its word"};
    plan[5] = '{make_fault(FAULT_WORD_COUPLING, 9'h0C8, 9, 9'h0C7), 3'b101, 2, 0, 9'h0C7, 32'h0000_0200,
                "word 0C8 inverting bit 9 of word 0C7"};
    plan[6] = '{make_fault(FAULT_DECODER, 9'h011, 0, 9'h1EE), 3'b010, 4, 1, 9'h1EE, 32'h0FFF_0FFF,
                "address 011 also reaching 1EE"};
    plan[7] = '{make_fault(FAULT_MASK, 0, 26), 3'b100, 6, 0, 9'h001, 32'h0400_0000,
                "mask bit 26 that does not mask"};

    execute_all_cases();
    for (int array = 0; array < 8; array++) begin
      string label;
      label = $sformatf("array %0d, %s", array, plan[array].name);
      clear_faults();
      set_fault(array, plan[array].fault);
      expect_report(8'hFF, plan[array].passes);
      if (expected_array != array || expected_first.element != plan[array].element
          || expected_first.background != plan[array].background || expected_first.address != plan[array].address
          || expected_first.bits != plan[array].bits) begin
        report_error($sformatf("%s: reference gives array %0d element %0d background %0d address %03h bits %08h",
                               label, expected_array, expected_first.element, expected_first.background,
                               expected_first.address, expected_first.bits));
      end
      run_memory_test(label, plan[array].passes, 8'hFF);
    end

    // bit 8g + a of array a stuck at 1 where the masked pass reads 0, flagged unless it is not compared
    for (int group = 0; group < 4; group++) begin
      clear_faults();
      for (int array = 0; array < 8; array++) begin
        int bit_index;
        bit_index = 8 * group + array;
        set_fault(array, make_fault(FAULT_STUCK_AT_1, bit_index[0] ? 9'h040 + 2 * array : 9'h081 + 2 * array,
                                    bit_index));
      end
      run_memory_test($sformatf("bits %0d to %0d stuck at 1", 8 * group, 8 * group + 7), 3'b100, 8'hFF);
    end
    clear_faults();
    repeat_last_run("run after the fault tests", 8'h92);
  endtask

  task automatic wait_for_streaming(input int beat);
    longint deadline;
    deadline = cycle + 20000;
    while (!(streaming_number >= 0 && streaming_beat >= beat) && cycle < deadline) begin
      @(posedge clk);
    end
  endtask

  // REGISTERS
  logic [31:0] settings_values [5] = '{32'hFFFF_FFFE, 32'h0000_5A04, 32'hA5A5_A5AA, 32'h0000_0000, 32'h0000_0100};

  task automatic test_registers();
    check_reset_values("after reset");

    note("read-only registers refuse writes");
    ring_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, RING_STATUS_REFUSED);
    ring_write(ADDR_MBIST_FAIL_WHERE, 32'hFFFF_FFFF, RING_STATUS_REFUSED);
    ring_write(ADDR_MBIST_FAIL_BITS, 32'hFFFF_FFFF, RING_STATUS_REFUSED);
    check_reset_values("after refused writes");
    ring_read_bits(ADDR_STATUS, 32'h0000_0004, 32'h0000_0000);

    note("settings fields");
    foreach (settings_values[i]) begin
      ring_write(ADDR_MBIST_CONTROL, settings_values[i], RING_STATUS_OK);
      ring_read(ADDR_MBIST_CONTROL, settings_values[i] & MBIST_CONTROL_STORED, RING_STATUS_OK);
    end
    ring_read(ADDR_MBIST_STATUS, 32'h0, RING_STATUS_OK);

    note("starts with no pass or no array end at once");
    mark_pins();
    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, 3'b000, 8'hFF), RING_STATUS_OK);
    ring_read(ADDR_MBIST_STATUS, MBIST_DONE, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_WHERE, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_CONTROL, 32'h0000_FF00, RING_STATUS_OK);
    check_pins("start with no pass", 8'hFF, 3'b000);
    set_fault(4, make_fault(FAULT_STUCK_AT_1, 9'h0FF, 0));
    ring_write(ADDR_MBIST_CONTROL, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_STATUS, MBIST_DONE, RING_STATUS_OK);
    mark_pins();
    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, PASSES_ALL, 8'h00), RING_STATUS_OK);
    ring_read(ADDR_MBIST_STATUS, MBIST_DONE, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_WHERE, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_BITS, 32'h0, RING_STATUS_OK);
    check_pins("start with no array", 8'h00, PASSES_ALL);

    note("array mask");
    run_memory_test("faulty array 4 outside the mask", 3'b100, 8'hEF);
    run_memory_test("faulty array 4 alone", 3'b100, 8'h10);

    note("two arrays failing on one read, and a later array failing first");
    clear_faults();
    set_fault(3, make_fault(FAULT_STUCK_AT_1, 9'h0F1, 22));
    set_fault(6, make_fault(FAULT_STUCK_AT_1, 9'h0F1, 22));
    run_memory_test("arrays 3 and 6 failing on one read", 3'b100, 8'hFF);
    clear_faults();
    set_fault(2, make_fault(FAULT_STUCK_AT_1, 9'h1F1, 4));
    set_fault(6, make_fault(FAULT_STUCK_AT_1, 9'h003, 2));
    run_memory_test("array 6 failing before array 2", 3'b100, 8'hFF);

    note("report kept until the next start");
    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b0, 3'b011, 8'h5A), RING_STATUS_OK);
    check_report("after a settings write", mbist_control(1'b0, 3'b011, 8'h5A));
    clear_faults();
    execute_all_cases();
    fork
      repeat_last_run("run with a refused start", 8'h93);
      begin
        wait_for_streaming(100);
        ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, PASSES_ALL, 8'hFF), RING_STATUS_BUSY);
      end
    join
    ring_read_bits(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004);
    check_report("after a refused start", mbist_control(1'b0, 3'b011, 8'h5A));

    // start clears the report
    expect_report(8'hFF, 3'b001);
    mark_pins();
    fork
      ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, 3'b001, 8'hFF), RING_STATUS_OK);
      watch_hold_off(cycle + 4000);
    join
    ring_read(ADDR_MBIST_STATUS, 32'h0000_0001, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_WHERE, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_BITS, 32'h0, RING_STATUS_OK);
    watch_release(hold_off_cycle + MARCH_OPERATIONS + 400);
    if (release_cycle < 0) begin
      report_error("clean test after a failing one: cmd_ready still low after the test");
    end
    check_report("clean test after a failing one", mbist_control(1'b1, 3'b001, 8'hFF));
    check_pins("clean test after a failing one", 8'hFF, 3'b001);
    repeat_last_run("run after the register tests", 8'h94);
  endtask

  // RACES WITH COMMANDS AND RUNS
  task automatic test_race();
    logic [31:0] threshold;
    longint first_request;

    execute_all_cases();
    threshold = shadow[ADDR_THRESHOLD];
    ring_read_bits(ADDR_STATUS, 32'h0000_0004, 32'h0000_0000);

    note("writes and a command during a test");
    expect_report(8'hFF, 3'b001);
    mark_pins();
    fork
      ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, 3'b001, 8'hFF), RING_STATUS_OK);
      watch_hold_off(cycle + 4000);
    join
    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, PASSES_ALL, 8'h0F), RING_STATUS_BUSY);
    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b0, 3'b010, 8'h0F), RING_STATUS_BUSY);
    ring_write(ADDR_MBIST_FAIL_BITS, 32'hFFFF_FFFF, RING_STATUS_REFUSED);
    ring_write(ADDR_THRESHOLD, threshold ^ 32'h0000_0001, RING_STATUS_OK);
    ring_write(ADDR_THRESHOLD, threshold, RING_STATUS_OK);
    ring_read(ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1], RING_STATUS_OK);
    ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0000);
    ring_read_bits(ADDR_MBIST_STATUS, 32'h0000_0003, 32'h0000_0001);
    repeat_last_run("command offered during a test", 8'hA1);
    if (edge_ns(command_accept_cycle) <= last_operation_ns[0]) begin
      report_error($sformatf("command taken at %0.1f ns, during the test", edge_ns(command_accept_cycle)));
    end
    check_report("test with refused writes", mbist_control(1'b1, 3'b001, 8'hFF));
    check_pins("test with refused writes", 8'hFF, 3'b001);

    note("writes during a tile load");
    mark_pins();
    fork
      repeat_last_run("run with refused writes during its tile load", 8'hA2);
      begin
        wait_for_streaming(50);
        ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, PASSES_ALL, 8'hFF), RING_STATUS_BUSY);
        ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b0, PASSES_ALL, 8'h33), RING_STATUS_BUSY);
        ring_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, RING_STATUS_BUSY);
      end
    join
    ring_read_bits(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004);
    check_report("after writes during a tile load", mbist_control(1'b1, 3'b001, 8'hFF));
    check_pins("writes during a tile load", 8'h00, PASSES_ALL);

    note("writes after the last tile of a run");
    backpressure_percent = 95;
    first_request = request_count;
    mark_pins();
    fork
      repeat_last_run("run with refused writes after its last tile", 8'hA3);
      begin
        while (!(request_count == first_request + last_tiles.size() && !dma_busy && dma_queue.size() == 0)) begin
          @(posedge clk);
        end
        ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, PASSES_ALL, 8'hFF), RING_STATUS_BUSY);
        ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b0, 3'b110, 8'hC3), RING_STATUS_BUSY);
      end
    join
    backpressure_percent = 0;
    check_report("after writes late in a run", mbist_control(1'b1, 3'b001, 8'hFF));
    check_pins("writes late in a run", 8'h00, PASSES_ALL);

    sweep_around_command(1'b1);
    sweep_around_command(1'b0);
  endtask

  // Move a RUN command one clk cycle at a time across the edge at which a write to MBIST_CONTROL
  // reaches the register file. Either the command is taken first and the write is refused, or the
  // write is done and the command waits for the end of the test; never both.
  task automatic sweep_around_command(input bit start);
    longint offset;
    longint fork_label;
    logic [31:0] stored;
    int refused;
    int done;
    string outcomes;

    note($sformatf("%s swept around a RUN command", start ? "start" : "settings write"));
    wait_dma_idle();
    @(posedge ring_clk);
    fork_label = cycle;
    start_and_wait(mbist_control(1'b1, 3'b100, 8'h01));
    offset = hold_off_cycle - fork_label;
    stored = mbist_control(1'b1, 3'b100, 8'h01) & MBIST_CONTROL_STORED;
    refused = 0;
    done = 0;
    outcomes = "";

    for (int step = -SWEEP_BEFORE; step <= SWEEP_AFTER; step++) begin
      logic [7:0] arrays;
      logic [31:0] control;
      int status;
      logic [31:0] data;
      bit answered;
      longint response_label;
      string label;

      arrays = step[0] ? 8'h80 : 8'h01;
      control = mbist_control(start, start ? 3'b100 : 3'(step + SWEEP_BEFORE), arrays);
      label = $sformatf("%s %08h with the command %0d cycles from the calibrated hold-off",
                        start ? "start" : "settings", control, step);
      wait_dma_idle();
      mark_pins();
      @(posedge ring_clk);
      fork_label = cycle;
      fork
        begin
          ring_access(1'b1, ADDR_MBIST_CONTROL, control, status, data, answered);
          response_label = cycle;
        end
        begin
          while (cycle < fork_label + offset + step) begin
            @(posedge clk);
          end
          repeat_last_run(label, 8'(8'hB0 + step + SWEEP_BEFORE));
        end
        watch_hold_off(fork_label + offset + SWEEP_AFTER + 40);
      join

      if (!answered) begin
        report_error({label, ": no response"});
      end else if (status == RING_STATUS_BUSY) begin
        refused++;
        if (command_accept_cycle >= response_label) begin
          report_error($sformatf("%s: refused, but the command was taken %0d cycles after the response",
                                 label, command_accept_cycle - response_label));
        end
        // a command that wins is taken before the write arrives, so the idle port shows no hold-off first
        if (hold_off_cycle >= 0 && hold_off_cycle < command_accept_cycle) begin
          report_error($sformatf("%s: refused, but cmd_ready was held off %0d cycles before the command was taken",
                                 label, command_accept_cycle - hold_off_cycle));
        end
        check_pins({label, ", refused"}, 8'h00, PASSES_ALL);
      end else if (status == RING_STATUS_OK) begin
        done++;
        stored = control & MBIST_CONTROL_STORED;
        if (start) begin
          check_pins(label, arrays, 3'b100);
          for (int array = 0; array < 8; array++) begin
            if (arrays[array] && edge_ns(command_accept_cycle) <= last_operation_ns[array]) begin
              report_error($sformatf("%s: done, but the command was taken at %0.1f ns, during the test",
                                     label, edge_ns(command_accept_cycle)));
            end
          end
          ring_read(ADDR_MBIST_STATUS, MBIST_DONE, RING_STATUS_OK);
        end else begin
          check_pins(label, 8'h00, PASSES_ALL);
        end
      end else begin
        report_error($sformatf("%s: status %0d", label, status));
      end
      ring_read(ADDR_MBIST_CONTROL, stored, RING_STATUS_OK);
      outcomes = {outcomes, $sformatf(" %0d:%0d", command_accept_cycle - fork_label - offset, status)};
    end

    note($sformatf("handshake after the calibrated hold-off, and status:%s", outcomes));
    if (refused == 0 || done == 0) begin
      report_error($sformatf("the sweep never crossed the race: %0d refused, %0d done", refused, done));
    end
  endtask

  // RESETS IN A TEST
  localparam logic [2:0] RESET_PASSES = 3'b101;

  longint reset_points [4];
  string  reset_point_names [4] = '{"before the first operation", "mid-element in M1",
                                    "in the masked-write pass", "near the end"};

  task automatic calibrate_reset_points();
    longint first;
    run_memory_test("calibration test", RESET_PASSES, 8'hFF);
    first = longint'((first_operation_ns[0] - edge_ns(hold_off_cycle)) / period_ns + 0.5);
    reset_points[0] = first - 1;
    reset_points[1] = first + 512 + 2 * 300 + 1;
    reset_points[2] = first + MARCH_OPERATIONS + 3 * 200 + 2;
    reset_points[3] = release_cycle - hold_off_cycle - 2;
    note($sformatf("first operation %0d cycles and release %0d cycles after the hold-off", first,
                   release_cycle - hold_off_cycle));
  endtask

  task automatic wait_for_label(input longint label);
    while (cycle < label) begin
      @(posedge clk);
    end
    #(period_ns * 0.3);
  endtask

  task automatic test_engine_reset();
    execute_all_cases();
    calibrate_reset_points();

    foreach (reset_points[point]) begin
      string label;
      int status;
      logic [31:0] data;
      bit answered;
      label = $sformatf("rst_n %s", reset_point_names[point]);
      note(label);
      // the start's response may be cut short by the reset, when it comes before the acknowledge
      fork
        begin
          ring_access(1'b1, ADDR_MBIST_CONTROL, mbist_control(1'b1, RESET_PASSES, 8'hFF), status, data, answered);
          if (!answered || (status != RING_STATUS_OK && status != RING_STATUS_ABORTED)) begin
            report_error($sformatf("%s: start answered %0d with status %0d", label, answered, status));
          end
        end
        begin
          watch_hold_off(cycle + 4000);
          wait_for_label(hold_off_cycle + reset_points[point]);
          mark_pins();
          fork
            engine_reset(RESET_NS);
            begin
              // A_BIST_EN has no reset and falls at the second edge, so the third edge samples it low
              repeat (3) @(posedge clk);
              #(DRIVE_SKEW_NS);
              for (int array = 0; array < 8; array++) begin
                if (bist_enabled[array]) begin
                  report_error($sformatf("%s: A_BIST_EN of array %0d still high at the third edge", label, array));
                end
              end
            end
          join
        end
      join
      for (int array = 0; array < 8; array++) begin
        if (operations_since(array) != 0) begin
          report_error($sformatf("%s: array %0d saw %0d operations after rst_n", label, array,
                                 operations_since(array)));
        end
      end
      check_reset_values(label);
      restore_shadow();
      repeat_last_run({label, ": run after the model is rewritten"}, 8'(8'hC0 + point));
    end
  endtask

  task automatic test_ring_reset();
    execute_all_cases();
    calibrate_reset_points();

    foreach (reset_points[point]) begin
      string label;
      logic [31:0] control;
      int status;
      logic [31:0] data;
      bit answered;
      label = $sformatf("ring_rst_n %s", reset_point_names[point]);
      note(label);
      control = mbist_control(1'b1, RESET_PASSES, 8'hFF);
      expect_report(8'hFF, RESET_PASSES);
      mark_pins();
      // a ring reset before the start's response loses the response, not the start
      fork
        begin
          ring_access(1'b1, ADDR_MBIST_CONTROL, control, status, data, answered);
          if (answered && status != RING_STATUS_OK) begin
            report_error($sformatf("%s: start answered with status %0d", label, status));
          end
        end
        begin
          watch_hold_off(cycle + 4000);
          fork
            begin
              wait_for_label(hold_off_cycle + reset_points[point]);
              ring_reset(RESET_NS);
            end
            watch_release(hold_off_cycle + mbist_operations(RESET_PASSES) + 400);
          join
        end
      join
      if (release_cycle < 0) begin
        report_error({label, ": the test did not end"});
      end
      check_report(label, control);
      check_pins(label, 8'hFF, RESET_PASSES);
      read_back_shadow(1'b0);
      repeat_last_run({label, ": run after the test"}, 8'(8'hD0 + point));
    end
  endtask

  // UNMAPPED ADDRESSES
  task automatic test_unmapped();
    execute_all_cases();
    check_reset_values("after the unmapped probes");
  endtask

  // STATUS WRITES
  localparam logic [31:0] REVISION_FIELD = 32'h4000_0000;
  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0004;
  localparam int          RACE_FIRST = -1;  // command edges from the calibrated hold-off
  localparam int          RACE_LAST = 5;
  localparam int          RACE_STEPS = RACE_LAST - RACE_FIRST + 1;
  localparam logic [9:0]  STATUS_ALIASES [7] = '{10'h000, 10'h011, 10'h021, 10'h041, 10'h081, 10'h201, 10'h301};

  function automatic logic [31:0] status_word(input logic [5:0] flags, input bit refused, input bit valid,
                                              input bit busy);
    return REVISION_FIELD | {18'd0, flags, 5'd0, refused, valid, busy};
  endfunction

  function automatic logic [31:0] bad_command_header(input logic [7:0] tag);
    return {4'hF, 4'h0, tag, 8'h00, 2'b00, 6'b10_0000};
  endfunction

  // The last run again, with a THRESHOLD write refused while it runs, which sets STATUS[2].
  task automatic set_refused_flag(input string label, input logic [7:0] tag);
    fork
      repeat_last_run(label, tag);
      begin
        wait_for_streaming(50);
        ring_write(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD] ^ 32'h0000_0155, RING_STATUS_BUSY);
        ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0005);
      end
    join
  endtask

  task automatic test_status_idle();
    logic [5:0] run_flags;
    logic [31:0] expected [$];
    logic [31:0] tiles [$];

    execute_all_cases();
    run_flags = last_expected[0][5:0];
    ring_read_bits(ADDR_ID, 32'hFFFF_0000, 32'h7C6E_0000);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);

    note("STATUS writes during a run, the first of them with the flag clear");
    fork
      repeat_last_run("run with refused STATUS writes", 8'hE1);
      begin
        wait_for_streaming(50);
        ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_BUSY);
        ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b1), RING_STATUS_OK);
        ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_BUSY);
        ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b1), RING_STATUS_OK);
      end
    join
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);

    // a bad command leaves its flag in STATUS[13:8] with the model still valid
    expected.push_back(bad_command_header(8'hE2));
    run_and_check("bad command", {4'h2, last_command[27:8], 8'hE2}, expected, tiles);
    ring_read(ADDR_STATUS, status_word(6'h20, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);

    note("idle STATUS writes");
    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(6'h20, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_STATUS, 32'h0000_0000, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(6'h20, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(6'h20, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(6'h20, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_ID, CLEAR_REFUSED, RING_STATUS_REFUSED);
    ring_read(ADDR_STATUS, status_word(6'h20, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);

    note("flag set by a refused THRESHOLD write, kept by writes to the addresses that share STATUS's low bits");
    set_refused_flag("run with a refused THRESHOLD write", 8'hE3);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
    foreach (STATUS_ALIASES[i]) begin
      ring_write(STATUS_ALIASES[i], 32'hFFFF_FFFF, RING_STATUS_REFUSED);
    end
    // word 1 of entry 0 with bit 2 set, which may move the entry out of bounds, then restored
    begin
      int status;
      logic [31:0] data;
      bit answered;
      ring_access(1'b1, ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1] | CLEAR_REFUSED, status, data, answered);
      if (!answered || (status != RING_STATUS_OK && status != RING_STATUS_REFUSED)) begin
        report_error($sformatf("entry 0 word 1 with bit 2 set answered %0d with status %0d", answered, status));
      end
      ring_write(ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1], RING_STATUS_OK);
    end
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);

    read_back_shadow(1'b0);
    check_reset_values("after the STATUS writes");
    repeat_last_run("run after the STATUS writes", 8'hE4);
  endtask

  task automatic test_status_memory_test();
    logic [5:0] run_flags;

    execute_all_cases();
    run_flags = last_expected[0][5:0];
    set_refused_flag("run with a refused THRESHOLD write", 8'hE5);

    note("STATUS writes during a memory test");
    expect_report(8'hFF, 3'b001);
    mark_pins();
    fork
      ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, 3'b001, 8'hFF), RING_STATUS_OK);
      watch_hold_off(cycle + 4000);
    join
    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    // refused by the test and not by a busy engine, so the flag stays clear
    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b0, 3'b010, 8'h0F), RING_STATUS_BUSY);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
    ring_read_bits(ADDR_MBIST_STATUS, 32'h0000_0003, 32'h0000_0001);
    if (hold_off_cycle < 0) begin
      report_error("memory test with STATUS writes: cmd_ready was never held off");
    end else begin
      watch_release(hold_off_cycle + MARCH_OPERATIONS + 400);
      if (release_cycle < 0) begin
        report_error("memory test with STATUS writes: cmd_ready still low after the test");
      end
    end
    check_report("memory test with STATUS writes", mbist_control(1'b1, 3'b001, 8'hFF));
    check_pins("memory test with STATUS writes", 8'hFF, 3'b001);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    repeat_last_run("run after the memory test", 8'hE6);
  endtask

  // Wait for a ring_clk edge in a fixed part of the clk period, with cmd_ready at the given
  // level. A ring access started there reaches the register file a fixed number of clk edges
  // later, and an idle port toggles cmd_ready, so a command can be placed on any chosen edge.
  task automatic align_to_clk(input bit ready);
    real phase;
    do begin
      @(posedge ring_clk);
      phase = ($realtime - period_ns / 2.0) / period_ns;
      phase = phase - $floor(phase);
    end while (phase < 0.25 || phase > 0.45 || cmd_ready !== ready);
  endtask

  function automatic string register_name(input bit reference);
    if (reference) begin
      return "THRESHOLD";
    end
    return "STATUS";
  endfunction

  // One write of STATUS, or of THRESHOLD as the reference, with the command taken at the given
  // edge from the calibrated hold-off. STATUS[2] is set before and after each trial.
  task automatic race_trial(input bit reference, input longint offset, input int step, input logic [5:0] run_flags,
                            output int status, output longint taken);
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit answered;
    bit flag;
    longint label;
    string name;

    address = reference ? ADDR_THRESHOLD : ADDR_STATUS;
    data = reference ? shadow[ADDR_THRESHOLD] : 32'hFFFF_FFFF;
    name = $sformatf("%s write with the command %0d edges from the hold-off", register_name(reference), step);
    wait_dma_idle();
    align_to_clk(!((offset + step) & 1));
    label = cycle;
    command_accept_cycle = -1;
    fork
      begin
        ring_access(1'b1, address, data, status, read_data, answered);
        if (!answered) begin
          report_error({name, ": no response"});
        end
        while (command_accept_cycle < 0) begin
          @(posedge clk);
        end
        flag = reference || status != RING_STATUS_OK;
        ring_read(ADDR_STATUS, status_word(run_flags, flag, 1'b1, 1'b1), RING_STATUS_OK);
        ring_write(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD] ^ 32'h0000_0155, RING_STATUS_BUSY);
      end
      begin
        while (cycle < label + offset + step - 1) begin
          @(posedge clk);
        end
        repeat_last_run(name, 8'(8'hC0 + 2 * (step - RACE_FIRST) + int'(reference)));
      end
    join
    taken = command_accept_cycle - label - offset;
    if (status != RING_STATUS_OK && status != RING_STATUS_BUSY) begin
      report_error($sformatf("%s: status %0d", name, status));
    end
    if (taken != step) begin
      report_error($sformatf("%s: command taken %0d edges from the hold-off", name, taken));
    end
  endtask

  task automatic test_status_command_race();
    logic [5:0] run_flags;
    longint label;
    longint offset;
    int outcomes [2][RACE_STEPS];
    int first_done [2];

    execute_all_cases();
    run_flags = last_expected[0][5:0];

    // a short test calibrates the hold-off edge of a write started on an aligned ring_clk edge
    wait_dma_idle();
    align_to_clk(1'b1);
    label = cycle;
    start_and_wait(mbist_control(1'b1, 3'b100, 8'h01));
    offset = hold_off_cycle - label;
    note($sformatf("hold-off %0d clk edges after the aligned ring_clk edge", offset));
    set_refused_flag("run with a refused THRESHOLD write", 8'hE7);

    for (int step = RACE_FIRST; step <= RACE_LAST; step++) begin
      for (int reference = 0; reference < 2; reference++) begin
        int status;
        longint taken;
        race_trial(reference[0], offset, step, run_flags, status, taken);
        outcomes[reference][step - RACE_FIRST] = status;
      end
    end

    // Each write is refused up to some command edge and done from the next one on, and that
    // edge is the same for STATUS as for THRESHOLD.
    for (int reference = 0; reference < 2; reference++) begin
      string name;
      string text;
      int last_refused;
      name = register_name(reference[0]);
      text = "";
      last_refused = RACE_FIRST - 1;
      first_done[reference] = RACE_LAST + 1;
      for (int step = RACE_LAST; step >= RACE_FIRST; step--) begin
        if (outcomes[reference][step - RACE_FIRST] == RING_STATUS_OK) begin
          first_done[reference] = step;
        end
      end
      for (int step = RACE_FIRST; step <= RACE_LAST; step++) begin
        text = {text, $sformatf(" %0d:%0d", step, outcomes[reference][step - RACE_FIRST])};
        if (outcomes[reference][step - RACE_FIRST] == RING_STATUS_BUSY) begin
          last_refused = step;
        end
      end
      note($sformatf("%s write, command edge and status:%s", name, text));
      if (last_refused < RACE_FIRST || first_done[reference] > RACE_LAST) begin
        report_error($sformatf("%s sweep never crossed the race", name));
      end else if (last_refused + 1 != first_done[reference]) begin
        report_error($sformatf("%s write refused at command edge %0d, done at edge %0d", name, last_refused,
                               first_done[reference]));
      end
    end
    if (first_done[0] != first_done[1]) begin
      report_error($sformatf("STATUS write done from command edge %0d, THRESHOLD write from edge %0d",
                             first_done[0], first_done[1]));
    end
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    read_back_shadow(1'b0);
  endtask

  task automatic test_status_resets();
    logic [5:0] run_flags;

    execute_all_cases();
    run_flags = last_expected[0][5:0];

    note("ring_rst_n keeps the flag");
    set_refused_flag("run with a refused THRESHOLD write", 8'hE8);
    ring_reset(RESET_NS);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);

    note("STATUS writes as the first access after ring_rst_n");
    ring_reset(RESET_NS);
    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
    ring_reset(RESET_NS);
    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
    read_back_shadow(1'b0);

    note("rst_n clears the flag, with a STATUS write of bit 2 at 0 as the first access");
    set_refused_flag("run with a refused THRESHOLD write", 8'hE9);
    // the line kind too, which no case leaves set before a reset
    ring_write(ADDR_CONFIG, shadow[ADDR_CONFIG] | 32'h0000_0001, RING_STATUS_OK);
    engine_reset(RESET_NS);
    // The reset started on a ring_clk edge and lasts four ring periods, so it ends on one. A frame
    // started in that time step races the clock, so it starts on the falling edge instead.
    @(negedge ring_clk);
    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
    ring_read(ADDR_STATUS, REVISION_FIELD, RING_STATUS_OK);
    read_back_shadow(1'b1);
    check_reset_values("after rst_n");

    note("STATUS write of ones as the first access after rst_n");
    restore_shadow();
    set_refused_flag("run with a refused THRESHOLD write", 8'hEA);
    engine_reset(RESET_NS);
    @(negedge ring_clk);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
    ring_read(ADDR_STATUS, REVISION_FIELD, RING_STATUS_OK);
    read_back_shadow(1'b1);
    restore_shadow();
    repeat_last_run("run after the resets", 8'hEB);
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
    split_case_list();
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

    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    case (test_name)
      "clean":        test_clean();
      "faults":       test_faults();
      "registers":    test_registers();
      "race":         test_race();
      "engine_reset": test_engine_reset();
      "ring_reset":   test_ring_reset();
      "unmapped":     test_unmapped();
      "status_idle":  test_status_idle();
      "status_memory_test": test_status_memory_test();
      "status_command_race": test_status_command_race();
      "status_resets": test_status_resets();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (rule_violations != 0) begin
      report_error($sformatf("%0d violations of the A_BIST_EN rule", rule_violations));
    end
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
