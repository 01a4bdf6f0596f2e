diff -ruN a/tb/case_runner.svh b/tb/case_runner.svh
--- a/tb/case_runner.svh	2026-12-25 19:17:25.044285065 +0000
+++ b/tb/case_runner.svh	2026-12-25 19:17:44.938460226 +0000
@@ -127,7 +127,8 @@
 
         OP_RING_WRITE: begin
           ring_write(case_memory[pc][9:0], case_memory[pc+1], int'(case_memory[pc+2]));
-          if (case_memory[pc+2] == 0) begin
+          // STATUS takes writes but holds no setting, so it is never read back or restored
+          if (case_memory[pc+2] == 0 && case_memory[pc][9:0] != ADDR_STATUS) begin
             shadow[int'(case_memory[pc][9:0])] = case_memory[pc+1];
           end
           pc += 3;
diff -ruN a/tb/tusker_cge_mbist_tb.sv b/tb/tusker_cge_mbist_tb.sv
--- a/tb/tusker_cge_mbist_tb.sv	2026-12-25 19:17:25.044574678 +0000
+++ b/tb/tusker_cge_mbist_tb.sv	2026-12-25 19:51:37.167066580 +0000
@@ -953,6 +953,312 @@
     check_reset_values("after the unmapped probes");
   endtask
 
+  // STATUS WRITES
+  localparam logic [31:0] REVISION_FIELD = 32'h1200_0000;
+  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0004;
+  localparam int          RACE_FIRST = -1;  // command edges from the calibrated hold-off
+  localparam int          RACE_LAST = 5;
+  localparam int          RACE_STEPS = RACE_LAST - RACE_FIRST + 1;
+  localparam logic [9:0]  STATUS_ALIASES [7] = '{10'h000, 10'h011, 10'h021, 10'h041, 10'h081, 10'h201, 10'h301};
+
+  function automatic logic [31:0] status_word(input logic [5:0] flags, input bit refused, input bit valid,
+                                              input bit busy);
+    return REVISION_FIELD | {18'd0, flags, 5'd0, refused, valid, busy};
+  endfunction
+
+  function automatic logic [31:0] bad_command_header(input logic [7:0] tag);
+    return {4'hF, 4'h0, tag, 8'h00, 2'b00, 6'b10_0000};
+  endfunction
+
+  // The last run again, with a THRESHOLD write refused while it runs, which sets STATUS[2].
+  task automatic set_refused_flag(input string label, input logic [7:0] tag);
+    fork
+      repeat_last_run(label, tag);
+      begin
+        wait_for_streaming(50);
+        ring_write(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD] ^ 32'h0000_0155, RING_STATUS_BUSY);
+        ring_read_bits(ADDR_STATUS, 32'h0000_0005, 32'h0000_0005);
+      end
+    join
+  endtask
+
+  task automatic test_status_idle();
+    logic [5:0] run_flags;
+    logic [31:0] expected [$];
+    logic [31:0] tiles [$];
+
+    execute_all_cases();
+    run_flags = last_expected[0][5:0];
+    ring_read_bits(ADDR_ID, 32'hFFFF_0000, 32'h7C6E_0000);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+
+    note("STATUS writes during a run, the first of them with the flag clear");
+    fork
+      repeat_last_run("run with refused STATUS writes", 8'hE1);
+      begin
+        wait_for_streaming(50);
+        ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_BUSY);
+        ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b1), RING_STATUS_OK);
+        ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_BUSY);
+        ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b1), RING_STATUS_OK);
+      end
+    join
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+
+    // a bad command leaves its flag in STATUS[13:8] with the model still valid
+    expected.push_back(bad_command_header(8'hE2));
+    run_and_check("bad command", {4'h2, last_command[27:8], 8'hE2}, expected, tiles);
+    ring_read(ADDR_STATUS, status_word(6'h20, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+
+    note("idle STATUS writes");
+    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(6'h20, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_STATUS, 32'h0000_0000, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(6'h20, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(6'h20, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(6'h20, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_ID, CLEAR_REFUSED, RING_STATUS_REFUSED);
+    ring_read(ADDR_STATUS, status_word(6'h20, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+
+    note("flag set by a refused THRESHOLD write, kept by writes to the addresses that share STATUS's low bits");
+    set_refused_flag("run with a refused THRESHOLD write", 8'hE3);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+    foreach (STATUS_ALIASES[i]) begin
+      ring_write(STATUS_ALIASES[i], 32'hFFFF_FFFF, RING_STATUS_REFUSED);
+    end
+    // word 1 of entry 0 with bit 2 set, which may move the entry out of bounds, then restored
+    begin
+      int status;
+      logic [31:0] data;
+      bit answered;
+      ring_access(1'b1, ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1] | CLEAR_REFUSED, status, data, answered);
+      if (!answered || (status != RING_STATUS_OK && status != RING_STATUS_REFUSED)) begin
+        report_error($sformatf("entry 0 word 1 with bit 2 set answered %0d with status %0d", answered, status));
+      end
+      ring_write(ADDR_CALIPER + 10'd1, shadow[ADDR_CALIPER + 1], RING_STATUS_OK);
+    end
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+
+    read_back_shadow(1'b0);
+    check_reset_values("after the STATUS writes");
+    repeat_last_run("run after the STATUS writes", 8'hE4);
+  endtask
+
+  task automatic test_status_memory_test();
+    logic [5:0] run_flags;
+
+    execute_all_cases();
+    run_flags = last_expected[0][5:0];
+    set_refused_flag("run with a refused THRESHOLD write", 8'hE5);
+
+    note("STATUS writes during a memory test");
+    expect_report(8'hFF, 3'b001);
+    mark_pins();
+    fork
+      ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b1, 3'b001, 8'hFF), RING_STATUS_OK);
+      watch_hold_off(cycle + 4000);
+    join
+    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    // refused by the test and not by a busy engine, so the flag stays clear
+    ring_write(ADDR_MBIST_CONTROL, mbist_control(1'b0, 3'b010, 8'h0F), RING_STATUS_BUSY);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
+    ring_read_bits(ADDR_MBIST_STATUS, 32'h0000_0003, 32'h0000_0001);
+    if (hold_off_cycle < 0) begin
+      report_error("memory test with STATUS writes: cmd_ready was never held off");
+    end else begin
+      watch_release(hold_off_cycle + MARCH_OPERATIONS + 400);
+      if (release_cycle < 0) begin
+        report_error("memory test with STATUS writes: cmd_ready still low after the test");
+      end
+    end
+    check_report("memory test with STATUS writes", mbist_control(1'b1, 3'b001, 8'hFF));
+    check_pins("memory test with STATUS writes", 8'hFF, 3'b001);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    repeat_last_run("run after the memory test", 8'hE6);
+  endtask
+
+  // Wait for a ring_clk edge in a fixed part of the clk period, with cmd_ready at the given
+  // level. A ring access started there reaches the register file a fixed number of clk edges
+  // later, and an idle port toggles cmd_ready, so a command can be placed on any chosen edge.
+  task automatic align_to_clk(input bit ready);
+    real phase;
+    do begin
+      @(posedge ring_clk);
+      phase = ($realtime - period_ns / 2.0) / period_ns;
+      phase = phase - $floor(phase);
+    end while (phase < 0.25 || phase > 0.45 || cmd_ready !== ready);
+  endtask
+
+  function automatic string register_name(input bit reference);
+    if (reference) begin
+      return "THRESHOLD";
+    end
+    return "STATUS";
+  endfunction
+
+  // One write of STATUS, or of THRESHOLD as the reference, with the command taken at the given
+  // edge from the calibrated hold-off. STATUS[2] is set before and after each trial.
+  task automatic race_trial(input bit reference, input longint offset, input int step, input logic [5:0] run_flags,
+                            output int status, output longint taken);
+    logic [9:0] address;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    bit answered;
+    bit flag;
+    longint label;
+    string name;
+
+    address = reference ? ADDR_THRESHOLD : ADDR_STATUS;
+    data = reference ? shadow[ADDR_THRESHOLD] : 32'hFFFF_FFFF;
+    name = $sformatf("%s write with the command %0d edges from the hold-off", register_name(reference), step);
+    wait_dma_idle();
+    align_to_clk(!((offset + step) & 1));
+    label = cycle;
+    command_accept_cycle = -1;
+    fork
+      begin
+        ring_access(1'b1, address, data, status, read_data, answered);
+        if (!answered) begin
+          report_error({name, ": no response"});
+        end
+        while (command_accept_cycle < 0) begin
+          @(posedge clk);
+        end
+        flag = reference || status != RING_STATUS_OK;
+        ring_read(ADDR_STATUS, status_word(run_flags, flag, 1'b1, 1'b1), RING_STATUS_OK);
+        ring_write(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD] ^ 32'h0000_0155, RING_STATUS_BUSY);
+      end
+      begin
+        while (cycle < label + offset + step - 1) begin
+          @(posedge clk);
+        end
+        repeat_last_run(name, 8'(8'hC0 + 2 * (step - RACE_FIRST) + int'(reference)));
+      end
+    join
+    taken = command_accept_cycle - label - offset;
+    if (status != RING_STATUS_OK && status != RING_STATUS_BUSY) begin
+      report_error($sformatf("%s: status %0d", name, status));
+    end
+    if (taken != step) begin
+      report_error($sformatf("%s: command taken %0d edges from the hold-off", name, taken));
+    end
+  endtask
+
+  task automatic test_status_command_race();
+    logic [5:0] run_flags;
+    longint label;
+    longint offset;
+    int outcomes [2][RACE_STEPS];
+    int first_done [2];
+
+    execute_all_cases();
+    run_flags = last_expected[0][5:0];
+
+    // a short test calibrates the hold-off edge of a write started on an aligned ring_clk edge
+    wait_dma_idle();
+    align_to_clk(1'b1);
+    label = cycle;
+    start_and_wait(mbist_control(1'b1, 3'b100, 8'h01));
+    offset = hold_off_cycle - label;
+    note($sformatf("hold-off %0d clk edges after the aligned ring_clk edge", offset));
+    set_refused_flag("run with a refused THRESHOLD write", 8'hE7);
+
+    for (int step = RACE_FIRST; step <= RACE_LAST; step++) begin
+      for (int reference = 0; reference < 2; reference++) begin
+        int status;
+        longint taken;
+        race_trial(reference[0], offset, step, run_flags, status, taken);
+        outcomes[reference][step - RACE_FIRST] = status;
+      end
+    end
+
+    // Each write is refused up to some command edge and done from the next one on, and that
+    // edge is the same for STATUS as for THRESHOLD.
+    for (int reference = 0; reference < 2; reference++) begin
+      string name;
+      string text;
+      int last_refused;
+      name = register_name(reference[0]);
+      text = "";
+      last_refused = RACE_FIRST - 1;
+      first_done[reference] = RACE_LAST + 1;
+      for (int step = RACE_LAST; step >= RACE_FIRST; step--) begin
+        if (outcomes[reference][step - RACE_FIRST] == RING_STATUS_OK) begin
+          first_done[reference] = step;
+        end
+      end
+      for (int step = RACE_FIRST; step <= RACE_LAST; step++) begin
+        text = {text, $sformatf(" %0d:%0d", step, outcomes[reference][step - RACE_FIRST])};
+        if (outcomes[reference][step - RACE_FIRST] == RING_STATUS_BUSY) begin
+          last_refused = step;
+        end
+      end
+      note($sformatf("%s write, command edge and status:%s", name, text));
+      if (last_refused < RACE_FIRST || first_done[reference] > RACE_LAST) begin
+        report_error($sformatf("%s sweep never crossed the race", name));
+      end else if (last_refused + 1 != first_done[reference]) begin
+        report_error($sformatf("%s write refused at command edge %0d, done at edge %0d", name, last_refused,
+                               first_done[reference]));
+      end
+    end
+    if (first_done[0] != first_done[1]) begin
+      report_error($sformatf("STATUS write done from command edge %0d, THRESHOLD write from edge %0d",
+                             first_done[0], first_done[1]));
+    end
+    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    read_back_shadow(1'b0);
+  endtask
+
+  task automatic test_status_resets();
+    logic [5:0] run_flags;
+
+    execute_all_cases();
+    run_flags = last_expected[0][5:0];
+
+    note("ring_rst_n keeps the flag");
+    set_refused_flag("run with a refused THRESHOLD write", 8'hE8);
+    ring_reset(RESET_NS);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+
+    note("STATUS writes as the first access after ring_rst_n");
+    ring_reset(RESET_NS);
+    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b1, 1'b1, 1'b0), RING_STATUS_OK);
+    ring_reset(RESET_NS);
+    ring_write(ADDR_STATUS, CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, status_word(run_flags, 1'b0, 1'b1, 1'b0), RING_STATUS_OK);
+    read_back_shadow(1'b0);
+
+    note("rst_n clears the flag, with a STATUS write of bit 2 at 0 as the first access");
+    set_refused_flag("run with a refused THRESHOLD write", 8'hE9);
+    // the line kind too, which no case leaves set before a reset
+    ring_write(ADDR_CONFIG, shadow[ADDR_CONFIG] | 32'h0000_0001, RING_STATUS_OK);
+    engine_reset(RESET_NS);
+    ring_write(ADDR_STATUS, ~CLEAR_REFUSED, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, REVISION_FIELD, RING_STATUS_OK);
+    read_back_shadow(1'b1);
+    check_reset_values("after rst_n");
+
+    note("STATUS write of ones as the first access after rst_n");
+    restore_shadow();
+    set_refused_flag("run with a refused THRESHOLD write", 8'hEA);
+    engine_reset(RESET_NS);
+    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, RING_STATUS_OK);
+    ring_read(ADDR_STATUS, REVISION_FIELD, RING_STATUS_OK);
+    read_back_shadow(1'b1);
+    restore_shadow();
+    repeat_last_run("run after the resets", 8'hEB);
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -996,6 +1302,10 @@
       "engine_reset": test_engine_reset();
       "ring_reset":   test_ring_reset();
       "unmapped":     test_unmapped();
+      "status_idle":  test_status_idle();
+      "status_memory_test": test_status_memory_test();
+      "status_command_race": test_status_command_race();
+      "status_resets": test_status_resets();
       default:        report_error($sformatf("unknown test %s", test_name));
     endcase
 
