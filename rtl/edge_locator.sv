// Edge locator: parabolic sub-pixel offset by restoring division and the edge point in frame coordinates.
module edge_locator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic        peak_found,
  input  logic [5:0]  peak_k,
  input  logic [20:0] peak_a,
  input  logic [20:0] peak_b,
  input  logic [20:0] peak_c,
  input  logic [6:0]  peak_len,
  input  logic [5:0]  peak_index,
  input  logic [17:0] peak_cx,
  input  logic [17:0] peak_cy,
  input  logic [7:0]  peak_dx,
  input  logic [7:0]  peak_dy,
  input  logic        peak_saturated,

  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [5:0]  edge_index,
  output logic        edge_found,
  output logic [17:0] edge_x,
  output logic [17:0] edge_y,
  output logic        edge_saturated
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_DIVIDE,
    STATE_OFFSET,
    STATE_PROJECT,
    STATE_POINT,
    STATE_OUTPUT
  } state_t;

  state_t state;

  // PEAK CAPTURE

  logic               accept;
  logic               held_found;
  logic [5:0]         held_k;
  logic signed [20:0] held_a;
  logic signed [20:0] held_b;
  logic signed [20:0] held_c;
  logic [5:0]         held_length_m1;
  logic [17:0]        held_cx;
  logic [17:0]        held_cy;
  logic signed [7:0]  held_dx;
  logic signed [7:0]  held_dy;
  logic               held_clk;

  assign peak_ready = (state == STATE_IDLE);
  assign accept = peak_valid & peak_ready;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_found <= 1'b0;
      held_k <= '0;
      held_a <= '0;
      held_b <= '0;
      held_c <= '0;
      held_length_m1 <= '0;
      held_cx <= '0;
      held_cy <= '0;
      held_dx <= '0;
      held_dy <= '0;
      edge_index <= '0;
      edge_saturated <= 1'b0;
    end else begin
      held_found <= peak_found;
      held_k <= peak_k;
      held_a <= peak_a;
      held_b <= peak_b;
      held_c <= peak_c;
      held_length_m1 <= 6'(peak_len - 7'd1);
      held_cx <= peak_cx;
      held_cy <= peak_cy;
      held_dx <= peak_dx;
      held_dy <= peak_dy;
      edge_index <= peak_index;
      edge_saturated <= peak_saturated;
    end
  end

  // DIVISION OPERANDS

  // off = rnd(32*(a-c) / (a-2b+c)). The quotient 64|a-c| / (2b-a-c) is at most 64, so seven
  // quotient bits are enough, and the last one rounds half away from zero.
  logic signed [21:0] spread;
  logic signed [22:0] curvature;
  logic [20:0]        spread_magnitude;

  assign spread = 22'(held_a) - 22'(held_c);
  assign curvature = 23'(held_b) + 23'(held_b) - 23'(held_a) - 23'(held_c);
  assign spread_magnitude = spread[21] ? 21'(-spread) : spread[20:0];

  // RESTORING DIVIDER

  logic [26:0] remainder;
  logic [28:0] divisor;
  logic [6:0]  quotient;
  logic [2:0]  step;
  logic        negative;
  logic        fits;

  assign fits = ({2'b00, remainder} >= divisor);

  logic divide_clk;
  logic remainder_clk;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (state == STATE_PREPARE || state == STATE_DIVIDE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      ((state == STATE_PREPARE || (state == STATE_DIVIDE && fits)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      divisor <= '0;
      quotient <= '0;
      step <= '0;
    end else if (state == STATE_PREPARE) begin
      negative <= (spread > 22'sd0);
      divisor <= {curvature, 6'd0};
      quotient <= '0;
      step <= 3'd6;
    end else begin
      quotient <= {quotient[5:0], fits};
      divisor <= divisor >> 1;
      step <= step - 3'd1;
    end
  end

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (state == STATE_PREPARE) begin
      remainder <= {spread_magnitude, 6'd0};
    end else begin
      remainder <= 27'(remainder - divisor);
    end
  end

  // EDGE POSITION ALONG THE CALIPER

  // u = 64k + off - 32(L-1), from the caliper centre in 1/64 px.
  logic [5:0]         offset_magnitude;
  logic signed [6:0]  offset;
  logic signed [13:0] along;
  logic signed [13:0] along_q;
  logic signed [21:0] shift_x;
  logic signed [21:0] shift_y;

  assign offset_magnitude = 6'((quotient + 7'd1) >> 1);
  assign offset = negative ? -$signed({1'b0, offset_magnitude}) : $signed({1'b0, offset_magnitude});
  assign along = $signed({2'b00, held_k, 6'd0}) + 14'(offset) - $signed({3'b000, held_length_m1, 5'd0});

  logic along_clk;
  logic shift_clk;

  clock_gate u_along_gate (
    .clk         (clk),
    .enable      ((state == STATE_OFFSET) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (along_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      ((state == STATE_PROJECT) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge along_clk or negedge rst_n) begin
    if (!rst_n) begin
      along_q <= '0;
    end else begin
      along_q <= along;
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_x <= '0;
      shift_y <= '0;
    end else begin
      shift_x <= along_q * held_dx;
      shift_y <= along_q * held_dy;
    end
  end

  // EDGE POINT

  // rnd(v/64) away from zero is (v + 31 + [v >= 0]) >>> 6.
  logic signed [21:0] bias_x;
  logic signed [21:0] bias_y;
  logic signed [20:0] rounded_x;
  logic signed [20:0] rounded_y;
  logic signed [20:0] point_x;
  logic signed [20:0] point_y;
  logic [17:0]        clamped_x;
  logic [17:0]        clamped_y;

  assign bias_x = shift_x[21] ? 22'sd31 : 22'sd32;
  assign bias_y = shift_y[21] ? 22'sd31 : 22'sd32;
  assign rounded_x = 21'((shift_x + bias_x) >>> 6);
  assign rounded_y = 21'((shift_y + bias_y) >>> 6);
  assign point_x = $signed({3'b000, held_cx}) + rounded_x;
  assign point_y = $signed({3'b000, held_cy}) + rounded_y;
  assign clamped_x = point_x[20] ? 18'd0 : (|point_x[19:18] ? 18'h3FFFF : point_x[17:0]);
  assign clamped_y = point_y[20] ? 18'd0 : (|point_y[19:18] ? 18'h3FFFF : point_y[17:0]);

  logic point_clk;

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      ((state == STATE_POINT || (state == STATE_PREPARE && !held_found)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_found <= 1'b0;
      edge_x <= '0;
      edge_y <= '0;
    end else if (state == STATE_POINT) begin
      edge_found <= 1'b1;
      edge_x <= clamped_x;
      edge_y <= clamped_y;
    end else begin
      edge_found <= 1'b0;
      edge_x <= '0;
      edge_y <= '0;
    end
  end

  // CONTROL

  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (accept || state != STATE_IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // In idle the gate opens only for an accepted peak.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_PREPARE;
        end
        STATE_PREPARE: begin
          state <= held_found ? STATE_DIVIDE : STATE_OUTPUT;
        end
        STATE_DIVIDE: begin
          if (step == 3'd0) begin
            state <= STATE_OFFSET;
          end
        end
        STATE_OFFSET: begin
          state <= STATE_PROJECT;
        end
        STATE_PROJECT: begin
          state <= STATE_POINT;
        end
        STATE_POINT: begin
          state <= STATE_OUTPUT;
        end
        default: begin
          if (edge_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign edge_valid = (state == STATE_OUTPUT);

endmodule
