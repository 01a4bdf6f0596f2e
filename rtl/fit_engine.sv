// Fit engine: edge store, Tukey-weighted circle or line fit, re-placement and result words.
module fit_engine
  import fit_entries::*;
#(
  parameter int CALIPERS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,
  output logic        run_done,
  input  logic        cfg_kind,
  input  logic [1:0]  cfg_iterations,
  input  logic [5:0]  cfg_count,
  input  logic [17:0] cfg_ref_x,
  input  logic [17:0] cfg_ref_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_tukey_c,    // the fit uses only the reciprocal
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cfg_tukey_recip,
  input  logic [23:0] cfg_fit_floor,
  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic [5:0]  edge_index,
  input  logic        edge_found,
  input  logic [17:0] edge_x,
  input  logic [17:0] edge_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        edge_saturated, // counted by the sequencer for the result header
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        fit_ready,
  output logic        fit_stop,
  input  logic        geo_req,
  input  logic [5:0]  geo_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] geo_entry,      // model entry of geo_index, from the second cycle after geo_req
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        geo_valid,
  output logic [17:0] geo_cx,
  output logic [17:0] geo_cy,
  output logic [7:0]  geo_dx,
  output logic [7:0]  geo_dy,
  input  logic        iter_start,
  input  logic [1:0]  iter_number,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  output logic        fit_failed,
  output logic        fit_saturated,
  output logic [7:0]  fit_found,
  output logic [1:0]  fit_iterations,
  input  logic        store_load,     // an EDGE read while idle: store_index into the store index
  input  logic [5:0]  store_index,
  output logic [17:0] store_x,
  output logic [17:0] store_y,
  output logic        store_found,
  output logic        store_weighted
);

  // NARROWING
  function automatic logic signed [17:0] relative(input logic [17:0] value, input logic [17:0] origin);
    logic signed [18:0] difference;
    difference = signed'({1'b0, value}) - signed'({1'b0, origin});
    if (difference > 19'sd131071) begin
      return 18'sd131071;
    end
    if (difference < -19'sd131071) begin
      return -18'sd131071;
    end
    return difference[17:0];
  endfunction

  function automatic logic out_of_range(input logic [17:0] value, input logic [17:0] origin);
    logic signed [18:0] difference;
    difference = signed'({1'b0, value}) - signed'({1'b0, origin});
    return difference > 19'sd131071 || difference < -19'sd131071;
  endfunction

  function automatic logic signed [17:0] clamp_relative(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      return 18'sd131071;
    end
    if (value < -24'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic [17:0] clamp_frame(input logic signed [23:0] value);
    if (value[23]) begin
      return '0;
    end
    if (|value[22:18]) begin
      return 18'h3FFFF;
    end
    return value[17:0];
  endfunction

  function automatic logic [7:0] clamp_direction(input logic signed [23:0] value);
    if (value > 24'sd127) begin
      return 8'h7F;
    end
    if (value < -24'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic [15:0] clamp_half(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ROUTINE CONTROL
  typedef enum logic [2:0] {
    TASK_NONE,
    TASK_INIT,
    TASK_EDGE,
    TASK_SOLVE,
    TASK_REPLACE,
    TASK_FINAL,
    TASK_FINISH
  } task_t;

  logic        core_start;
  logic        core_start_q;
  logic [8:0]  core_entry;
  logic        core_busy;
  logic        core_done;
  task_t       task_q;
  task_t       next_task;
  logic [5:0]  index_q;
  logic [5:0]  next_index;

  logic        run_active;
  logic        init_pending;
  logic        edge_pending;
  logic        solve_pending;
  logic        final_pending;
  logic        finish_pending;
  logic        geo_pending;
  logic [1:0]  geo_delay;
  logic [5:0]  geo_index_q;
  logic [17:0] entry_cx_q;
  logic [17:0] entry_cy_q;
  logic [7:0]  entry_dx_q;
  logic [7:0]  entry_dy_q;
  logic [5:0]  final_index;
  logic [5:0]  edges_seen;
  logic [1:0]  iteration_q;
  logic        failed_q;
  logic        saturated_q;
  logic [7:0]  found_q;
  logic        streaming;
  logic [1:0]  word_q;
  logic        moment_clear;
  logic        edge_fire;
  logic        last_edge;

  assign edge_fire = edge_valid && edge_ready;
  assign last_edge = (edges_seen + 6'd1 == cfg_count);

  // COARSE GATE
  // engine_clk clocks every register of the engine and its core. An offered edge point opens the
  // gate in its own cycle, because edge_ready is combinational and the point is taken at once.
  logic coarse_enable;
  logic engine_clk;

  assign coarse_enable = run_start || iter_start || geo_req || edge_valid || store_load
                      || geo_delay != 2'b00 || geo_pending
                      || init_pending || edge_pending || solve_pending || final_pending || finish_pending
                      || core_busy || moment_clear || streaming
                      || !rst_n;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_comb begin
    core_start = 1'b0;
    next_task = TASK_NONE;
    next_index = index_q;
    core_entry = ENTRY_INIT;
    if (!core_busy && !core_start_q) begin
      if (init_pending) begin
        core_start = 1'b1;
        next_task = TASK_INIT;
        core_entry = ENTRY_INIT;
      end else if (geo_pending) begin
        core_start = 1'b1;
        next_task = TASK_REPLACE;
        core_entry = ENTRY_REPLACE;
        next_index = geo_index_q;
      end else if (edge_pending) begin
        core_start = 1'b1;
        next_task = TASK_EDGE;
        core_entry = ENTRY_EDGE;
      end else if (solve_pending) begin
        core_start = 1'b1;
        next_task = TASK_SOLVE;
        core_entry = ENTRY_SOLVE;
      end else if (final_pending) begin
        core_start = 1'b1;
        next_task = TASK_FINAL;
        core_entry = ENTRY_REPLACE;
        next_index = final_index;
      end else if (finish_pending) begin
        core_start = 1'b1;
        next_task = TASK_FINISH;
        core_entry = ENTRY_FINISH;
      end
    end
  end

  logic task_clk;
  logic index_clk;

  clock_gate u_task_gate (
    .clk         (engine_clk),
    .enable      (core_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (task_clk)
  );

  clock_gate u_index_gate (
    .clk         (engine_clk),
    .enable      (core_start || edge_fire || store_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_start_q <= 1'b0;
    end else begin
      core_start_q <= core_start;
    end
  end

  always_ff @(posedge task_clk or negedge rst_n) begin
    if (!rst_n) begin
      task_q <= TASK_NONE;
    end else begin
      task_q <= next_task;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (store_load) begin
      index_q <= store_index;
    end else if (core_start) begin
      index_q <= next_index;
    end else begin
      index_q <= edge_index;
    end
  end

  assign edge_ready = run_active && !fit_stop && !core_busy && !core_start && !core_start_q
                   && !init_pending && !edge_pending && !solve_pending && !geo_pending;

  // CORE
  logic [4:0]  in_select;
  logic [23:0] in_value;
  logic        out_strobe;
  logic [3:0]  out_select;
  logic [23:0] out_a;
  logic [23:0] out_b;

  fit_core u_core (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (core_start),
    .entry        (core_entry),
    .busy         (core_busy),
    .done         (core_done),
    .moment_clear (moment_clear),
    .in_select    (in_select),
    .in_value     (in_value),
    .out_strobe   (out_strobe),
    .out_select   (out_select),
    .out_a        (out_a),
    .out_b        (out_b)
  );

  // EDGE STORE
  logic signed [17:0] edge_relative_x;
  logic signed [17:0] edge_relative_y;
  logic               edge_clamped;
  logic signed [17:0] point_x;
  logic signed [17:0] point_y;
  logic               entry_found;
  logic               entry_placed;
  logic               entry_nonzero;
  logic               place_write;
  logic               weight_write;

  assign edge_relative_x = relative(edge_x, cfg_ref_x);
  assign edge_relative_y = relative(edge_y, cfg_ref_y);
  assign edge_clamped = out_of_range(edge_x, cfg_ref_x) || out_of_range(edge_y, cfg_ref_y);
  assign place_write = out_strobe && out_select == OUT_PLACE;
  assign weight_write = out_strobe && out_select == OUT_NZ;

  fit_store #(
    .CALIPERS (CALIPERS)
  ) u_store (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (run_start),
    .index          (edge_fire ? edge_index : index_q),
    .edge_write     (edge_fire),
    .edge_found     (edge_found),
    .edge_x         (edge_relative_x),
    .edge_y         (edge_relative_y),
    .place_write    (place_write),
    .place_x        (clamp_relative(out_a)),
    .place_y        (clamp_relative(out_b)),
    .weight_write   (weight_write),
    .weight_nonzero (out_a != '0),
    .point_x        (point_x),
    .point_y        (point_y),
    .found          (entry_found),
    .placed         (entry_placed),
    .nonzero        (entry_nonzero)
  );

  // READOUT
  // store_load comes only while the engine is idle, so the index it loads is never one that the
  // engine is using.
  assign store_x = point_x;
  assign store_y = point_y;
  assign store_found = entry_found;
  assign store_weighted = entry_nonzero;

  load_while_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    store_load |-> !run_active && !core_busy && !core_start && !core_start_q && !edge_valid && !run_start
  );

  // INPUT PORTS
  logic signed [17:0] model_x;
  logic signed [17:0] model_y;

  assign model_x = relative(entry_cx_q, cfg_ref_x);
  assign model_y = relative(entry_cy_q, cfg_ref_y);

  always_comb begin
    case (in_select)
      IN_PX: in_value = {{6{point_x[17]}}, point_x};
      IN_PY: in_value = {{6{point_y[17]}}, point_y};
      IN_PX4: in_value = {{4{point_x[17]}}, point_x, 2'b00};
      IN_PY4: in_value = {{4{point_y[17]}}, point_y, 2'b00};
      IN_FOUND: in_value = {23'd0, entry_found};
      IN_PLACED: in_value = {23'd0, entry_placed};
      IN_NZ: in_value = {23'd0, entry_nonzero};
      IN_MCX4: in_value = {{4{model_x[17]}}, model_x, 2'b00};
      IN_MCY4: in_value = {{4{model_y[17]}}, model_y, 2'b00};
      IN_MDX: in_value = {{16{entry_dx_q[7]}}, entry_dx_q};
      IN_MDY: in_value = {{16{entry_dy_q[7]}}, entry_dy_q};
      IN_REFX: in_value = {6'd0, cfg_ref_x};
      IN_REFY: in_value = {6'd0, cfg_ref_y};
      IN_RECIP: in_value = {8'd0, cfg_tukey_recip};
      IN_FLOOR: in_value = cfg_fit_floor[23] ? 24'h7FFFFF : cfg_fit_floor;
      IN_ITER: in_value = {22'd0, iteration_q};
      IN_KIND: in_value = {23'd0, cfg_kind};
      IN_MODE: in_value = {23'd0, task_q == TASK_FINAL};
      IN_NEED: in_value = cfg_kind ? 24'd2 : 24'd3;
      default: in_value = '0;
    endcase
  end

  // OUTPUT PORTS
  logic [31:0] result_q [4];
  logic        geo_center_clk;
  logic        geo_direction_clk;

  clock_gate u_geo_center_gate (
    .clk         (engine_clk),
    .enable      ((out_strobe && out_select == OUT_GEO_C) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (geo_center_clk)
  );

  clock_gate u_geo_direction_gate (
    .clk         (engine_clk),
    .enable      ((out_strobe && out_select == OUT_GEO_D) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (geo_direction_clk)
  );

  always_ff @(posedge geo_center_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_cx <= '0;
      geo_cy <= '0;
    end else begin
      geo_cx <= clamp_frame(out_a);
      geo_cy <= clamp_frame(out_b);
    end
  end

  always_ff @(posedge geo_direction_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_dx <= '0;
      geo_dy <= '0;
    end else begin
      geo_dx <= clamp_direction(out_a);
      geo_dy <= clamp_direction(out_b);
    end
  end

  // Word 2 is written by OUT_RES2 and by OUT_DIR, so its gate opens for either.
  for (genvar k = 0; k < 4; k++) begin : g_result
    logic        word_write;
    logic        word_clk;
    logic [31:0] value_q;

    if (k == 2) begin : g_shared
      assign word_write = out_strobe && (out_select == OUT_RES2 || out_select == OUT_DIR);
    end else begin : g_single
      assign word_write = out_strobe && out_select == OUT_RES0 + 4'(k);
    end

    clock_gate u_gate (
      .clk         (engine_clk),
      .enable      (word_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (k == 2 && out_select == OUT_DIR) begin
        value_q <= {clamp_half(out_a), clamp_half(out_b)};
      end else begin
        value_q <= {{8{out_a[23]}}, out_a};
      end
    end

    assign result_q[k] = value_q;
  end

  // RUN SEQUENCE
  logic run_update;
  logic run_clk;

  assign run_update = run_start || iter_start || geo_req || edge_fire || core_start || core_done
                   || (streaming && res_ready) || (out_strobe && out_select == OUT_FAIL)
                   || !rst_n;

  clock_gate u_run_gate (
    .clk         (engine_clk),
    .enable      (run_update),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      init_pending <= 1'b0;
      edge_pending <= 1'b0;
      solve_pending <= 1'b0;
      final_pending <= 1'b0;
      finish_pending <= 1'b0;
      geo_pending <= 1'b0;
      final_index <= '0;
      edges_seen <= '0;
      iteration_q <= '0;
      failed_q <= 1'b0;
      saturated_q <= 1'b0;
      fit_ready <= 1'b0;
      fit_stop <= 1'b0;
      streaming <= 1'b0;
      word_q <= '0;
    end else begin
      if (core_start) begin
        case (next_task)
          TASK_INIT: init_pending <= 1'b0;
          TASK_EDGE: edge_pending <= 1'b0;
          TASK_SOLVE: solve_pending <= 1'b0;
          TASK_FINAL: final_pending <= 1'b0;
          TASK_FINISH: finish_pending <= 1'b0;
          default: begin
          end
        endcase
      end

      if (geo_req) begin
        geo_pending <= 1'b1;
      end else if (core_start && next_task == TASK_REPLACE) begin
        geo_pending <= 1'b0;
      end

      if (out_strobe && out_select == OUT_FAIL) begin
        failed_q <= 1'b1;
      end

      if (iter_start) begin
        iteration_q <= iter_number;
        edges_seen <= '0;
        fit_ready <= 1'b0;
      end

      if (edge_fire) begin
        if (edge_found) begin
          edge_pending <= 1'b1;
          if (edge_clamped) begin
            saturated_q <= 1'b1;
          end
        end else begin
          edges_seen <= edges_seen + 6'd1;
          if (last_edge) begin
            solve_pending <= 1'b1;
          end
        end
      end

      if (core_done) begin
        case (task_q)
          TASK_EDGE: begin
            edges_seen <= edges_seen + 6'd1;
            if (last_edge) begin
              solve_pending <= 1'b1;
            end
          end
          TASK_SOLVE: begin
            if (failed_q) begin
              fit_stop <= 1'b1;
              finish_pending <= 1'b1;
            end else if (iteration_q == cfg_iterations) begin
              fit_stop <= 1'b1;
              final_pending <= 1'b1;
              final_index <= '0;
            end else begin
              fit_ready <= 1'b1;
            end
          end
          TASK_FINAL: begin
            if (final_index + 6'd1 == cfg_count) begin
              finish_pending <= 1'b1;
            end else begin
              final_index <= final_index + 6'd1;
              final_pending <= 1'b1;
            end
          end
          TASK_FINISH: begin
            streaming <= 1'b1;
            word_q <= '0;
          end
          default: begin
          end
        endcase
      end

      if (streaming && res_ready) begin
        word_q <= word_q + 2'd1;
        if (word_q == 2'd3) begin
          streaming <= 1'b0;
          run_active <= 1'b0;
        end
      end

      if (run_start) begin
        run_active <= 1'b1;
        init_pending <= 1'b1;
        edge_pending <= 1'b0;
        solve_pending <= 1'b0;
        final_pending <= 1'b0;
        finish_pending <= 1'b0;
        edges_seen <= '0;
        iteration_q <= '0;
        failed_q <= 1'b0;
        saturated_q <= 1'b0;
        fit_ready <= 1'b0;
        fit_stop <= 1'b0;
        streaming <= 1'b0;
      end
    end
  end

  // STROBES
  // The answer leaves with the geometry, while the routine goes on to the residual spread.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_valid <= 1'b0;
      moment_clear <= 1'b0;
    end else begin
      geo_valid <= out_strobe && out_select == OUT_GEO_D && task_q == TASK_REPLACE;
      moment_clear <= run_start || (core_done && task_q == TASK_SOLVE);
    end
  end

  // run_done pulses in the cycle after the last word, when the coarse gate may already be closed,
  // so it stays on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= streaming && res_ready && word_q == 2'd3;
    end
  end

  // FOUND COUNT
  // A found edge in the cycle of iter_start still counts, and run_start overrides both.
  logic found_clear;
  logic found_count;
  logic found_clk;

  assign found_clear = run_start || iter_start;
  assign found_count = edge_fire && edge_found;

  clock_gate u_found_gate (
    .clk         (engine_clk),
    .enable      ((found_clear || found_count) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= '0;
    end else if (run_start) begin
      found_q <= '0;
    end else if (found_count) begin
      found_q <= found_q + 8'd1;
    end else begin
      found_q <= '0;
    end
  end

  // GEOMETRY REQUESTS
  // The model entry of geo_index reaches geo_entry two cycles after the request, because the
  // sequencer addresses the caliper table in the same cycle and the table answers a cycle later.
  // The routine starts at once and reads the entry no earlier than its fifth instruction.
  logic geo_index_clk;
  logic entry_clk;

  clock_gate u_geo_index_gate (
    .clk         (engine_clk),
    .enable      (geo_req || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (geo_index_clk)
  );

  clock_gate u_entry_gate (
    .clk         (engine_clk),
    .enable      (geo_delay[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_delay <= '0;
    end else begin
      geo_delay <= {geo_delay[0], geo_req};
    end
  end

  always_ff @(posedge geo_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_index_q <= '0;
    end else begin
      geo_index_q <= geo_index;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_cx_q <= '0;
      entry_cy_q <= '0;
      entry_dx_q <= '0;
      entry_dy_q <= '0;
    end else begin
      entry_cx_q <= geo_entry[17:0];
      entry_dx_q <= geo_entry[25:18];
      entry_cy_q <= geo_entry[49:32];
      entry_dy_q <= geo_entry[57:50];
    end
  end

  // RESULTS
  assign res_valid = streaming;
  assign res_data = result_q[word_q];
  assign res_last = streaming && word_q == 2'd3;
  assign fit_failed = failed_q;
  assign fit_saturated = saturated_q;
  assign fit_found = found_q;
  assign fit_iterations = iteration_q;

endmodule
