// Caliper sequencer: caliper setup, tile requests and the sample walk over a loaded tile.
module caliper_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_start,
  input  logic [1:0]  cfg_iterations,
  input  logic [5:0]  cfg_count,
  input  logic [11:0] cfg_frame_w,
  input  logic [11:0] cfg_frame_h,

  output logic        seq_read,
  output logic [5:0]  seq_index,
  input  logic [63:0] seq_entry,

  input  logic        fit_ready,
  input  logic        fit_stop,
  output logic        geo_req,
  output logic [5:0]  geo_index,
  input  logic        geo_valid,
  input  logic [17:0] geo_cx,
  input  logic [17:0] geo_cy,
  input  logic [7:0]  geo_dx,
  input  logic [7:0]  geo_dy,
  output logic        iter_start,
  output logic [1:0]  iter_number,

  output logic        load_req,
  output logic        load_slot,
  output logic [11:0] load_x,
  output logic [11:0] load_y,
  input  logic        load_busy,
  input  logic [1:0]  slot_full,
  output logic        slot_release,
  output logic        release_slot,

  output logic        rd_valid,
  output logic        rd_slot,
  output logic [5:0]  rd_xi,
  output logic [5:0]  rd_yi,
  output logic [5:0]  rd_fx,
  output logic [5:0]  rd_fy,
  output logic [5:0]  rd_bin,
  output logic        rd_first_line,
  output logic        rd_last_line,
  output logic        rd_last,
  output logic        rd_taint,

  output logic [6:0]  desc_len,
  output logic [1:0]  desc_polarity,
  output logic [5:0]  desc_index,
  output logic [17:0] desc_cx,
  output logic [17:0] desc_cy,
  output logic [7:0]  desc_dx,
  output logic [7:0]  desc_dy,
  output logic        desc_saturated,
  input  logic        peak_slot_free,

  output logic [15:0] sat_count  // saturated samples of the run, sticks at 0xFFFF
);

  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_FETCH,
    SETUP_ENTRY,
    SETUP_GEOMETRY,
    SETUP_PRODUCT,
    SETUP_OFFSET,
    SETUP_START,
    SETUP_BOX,
    SETUP_ORIGIN,
    SETUP_RELATIVE,
    SETUP_HANDOFF,
    SETUP_WAIT_FIT
  } setup_state_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_DRAIN
  } slot_state_t;

  setup_state_t setup_state;
  slot_state_t  slot_state [2];

  logic engine_idle;

  assign engine_idle = (setup_state == SETUP_IDLE) && (slot_state[0] == SLOT_FREE) && (slot_state[1] == SLOT_FREE);

  // CALIPER ENTRY

  logic [5:0]         caliper;
  logic [1:0]         iteration;
  logic               geo_wait;
  logic [17:0]        entry_cx;
  logic [17:0]        entry_cy;
  logic signed [7:0]  entry_dx;
  logic signed [7:0]  entry_dy;
  logic [5:0]         entry_length_m1;
  logic [3:0]         entry_width_m1;
  logic [1:0]         entry_polarity;

  // The table loads seq_entry at the end of the fetch cycle and holds it until the next fetch.
  assign seq_read = (setup_state == SETUP_FETCH);

  // Each gate added to this unit also opens in reset, because a reset that is low from power-up
  // gives the flops behind a closed gate no edge in simulation.
  logic shape_clk;

  clock_gate u_shape_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_ENTRY) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  always_ff @(posedge shape_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_length_m1 <= '0;
      entry_width_m1 <= '0;
      entry_polarity <= '0;
    end else begin
      entry_length_m1 <= seq_entry[31:26];
      entry_width_m1 <= seq_entry[61:58];
      entry_polarity <= seq_entry[63:62];
    end
  end

  // Later iterations take the position and direction from the fit engine.
  logic entry_from_table;
  logic entry_from_fit;
  logic entry_clk;

  assign entry_from_table = (setup_state == SETUP_ENTRY) && (iteration == 2'd0);
  assign entry_from_fit = geo_wait && geo_valid;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((entry_from_table || entry_from_fit) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_cx <= '0;
      entry_cy <= '0;
      entry_dx <= '0;
      entry_dy <= '0;
    end else if (entry_from_table) begin
      entry_cx <= seq_entry[17:0];
      entry_dx <= seq_entry[25:18];
      entry_cy <= seq_entry[49:32];
      entry_dy <= seq_entry[57:50];
    end else begin
      entry_cx <= geo_cx;
      entry_cy <= geo_cy;
      entry_dx <= geo_dx;
      entry_dy <= geo_dy;
    end
  end

  // SETUP ARITHMETIC

  // One small step a cycle: products, extents, start point, box corner, tile origin, start in the tile.
  logic signed [14:0] length_dx;
  logic signed [14:0] length_dy;
  logic signed [11:0] width_dx;
  logic signed [11:0] width_dy;
  logic signed [15:0] extent_x;
  logic signed [15:0] extent_y;
  logic signed [15:0] corner_x;
  logic signed [15:0] corner_y;
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;
  logic signed [14:0] box_pixel_x;
  logic signed [14:0] box_pixel_y;
  logic [11:0]        tile_x;
  logic [11:0]        tile_y;
  logic signed [20:0] relative_x;
  logic signed [20:0] relative_y;

  // One multiplier serves the four products, (L-1)dx, (L-1)dy, (W-1)dx and (W-1)dy in that order.
  logic [1:0]         product_step;
  logic [5:0]         product_count;
  logic signed [7:0]  product_direction;
  logic signed [14:0] product;

  assign product_count = product_step[1] ? {2'b00, entry_width_m1} : entry_length_m1;
  assign product_direction = product_step[0] ? entry_dy : entry_dx;
  assign product = $signed({1'b0, product_count}) * product_direction;

  logic signed [15:0] half_extent_x;
  logic signed [15:0] half_extent_y;
  logic [11:0]        limit_x;
  logic [11:0]        limit_y;

  // rnd(e/2) away from zero is (e + [e >= 0]) >>> 1.
  assign half_extent_x = (extent_x + (extent_x[15] ? 16'sd0 : 16'sd1)) >>> 1;
  assign half_extent_y = (extent_y + (extent_y[15] ? 16'sd0 : 16'sd1)) >>> 1;

  assign limit_x = (cfg_frame_w >= 12'd64) ? cfg_frame_w - 12'd64 : 12'd0;
  assign limit_y = (cfg_frame_h >= 12'd64) ? cfg_frame_h - 12'd64 : 12'd0;

  // Gate per setup step
  logic length_dx_clk;
  logic length_dy_clk;
  logic width_dx_clk;
  logic width_dy_clk;
  logic offset_clk;
  logic start_clk;
  logic box_clk;
  logic origin_clk;
  logic relative_clk;

  clock_gate u_length_dx_gate (
    .clk         (clk),
    .enable      (((setup_state == SETUP_PRODUCT) && (product_step == 2'd0)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_dx_clk)
  );

  clock_gate u_length_dy_gate (
    .clk         (clk),
    .enable      (((setup_state == SETUP_PRODUCT) && (product_step == 2'd1)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_dy_clk)
  );

  clock_gate u_width_dx_gate (
    .clk         (clk),
    .enable      (((setup_state == SETUP_PRODUCT) && (product_step == 2'd2)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (width_dx_clk)
  );

  clock_gate u_width_dy_gate (
    .clk         (clk),
    .enable      (((setup_state == SETUP_PRODUCT) && (product_step == 2'd3)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (width_dy_clk)
  );

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_OFFSET) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_START) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  clock_gate u_box_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_BOX) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  clock_gate u_origin_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_ORIGIN) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  clock_gate u_relative_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_RELATIVE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (relative_clk)
  );

  always_ff @(posedge length_dx_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_dx <= '0;
    end else begin
      length_dx <= product;
    end
  end

  always_ff @(posedge length_dy_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_dy <= '0;
    end else begin
      length_dy <= product;
    end
  end

  always_ff @(posedge width_dx_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_dx <= '0;
    end else begin
      width_dx <= 12'(product);
    end
  end

  always_ff @(posedge width_dy_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_dy <= '0;
    end else begin
      width_dy <= 12'(product);
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      extent_x <= '0;
      extent_y <= '0;
      corner_x <= '0;
      corner_y <= '0;
    end else begin
      extent_x <= 16'(length_dx) - 16'(width_dy);
      extent_y <= 16'(length_dy) + 16'(width_dx);
      corner_x <= (length_dx[14] ? 16'(length_dx) : 16'sd0) + (width_dy[11] ? 16'sd0 : -16'(width_dy));
      corner_y <= (length_dy[14] ? 16'(length_dy) : 16'sd0) + (width_dx[11] ? 16'(width_dx) : 16'sd0);
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x <= '0;
      start_y <= '0;
    end else begin
      start_x <= $signed({3'b000, entry_cx}) - 21'(half_extent_x);
      start_y <= $signed({3'b000, entry_cy}) - 21'(half_extent_y);
    end
  end

  always_ff @(posedge box_clk or negedge rst_n) begin
    if (!rst_n) begin
      box_pixel_x <= '0;
      box_pixel_y <= '0;
    end else begin
      box_pixel_x <= 15'((start_x + 21'(corner_x)) >>> 6);
      box_pixel_y <= 15'((start_y + 21'(corner_y)) >>> 6);
    end
  end

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_x <= '0;
      tile_y <= '0;
    end else begin
      if (box_pixel_x[14]) begin
        tile_x <= 12'd0;
      end else if (box_pixel_x > $signed({3'b000, limit_x})) begin
        tile_x <= limit_x;
      end else begin
        tile_x <= box_pixel_x[11:0];
      end
      if (box_pixel_y[14]) begin
        tile_y <= 12'd0;
      end else if (box_pixel_y > $signed({3'b000, limit_y})) begin
        tile_y <= limit_y;
      end else begin
        tile_y <= box_pixel_y[11:0];
      end
    end
  end

  always_ff @(posedge relative_clk or negedge rst_n) begin
    if (!rst_n) begin
      relative_x <= '0;
      relative_y <= '0;
    end else begin
      relative_x <= start_x - $signed({3'b000, tile_x, 6'd0});
      relative_y <= start_y - $signed({3'b000, tile_y, 6'd0});
    end
  end

  // SLOT CONTEXTS

  logic               load_pointer;
  logic               handoff;
  logic signed [20:0] context_x [2];
  logic signed [20:0] context_y [2];
  logic signed [7:0]  context_dx [2];
  logic signed [7:0]  context_dy [2];
  logic [5:0]         context_length_m1 [2];
  logic [3:0]         context_width_m1 [2];
  logic [1:0]         context_polarity [2];
  logic [5:0]         context_index [2];
  logic [17:0]        context_cx [2];
  logic [17:0]        context_cy [2];

  assign handoff = (setup_state == SETUP_HANDOFF) && (slot_state[load_pointer] == SLOT_FREE) && !load_req;

  // The loader takes load_req in a cycle with load_busy low, so the request is held until then.
  for (genvar s = 0; s < 2; s++) begin : g_context
    logic               context_clk;
    logic signed [20:0] x_q;
    logic signed [20:0] y_q;
    logic signed [7:0]  dx_q;
    logic signed [7:0]  dy_q;
    logic [5:0]         length_m1_q;
    logic [3:0]         width_m1_q;
    logic [1:0]         polarity_q;
    logic [5:0]         index_q;
    logic [17:0]        cx_q;
    logic [17:0]        cy_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((handoff && (load_pointer == 1'(s))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q <= '0;
        y_q <= '0;
        dx_q <= '0;
        dy_q <= '0;
        length_m1_q <= '0;
        width_m1_q <= '0;
        polarity_q <= '0;
        index_q <= '0;
        cx_q <= '0;
        cy_q <= '0;
      end else begin
        x_q <= relative_x;
        y_q <= relative_y;
        dx_q <= entry_dx;
        dy_q <= entry_dy;
        length_m1_q <= entry_length_m1;
        width_m1_q <= entry_width_m1;
        polarity_q <= entry_polarity;
        index_q <= caliper;
        cx_q <= entry_cx;
        cy_q <= entry_cy;
      end
    end

    assign context_x[s] = x_q;
    assign context_y[s] = y_q;
    assign context_dx[s] = dx_q;
    assign context_dy[s] = dy_q;
    assign context_length_m1[s] = length_m1_q;
    assign context_width_m1[s] = width_m1_q;
    assign context_polarity[s] = polarity_q;
    assign context_index[s] = index_q;
    assign context_cx[s] = cx_q;
    assign context_cy[s] = cy_q;
  end

  // SETUP CONTROL

  logic last_caliper;
  logic run_begin;
  logic next_iteration;
  logic setup_waiting;
  logic setup_change;
  logic setup_clk;

  assign last_caliper = ({1'b0, caliper} + 7'd1 >= {1'b0, cfg_count});
  assign run_begin = (setup_state == SETUP_IDLE) && run_start && engine_idle && (cfg_count != 6'd0);
  assign next_iteration = (setup_state == SETUP_WAIT_FIT) && !fit_stop && fit_ready;

  // The setup registers change in every step state, and in a waiting state only as it is left or
  // as a request it raised is taken.
  assign setup_waiting = ((setup_state == SETUP_IDLE) && !run_begin)
                      || ((setup_state == SETUP_GEOMETRY) && geo_wait)
                      || ((setup_state == SETUP_HANDOFF) && !handoff)
                      || ((setup_state == SETUP_WAIT_FIT) && !fit_stop && !fit_ready);
  assign setup_change = !setup_waiting || (load_req && !load_busy) || (geo_wait && geo_valid);

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_req <= 1'b0;
      iter_start <= 1'b0;
    end else begin
      geo_req <= (handoff && !last_caliper && (iteration != 2'd0)) || next_iteration;
      iter_start <= run_begin || next_iteration;
    end
  end

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
      product_step <= '0;
      caliper <= '0;
      iteration <= '0;
      seq_index <= '0;
      geo_index <= '0;
      geo_wait <= 1'b0;
      iter_number <= '0;
      load_req <= 1'b0;
      load_slot <= 1'b0;
      load_pointer <= 1'b0;
    end else begin
      if (load_req && !load_busy) begin
        load_req <= 1'b0;
      end
      if (geo_wait && geo_valid) begin
        geo_wait <= 1'b0;
      end
      case (setup_state)
        SETUP_IDLE: begin
          if (run_begin) begin
            setup_state <= SETUP_FETCH;
            caliper <= '0;
            iteration <= '0;
            seq_index <= '0;
            iter_number <= '0;
            load_pointer <= 1'b0;
          end
        end
        SETUP_FETCH: begin
          setup_state <= SETUP_ENTRY;
        end
        SETUP_ENTRY: begin
          setup_state <= SETUP_GEOMETRY;
        end
        SETUP_GEOMETRY: begin
          if (!geo_wait) begin
            setup_state <= SETUP_PRODUCT;
          end
        end
        SETUP_PRODUCT: begin
          product_step <= product_step + 2'd1;
          if (product_step == 2'd3) begin
            setup_state <= SETUP_OFFSET;
          end
        end
        SETUP_OFFSET: begin
          setup_state <= SETUP_START;
        end
        SETUP_START: begin
          setup_state <= SETUP_BOX;
        end
        SETUP_BOX: begin
          setup_state <= SETUP_ORIGIN;
        end
        SETUP_ORIGIN: begin
          setup_state <= SETUP_RELATIVE;
        end
        SETUP_RELATIVE: begin
          setup_state <= SETUP_HANDOFF;
        end
        SETUP_HANDOFF: begin
          if (handoff) begin
            load_req <= 1'b1;
            load_slot <= load_pointer;
            load_pointer <= !load_pointer;
            if (!last_caliper) begin
              setup_state <= SETUP_FETCH;
              caliper <= caliper + 6'd1;
              seq_index <= caliper + 6'd1;
              if (iteration != 2'd0) begin
                geo_index <= caliper + 6'd1;
                geo_wait <= 1'b1;
              end
            end else if (iteration == cfg_iterations) begin
              setup_state <= SETUP_IDLE;
            end else begin
              setup_state <= SETUP_WAIT_FIT;
            end
          end
        end
        SETUP_WAIT_FIT: begin
          if (fit_stop) begin
            setup_state <= SETUP_IDLE;
          end else if (fit_ready) begin
            setup_state <= SETUP_FETCH;
            caliper <= '0;
            iteration <= iteration + 2'd1;
            seq_index <= '0;
            geo_index <= '0;
            geo_wait <= 1'b1;
            iter_number <= iteration + 2'd1;
          end
        end
        default: begin
          setup_state <= SETUP_IDLE;
        end
      endcase
    end
  end

  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (handoff || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_x <= '0;
      load_y <= '0;
    end else begin
      load_x <= tile_x;
      load_y <= tile_y;
    end
  end

  // SAMPLE WALK

  // The walk registers follow the context of the next slot while idle, so the first sample
  // issues in the cycle its tile is seen full.
  logic               walk_slot;
  logic signed [20:0] walk_x;
  logic signed [20:0] walk_y;
  logic signed [20:0] line_x;
  logic signed [20:0] line_y;
  logic [5:0]         walk_bin;
  logic [3:0]         walk_line;
  logic [1:0]         slot_armed;
  logic [2:0]         peak_guard;
  logic               caliper_saturated;

  logic               walk_ready;
  logic               last_line;
  logic               line_start;
  logic               line_end;
  logic               stall;
  logic               issue;
  logic               issue_last;
  logic signed [7:0]  walk_dx;
  logic signed [7:0]  walk_dy;
  logic signed [20:0] next_line_x;
  logic signed [20:0] next_line_y;

  assign walk_dx = context_dx[walk_slot];
  assign walk_dy = context_dy[walk_slot];
  assign walk_ready = (slot_state[walk_slot] == SLOT_LOADING) && slot_armed[walk_slot] && slot_full[walk_slot];
  assign last_line = (walk_line == context_width_m1[walk_slot]);
  assign line_start = (walk_bin == 6'd0);
  assign line_end = (walk_bin == context_length_m1[walk_slot]);

  // The peak result may take a new caliper only when the profile says so, and not within six
  // cycles of the previous last line, which the profile cannot see yet.
  assign stall = last_line && line_start && !(peak_slot_free && peak_guard == 3'd0);
  assign issue = walk_ready && !stall;
  assign issue_last = issue && last_line && line_end;

  assign next_line_x = line_x - 21'(walk_dy);
  assign next_line_y = line_y + 21'(walk_dx);

  // While the walk waits, its registers matter only from the cycle its slot is ready. They copy
  // the context only while the slot is loading and not yet armed, which follows every handoff,
  // since a handoff leaves its slot unarmed.
  logic walk_loading;
  logic walk_clk;

  assign walk_loading = (slot_state[walk_slot] == SLOT_LOADING) && !slot_armed[walk_slot];

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (issue || run_begin || walk_loading || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_slot <= 1'b0;
      walk_x <= '0;
      walk_y <= '0;
      line_x <= '0;
      line_y <= '0;
      walk_bin <= '0;
      walk_line <= '0;
    end else if (!walk_ready) begin
      // A run with an odd number of calipers leaves the walk on slot 1, while loading restarts
      // at slot 0, so both pointers are set back together.
      if (run_begin) begin
        walk_slot <= 1'b0;
      end
      walk_x <= context_x[walk_slot];
      walk_y <= context_y[walk_slot];
      line_x <= context_x[walk_slot];
      line_y <= context_y[walk_slot];
      walk_bin <= '0;
      walk_line <= '0;
    end else begin
      // a ready walk takes a clock only to issue
      if (!line_end) begin
        walk_x <= walk_x + 21'(walk_dx);
        walk_y <= walk_y + 21'(walk_dy);
        walk_bin <= walk_bin + 6'd1;
      end else if (!last_line) begin
        walk_x <= next_line_x;
        walk_y <= next_line_y;
        line_x <= next_line_x;
        line_y <= next_line_y;
        walk_bin <= '0;
        walk_line <= walk_line + 4'd1;
      end else begin
        walk_slot <= !walk_slot;
        walk_x <= context_x[!walk_slot];
        walk_y <= context_y[!walk_slot];
        line_x <= context_x[!walk_slot];
        line_y <= context_y[!walk_slot];
        walk_bin <= '0;
        walk_line <= '0;
      end
    end
  end

  // TILE COORDINATES OF THE SAMPLE

  // Outside the tile a sample is clamped to its edge pixel with zero weight and flagged saturated.
  logic       under_x;
  logic       under_y;
  logic       over_x;
  logic       over_y;
  logic       sample_saturated;
  logic [5:0] sample_xi;
  logic [5:0] sample_yi;
  logic [5:0] sample_fx;
  logic [5:0] sample_fy;
  logic       sample_taint;

  assign under_x = walk_x[20];
  assign under_y = walk_y[20];
  assign over_x = !walk_x[20] && (|walk_x[19:12]);
  assign over_y = !walk_y[20] && (|walk_y[19:12]);
  assign sample_saturated = under_x || under_y || over_x || over_y;

  assign sample_xi = under_x ? 6'd0 : (over_x ? 6'd63 : walk_x[11:6]);
  assign sample_yi = under_y ? 6'd0 : (over_y ? 6'd63 : walk_y[11:6]);
  assign sample_fx = (under_x || over_x) ? 6'd0 : walk_x[5:0];
  assign sample_fy = (under_y || over_y) ? 6'd0 : walk_y[5:0];

  assign sample_taint = sample_saturated
                     || (sample_xi == 6'd63 && sample_fx != 6'd0)
                     || (sample_yi == 6'd63 && sample_fy != 6'd0);

  // READ ISSUE REGISTERS (EDGE 0)

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_slot <= 1'b0;
      rd_xi <= '0;
      rd_yi <= '0;
      rd_fx <= '0;
      rd_fy <= '0;
      rd_bin <= '0;
      rd_first_line <= 1'b0;
      rd_last_line <= 1'b0;
      rd_last <= 1'b0;
      rd_taint <= 1'b0;
    end else begin
      rd_slot <= walk_slot;
      rd_xi <= sample_xi;
      rd_yi <= sample_yi;
      rd_fx <= sample_fx;
      rd_fy <= sample_fy;
      rd_bin <= walk_bin;
      rd_first_line <= (walk_line == 4'd0);
      rd_last_line <= last_line;
      rd_last <= last_line && line_end;
      rd_taint <= sample_taint;
    end
  end

  // DESCRIPTOR

  logic saturated_so_far;
  logic descriptor_load;
  logic descriptor_clk;

  assign saturated_so_far = sample_saturated || (caliper_saturated && !(line_start && walk_line == 4'd0));
  assign descriptor_load = issue && last_line;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      caliper_saturated <= 1'b0;
    end else if (issue) begin
      caliper_saturated <= saturated_so_far;
    end
  end

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_len <= '0;
      desc_polarity <= '0;
      desc_index <= '0;
      desc_cx <= '0;
      desc_cy <= '0;
      desc_dx <= '0;
      desc_dy <= '0;
      desc_saturated <= 1'b0;
    end else begin
      desc_len <= {1'b0, context_length_m1[walk_slot]} + 7'd1;
      desc_polarity <= context_polarity[walk_slot];
      desc_index <= context_index[walk_slot];
      desc_cx <= context_cx[walk_slot];
      desc_cy <= context_cy[walk_slot];
      desc_dx <= context_dx[walk_slot];
      desc_dy <= context_dy[walk_slot];
      desc_saturated <= saturated_so_far;
    end
  end

  // SLOT OWNERSHIP

  // A slot is released six cycles after its last sample issue, when that read has left the SRAMs.
  logic [4:0] release_pending;
  logic [4:0] release_which;
  logic       release_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= '0;
      slot_release <= 1'b0;
    end else begin
      release_pending <= {release_pending[3:0], rd_valid && rd_last};
      slot_release <= release_pending[4];
    end
  end

  // The slot numbers shift only while a release is in flight, which is when they are read.
  clock_gate u_release_gate (
    .clk         (clk),
    .enable      ((rd_valid && rd_last) || (release_pending != 5'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_which <= '0;
      release_slot <= 1'b0;
    end else begin
      release_which <= {release_which[3:0], rd_slot};
      release_slot <= release_which[4];
    end
  end

  // A slot counts as full only after it was seen empty since its request, so a full flag
  // left over from the previous tile is never taken. The slot flops take no clock while both
  // slots are free; the arm flag of a freed slot is then cleared at its next handoff.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (handoff || (slot_state[0] != SLOT_FREE) || (slot_state[1] != SLOT_FREE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
        slot_armed[s] <= 1'b0;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (handoff && load_pointer == 1'(s)) begin
              slot_state[s] <= SLOT_LOADING;
            end
            slot_armed[s] <= 1'b0;
          end
          SLOT_LOADING: begin
            if (issue_last && walk_slot == 1'(s)) begin
              slot_state[s] <= SLOT_DRAIN;
            end
            if (!slot_full[s]) begin
              slot_armed[s] <= 1'b1;
            end
          end
          default: begin
            if (release_pending[4] && release_which[4] == 1'(s)) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  // GUARD AND STATUS

  logic guard_start;
  logic guard_clk;

  assign guard_start = issue && last_line && line_start;

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (guard_start || (peak_guard != 3'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_guard <= '0;
    end else if (guard_start) begin
      peak_guard <= 3'd6;
    end else begin
      peak_guard <= peak_guard - 3'd1;
    end
  end

  logic sat_clear;
  logic sat_step;
  logic sat_clk;

  assign sat_clear = run_start && engine_idle;
  assign sat_step = issue && sample_saturated && (sat_count != 16'hFFFF);

  clock_gate u_sat_gate (
    .clk         (clk),
    .enable      ((sat_clear || sat_step) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sat_clk)
  );

  always_ff @(posedge sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= '0;
    end else if (sat_clear) begin
      sat_count <= '0;
    end else begin
      sat_count <= sat_count + 16'd1;
    end
  end

endmodule
