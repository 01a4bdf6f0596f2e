  // CASE FILES
  localparam int CASE_WORDS = 1 << 16;
  localparam int OP_END = 0;
  localparam int OP_RING_WRITE = 1;
  localparam int OP_RING_READ = 2;
  localparam int OP_FRAME = 3;
  localparam int OP_RUN = 4;
  localparam int OP_IDLE = 5;

  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_CALIPER = 10'h100;
  localparam logic [9:0] ADDR_EDGE = 10'h200;

  logic [31:0] case_memory [CASE_WORDS];
  logic [31:0] tile_memory [CASE_WORDS];  // per RUN step: request count, then (y << 16) | x of each
  int          tile_pointer;
  string       case_name;

  // registers as last written with status 0
  logic [31:0] shadow [int];

  // edge point words as the case last read them with status 0
  logic [31:0] edge_words [int];

  // last frame and run of the case, for the repeat after a reset
  logic [31:0] last_frame [8];
  logic [31:0] last_command;
  logic [31:0] last_expected [$];
  logic [31:0] last_tiles [$];

  // figures from the workload run
  bit     figures_enabled = 1'b0;
  longint caliper_cycles = 0;
  longint refit_cycles = 0;
  longint refit_calipers = 0;
  longint refit_margin = -(64'sd1 <<< 40);
  longint first_tile_cycles = 0;
  int     runs_done = 0;

  // stream faults expected in the next run's header
  bit expect_stream_error = 1'b0;

  task automatic load_case(input string path);
    string tiles_path;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_memory[i] = 32'h0;
      tile_memory[i] = 32'h0;
    end
    case_name = path;
    $readmemh(path, case_memory);
    tiles_path = {path.substr(0, path.len() - 5), ".tiles.hex"};
    $readmemh(tiles_path, tile_memory);
    tile_pointer = 0;
  endtask

  // Tile requests of a run against the list from the case file.
  function automatic void compare_tiles(input string label, input int first_request, input int made,
                                        input logic [31:0] expected [$]);
    for (int i = 0; i < made && i < expected.size(); i++) begin
      tile_request_t request;
      logic [1:0] tag;
      request = request_log[first_request + i];
      tag = 2'(tags_issued + i);
      if ({4'h0, request.y, 4'h0, request.x} !== expected[i]) begin
        report_error($sformatf("%s: tile request %0d at (%0d, %0d), expected (%0d, %0d)", label, i,
                               request.x, request.y, expected[i][11:0], expected[i][27:16]));
      end
      if (request.tag !== tag) begin
        report_error($sformatf("%s: tile request %0d has tag %0d, expected %0d", label, i, request.tag, tag));
      end
    end
    if (made != expected.size()) begin
      report_error($sformatf("%s: %0d tile requests, expected %0d", label, made, expected.size()));
    end
    tags_issued += made;
  endfunction

  function automatic int run_limit_cycles(input int calipers, input int iterations);
    return 4000 + calipers * iterations * 3000;
  endfunction

  // RUN STEP
  task automatic run_and_check(input string label, input logic [31:0] command, input logic [31:0] expected [$],
                               input logic [31:0] tiles [$]);
    result_word_t words [$];
    logic [31:0] expected_words [$];
    int first_request;
    int calipers;
    int iterations;

    expected_words = expected;
    if (expect_stream_error && expected_words.size() > 0) begin
      expected_words[0][2] = 1'b1;
    end
    calipers = shadow.exists(ADDR_CONFIG) ? int'(shadow[ADDR_CONFIG][13:8]) : 0;
    iterations = shadow.exists(ADDR_CONFIG) ? int'(shadow[ADDR_CONFIG][5:4]) + 1 : 1;

    if (result_queue.size() != 0) begin
      report_error($sformatf("%s: %0d result words arrived with no command", label, result_queue.size()));
      result_queue.delete();
    end
    first_request = request_count;
    send_command(command);
    collect_result(words, run_limit_cycles(calipers, iterations));
    compare_result(label, words, expected_words);
    compare_tiles(label, first_request, request_count - first_request, tiles);
    runs_done++;

    if (figures_enabled && words.size() > 0) begin
      measure_figures(first_request, calipers, int'(words[0].data[7:6]) + 1);
    end
  endtask

  // Execute a case file step by step.
  task automatic execute_case(input string path);
    int pc;
    int step;
    logic [31:0] opcode;

    load_case(path);
    pc = 0;
    step = 0;
    forever begin
      opcode = case_memory[pc];
      pc++;
      case (opcode)
        OP_END: begin
          break;
        end

        OP_RING_WRITE: begin
          ring_write(case_memory[pc][9:0], case_memory[pc+1], int'(case_memory[pc+2]));
          // STATUS takes writes but holds no setting, so it is never read back or restored
          if (case_memory[pc+2] == 0 && case_memory[pc][9:0] != ADDR_STATUS) begin
            shadow[int'(case_memory[pc][9:0])] = case_memory[pc+1];
          end
          pc += 3;
        end

        OP_RING_READ: begin
          ring_read(case_memory[pc][9:0], case_memory[pc+1], int'(case_memory[pc+2]));
          if (case_memory[pc+2] == 0 && case_memory[pc][9:7] == ADDR_EDGE[9:7]) begin
            edge_words[int'(case_memory[pc][9:0])] = case_memory[pc+1];
          end
          pc += 3;
        end

        OP_FRAME: begin
          logic [31:0] words [8];
          for (int i = 0; i < 8; i++) begin
            words[i] = case_memory[pc+i];
          end
          wait_dma_idle();
          set_frame(words);
          last_frame = words;
          pc += 8;
        end

        OP_RUN: begin
          logic [31:0] command;
          logic [31:0] expected [$];
          logic [31:0] tiles [$];
          int count;
          command = case_memory[pc];
          count = int'(case_memory[pc+1]);
          for (int i = 0; i < count; i++) begin
            expected.push_back(case_memory[pc+2+i]);
          end
          pc += 2 + count;
          count = int'(tile_memory[tile_pointer]);
          for (int i = 0; i < count; i++) begin
            tiles.push_back(tile_memory[tile_pointer+1+i]);
          end
          tile_pointer += 1 + count;
          run_and_check($sformatf("%s step %0d", path, step), command, expected, tiles);
          last_command = command;
          last_expected = expected;
          last_tiles = tiles;
        end

        OP_IDLE: begin
          repeat (int'(case_memory[pc])) @(posedge clk);
          pc++;
        end

        default: begin
          report_error($sformatf("%s: unknown opcode %08h at word %0d", path, opcode, pc - 1));
          break;
        end
      endcase
      step++;
      if (pc >= CASE_WORDS - 80) begin
        report_error($sformatf("%s: no END step", path));
        break;
      end
    end
    note($sformatf("case %s: %0d steps", path, step));
  endtask

  // Repeat the last frame and run of the case, with the model as it stands.
  task automatic repeat_last_run(input string label, input logic [7:0] tag);
    logic [31:0] command;
    logic [31:0] expected [$];
    note(label);
    wait_dma_idle();
    set_frame(last_frame);
    command = last_command;
    command[7:0] = tag;
    expected = last_expected;
    if (expected.size() > 0) begin
      expected[0][23:16] = tag;
    end
    run_and_check(label, command, expected, last_tiles);
  endtask

  // Read back every register the case wrote, expecting the written value or the reset value.
  task automatic read_back_shadow(input bit after_engine_reset);
    foreach (shadow[address]) begin
      ring_read(10'(address), after_engine_reset ? 32'h0 : shadow[address], RING_STATUS_OK);
    end
  endtask

  // Write every register back as the case left it, in address order, so that word 0 of an entry
  // goes before its word 1.
  task automatic restore_shadow();
    foreach (shadow[address]) begin
      ring_write(10'(address), shadow[address], RING_STATUS_OK);
    end
  endtask

  function automatic bit is_caliper_64x8(input int index);
    int address;
    address = int'(ADDR_CALIPER) + 2 * index;
    if (!shadow.exists(address) || !shadow.exists(address + 1)) begin
      return 1'b0;
    end
    return shadow[address][31:26] == 6'd63 && shadow[address + 1][29:26] == 4'd7;
  endfunction

  function automatic int caliper_samples(input int index);
    int address;
    address = int'(ADDR_CALIPER) + 2 * index;
    return (int'(shadow[address][31:26]) + 1) * (int'(shadow[address + 1][29:26]) + 1);
  endfunction

  // THROUGHPUT FIGURES
  // Tile requests of a run come in caliper order, iteration after iteration, one per caliper.
  function automatic void measure_figures(input int first_request, input int calipers, input int iterations);
    longint request_at [int];
    int total;
    total = calipers * iterations;
    if (request_count - first_request != total) begin
      report_error($sformatf("run made %0d tile requests, expected %0d calipers x %0d iterations",
                             request_count - first_request, calipers, iterations));
      return;
    end
    for (int i = 0; i < total; i++) begin
      request_at[i] = request_log[first_request + i].accept_cycle;
    end

    // start to start of back-to-back 64x8 calipers
    for (int iteration = 0; iteration < iterations; iteration++) begin
      for (int index = 3; index < calipers; index++) begin
        int number;
        number = iteration * calipers + index;
        if (is_caliper_64x8(index) && is_caliper_64x8(index - 1) && is_caliper_64x8(index - 2)
            && is_caliper_64x8(index - 3)) begin
          longint interval;
          interval = request_at[number] - request_at[number - 1];
          if (interval > caliper_cycles) begin
            caliper_cycles = interval;
          end
        end
      end
    end

    // refit: bound on the last sample to the first re-placed request
    for (int iteration = 1; iteration < iterations; iteration++) begin
      int last;
      int first;
      longint last_sample;
      longint refit;
      longint first_tile;
      last = first_request + iteration * calipers - 1;
      first = first_request + iteration * calipers;
      if (!tile_end_cycle.exists(last) || !tile_end_cycle.exists(first)) begin
        report_error($sformatf("tile %0d or %0d never finished streaming", last, first));
        continue;
      end
      last_sample = tile_end_cycle[last] + FILL_LATENCY + caliper_samples(calipers - 1) - 1;
      refit = request_log[first].accept_cycle - last_sample;
      first_tile = tile_end_cycle[first] + FILL_LATENCY - request_log[first].accept_cycle;
      if (refit - 24 * calipers > refit_margin) begin
        refit_margin = refit - 24 * calipers;
        refit_cycles = refit;
        refit_calipers = calipers;
      end
      if (first_tile > first_tile_cycles) begin
        first_tile_cycles = first_tile;
      end
    end
  endfunction

  task automatic print_figures();
    $display("FIGURE caliper_cycles %0d", caliper_cycles);
    $display("FIGURE refit_cycles %0d", refit_cycles);
    $display("FIGURE refit_calipers %0d", refit_calipers);
    $display("FIGURE first_tile_cycles %0d", first_tile_cycles);
  endtask
