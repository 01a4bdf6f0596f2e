  // MEMORY TEST REGISTERS
  localparam logic [9:0]  ADDR_MBIST_CONTROL = 10'h020;
  localparam logic [9:0]  ADDR_MBIST_STATUS = 10'h021;
  localparam logic [9:0]  ADDR_MBIST_FAIL_WHERE = 10'h022;
  localparam logic [9:0]  ADDR_MBIST_FAIL_BITS = 10'h023;
  localparam logic [31:0] MBIST_CONTROL_RESET = 32'h0000_FF0E;
  localparam logic [31:0] MBIST_CONTROL_STORED = 32'h0000_FF0E;  // bits kept by a write; start reads 0
  localparam logic [31:0] MBIST_DONE = 32'h0000_0002;
  localparam logic [2:0]  PASSES_ALL = 3'b111;      // {masked-write pass, checkerboard, solid}
  localparam int          MARCH_OPERATIONS = 10 * 512;
  localparam int          MASKED_OPERATIONS = 3 * 512;

  function automatic logic [31:0] mbist_control(input bit start, input logic [2:0] passes, input logic [7:0] arrays);
    return {16'h0000, arrays, 4'h0, passes, start};
  endfunction

  function automatic int mbist_operations(input logic [2:0] passes);
    return (passes[0] ? MARCH_OPERATIONS : 0) + (passes[1] ? MARCH_OPERATIONS : 0)
           + (passes[2] ? MASKED_OPERATIONS : 0);
  endfunction

  function automatic real edge_ns(input longint label);
    return (real'(label) + 0.5) * period_ns;
  endfunction

  // COMMAND PORT HOLD-OFF
  // An idle engine raises cmd_ready on alternate edges, so the second low sample in a row marks the
  // hold-off of a start, which begins while the start still waits on the register bus.
  longint hold_off_cycle = -1;
  longint release_cycle = -1;

  task automatic watch_hold_off(input longint deadline);
    longint last_high;
    int low_samples;
    last_high = cycle;
    low_samples = 0;
    hold_off_cycle = -1;
    while (hold_off_cycle < 0 && cycle < deadline) begin
      @(posedge clk);
      if (cmd_ready) begin
        last_high = cycle;
        low_samples = 0;
      end else begin
        low_samples++;
        if (low_samples == 2) begin
          hold_off_cycle = last_high + 2;
        end
      end
    end
  endtask

  task automatic watch_release(input longint deadline);
    release_cycle = -1;
    while (release_cycle < 0 && cycle < deadline) begin
      @(posedge clk);
      if (cmd_ready) begin
        release_cycle = cycle;
      end
    end
  endtask

  // START AND END AT THE COMMAND PORT
  task automatic start_and_wait(input logic [31:0] control);
    release_cycle = -1;
    fork
      ring_write(ADDR_MBIST_CONTROL, control, RING_STATUS_OK);
      watch_hold_off(cycle + 4000);
    join
    if (hold_off_cycle < 0) begin
      report_error($sformatf("memory test %08h: cmd_ready was never held off", control));
      return;
    end
    watch_release(hold_off_cycle + mbist_operations(control[3:1]) + 400);
    if (release_cycle < 0) begin
      report_error($sformatf("memory test %08h: cmd_ready still low %0d cycles after the hold-off at cycle %0d",
                             control, mbist_operations(control[3:1]) + 400, hold_off_cycle));
    end
  endtask

  // WORKLOAD PHASE
  task automatic memory_test_phase();
    note("memory test on every array");
    start_and_wait(mbist_control(1'b1, PASSES_ALL, 8'hFF));
    ring_read(ADDR_MBIST_STATUS, MBIST_DONE, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_WHERE, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_FAIL_BITS, 32'h0, RING_STATUS_OK);
    ring_read(ADDR_MBIST_CONTROL, MBIST_CONTROL_RESET, RING_STATUS_OK);
    if (release_cycle >= 0) begin
      $display("FIGURE mbist_start_ns %0d", longint'(edge_ns(hold_off_cycle)));
      $display("FIGURE mbist_end_ns %0d", longint'(edge_ns(release_cycle)));
      $display("FIGURE mbist_cycles %0d", release_cycle - hold_off_cycle);
    end
  endtask
