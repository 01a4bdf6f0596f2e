  // INSPECTION SEQUENCER
  typedef struct {
    logic [31:0] data;
    logic        last;
    longint      accept_cycle;
  } result_word_t;

  result_word_t result_queue [$];
  int           backpressure_percent = 0;
  longint       command_accept_cycle = 0;
  longint       result_last_cycle = 0;

  // COMMAND PORT
  // The data goes first, because each intra-assignment delay here is waited out in turn. A clock
  // edge between the two updates then sees the new word with cmd_valid still low.
  task automatic send_command(input logic [31:0] word);
    cmd_data <= #(DRIVE_SKEW_NS) word;
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b1;
    do begin
      @(posedge clk);
    end while (!(cmd_ready && cmd_valid));
    command_accept_cycle = cycle;
    cmd_valid <= #(DRIVE_SKEW_NS) 1'b0;
  endtask

  // RESULT PORT
  logic        result_held = 1'b0;
  logic [32:0] result_held_payload;

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      result_word_t word;
      word.data = result_data;
      word.last = result_last;
      word.accept_cycle = cycle;
      result_queue.push_back(word);
      if (result_last) begin
        result_last_cycle = cycle;
      end
    end

    // a word must stay valid and stable until it is taken
    if (result_held && rst_n) begin
      if (!result_valid) begin
        report_error($sformatf("result_valid dropped before result_ready at cycle %0d", cycle));
      end else if ({result_last, result_data} != result_held_payload) begin
        report_error($sformatf("result word changed while held at cycle %0d", cycle));
      end
    end
    result_held <= result_valid && !result_ready && rst_n;
    result_held_payload <= {result_last, result_data};

    result_ready <= #(DRIVE_SKEW_NS) (random_percent() >= backpressure_percent);
  end

  // Collect one result stream up to result_last, or give up after the limit.
  task automatic collect_result(output result_word_t words [$], input longint limit_cycles);
    longint deadline;
    bit done;
    deadline = cycle + limit_cycles;
    words.delete();
    done = 1'b0;
    while (!done) begin
      while (result_queue.size() > 0 && !done) begin
        result_word_t word;
        word = result_queue.pop_front();
        words.push_back(word);
        done = word.last;
      end
      if (!done) begin
        if (cycle > deadline) begin
          // later steps would only fail on the busy engine
          report_error($sformatf("no result_last within %0d cycles (%0d words so far, %0d tile requests in all, DMA at tile %0d beat %0d with %0d owed)",
                                 limit_cycles, words.size(), request_count, streaming_number, streaming_beat, dma_queue.size()));
          $display("BENCH FAIL: run did not finish");
          $finish;
        end
        @(posedge clk);
      end
    end
  endtask

  // Compare a result stream with the expected words, word by word.
  function automatic void compare_result(input string label, input result_word_t words [$],
                                         input logic [31:0] expected [$]);
    int count;
    count = (words.size() < expected.size()) ? words.size() : expected.size();
    for (int i = 0; i < count; i++) begin
      if (words[i].data !== expected[i]) begin
        report_error($sformatf("%s: result word %0d is %08h, expected %08h", label, i, words[i].data, expected[i]));
      end
    end
    if (words.size() != expected.size()) begin
      report_error($sformatf("%s: %0d result words, expected %0d", label, words.size(), expected.size()));
    end
  endfunction
