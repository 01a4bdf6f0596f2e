// Prints every fit engine routine run with the cycle of each issued instruction, for scripts/fit_cycles.py.
module fit_cycles_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       core_start,
  input logic [2:0] next_task,
  input logic       core_done,
  input logic       edge_fire,
  input logic       edge_found,
  input logic       last_edge,
  input logic       geo_valid,
  input logic       issue,
  input logic       taken,
  input logic [8:0] fetch_pc
);

  localparam string TASK_NAMES [8] = '{"NONE", "INIT", "EDGE", "SOLVE", "REPLACE", "FINAL", "FINISH", "UNKNOWN"};

  longint cycle = 0;
  longint start_cycle = 0;
  bit     running = 1'b0;
  int     address = -1;    // word in the instruction register, -1 for a bubble
  string  task_name;
  string  issued;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled in the middle of the cycle, where every input of the engine is settled.
  always @(negedge clk) begin
    if (!rst_n) begin
      running = 1'b0;
      address = -1;
    end else begin
      if (edge_fire) begin
        $display("FIT_EDGE %0d %0d %0d", cycle, edge_found, last_edge);
      end
      if (geo_valid) begin
        $display("FIT_GEO %0d", cycle);
      end

      if (core_start) begin
        running = 1'b1;
        start_cycle = cycle;
        task_name = TASK_NAMES[next_task];
        issued = "";
      end
      if (running && issue && address >= 0) begin
        issued = {issued, $sformatf(" %0d:%0d%s", address, cycle - start_cycle, taken ? "T" : "")};
      end
      if (running && core_done) begin
        $display("FIT_ROUTINE %s %0d %0d%s", task_name, start_cycle, cycle, issued);
        running = 1'b0;
      end

      // the instruction register loads at a start or an issue, and takes a bubble behind a taken branch
      if (core_start || issue) begin
        address = taken ? -1 : int'(fetch_pc);
      end
    end
  end

endmodule

bind fit_engine fit_cycles_monitor u_fit_cycles_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .core_start (core_start),
  .next_task  (next_task),
  .core_done  (core_done),
  .edge_fire  (edge_fire),
  .edge_found (edge_found),
  .last_edge  (last_edge),
  .geo_valid  (geo_valid),
  .issue      (u_core.issue),
  .taken      (u_core.taken),
  .fetch_pc   (u_core.fetch_pc)
);
