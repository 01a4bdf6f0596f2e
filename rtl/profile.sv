// Caliper profile: 64 accumulating bins, derivative, polarity filter and running peak search.
module profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [19:0] cfg_threshold,

  input  logic        smp_valid,
  input  logic [15:0] smp_value,
  input  logic [5:0]  smp_bin,
  input  logic [63:0] smp_bin_onehot,
  input  logic        smp_first_line,
  input  logic        smp_last_line,
  input  logic        smp_last,
  input  logic        smp_taint,

  input  logic [6:0]  desc_len,
  input  logic [1:0]  desc_polarity,
  input  logic [5:0]  desc_index,
  input  logic [17:0] desc_cx,
  input  logic [17:0] desc_cy,
  input  logic [7:0]  desc_dx,
  input  logic [7:0]  desc_dy,
  input  logic        desc_saturated,

  output logic        peak_valid,
  input  logic        peak_ready,
  output logic        peak_found,
  output logic [5:0]  peak_k,
  output logic [20:0] peak_a,
  output logic [20:0] peak_b,
  output logic [20:0] peak_c,
  output logic [6:0]  peak_len,
  output logic [5:0]  peak_index,
  output logic [17:0] peak_cx,
  output logic [17:0] peak_cy,
  output logic [7:0]  peak_dx,
  output logic [7:0]  peak_dy,
  output logic        peak_saturated,
  output logic        peak_slot_free
);

  localparam logic [1:0] POLARITY_RISING = 2'd0;
  localparam logic [1:0] POLARITY_FALLING = 2'd1;

  // BIN SELECT

  logic [19:0] bin_value [64];
  logic [63:0] bin_taint;
  logic [19:0] bin_old;
  logic        taint_old;

  always_comb begin
    bin_old = '0;
    for (int i = 0; i < 64; i++) begin
      bin_old = bin_old | (bin_value[i] & {20{smp_bin_onehot[i]}});
    end
  end

  assign taint_old = |(bin_taint & smp_bin_onehot);

  // ACCUMULATE

  // The first line overwrites, which clears the previous caliper's bins.
  logic [19:0] bin_base;
  logic [19:0] bin_sum;
  logic        bin_taint_next;

  assign bin_base = smp_first_line ? 20'd0 : bin_old;
  assign bin_sum = bin_base + {4'd0, smp_value};
  assign bin_taint_next = smp_taint | (taint_old & ~smp_first_line);

  // BIN REGISTERS

  // Every bin is written from the shared sum bus through its own clock gate, opened by its bin bit.
  for (genvar i = 0; i < 64; i++) begin : g_bin
    logic        bin_clk;
    logic [19:0] bin_q;
    logic        taint_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (smp_bin_onehot[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_q <= '0;
        taint_q <= 1'b0;
      end else begin
        bin_q <= bin_sum;
        taint_q <= bin_taint_next;
      end
    end

    assign bin_value[i] = bin_q;
    assign bin_taint[i] = taint_q;
  end

  // FINAL BIN STREAM

  // During the last line each write is the bin's final value, so it is tapped here in bin order.
  logic        final_enable;
  logic        final_valid;
  logic [19:0] final_value;
  logic        final_taint;
  logic [5:0]  final_bin;
  logic        final_last;
  logic        final_clk;

  assign final_enable = smp_valid & smp_last_line;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= final_enable;
    end
  end

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_value <= '0;
      final_taint <= 1'b0;
      final_bin <= '0;
      final_last <= 1'b0;
    end else begin
      final_value <= bin_sum;
      final_taint <= bin_taint_next;
      final_bin <= smp_bin;
      final_last <= smp_last;
    end
  end

  // DERIVATIVE AND POLARITY FILTER

  // g is the filtered derivative of the bin two behind the newest one, d[i-1] = P[i] - P[i-2].
  logic [19:0]        profile_1;
  logic [19:0]        profile_2;
  logic signed [20:0] slope;
  logic signed [20:0] strength;

  assign slope = $signed({1'b0, final_value}) - $signed({1'b0, profile_2});

  always_comb begin
    case (desc_polarity)
      POLARITY_RISING: strength = slope;
      POLARITY_FALLING: strength = -slope;
      default: strength = slope[20] ? -slope : slope;
    endcase
  end

  // CANDIDATE WINDOW

  logic signed [20:0] strength_next;
  logic signed [20:0] strength_peak;
  logic signed [20:0] strength_prev;
  logic [4:0]         taint_window;
  logic [5:0]         window_bin;
  logic               window_valid;
  logic               window_last;
  logic               window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (final_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= final_valid & (final_bin >= 6'd4);
      window_last <= final_valid & final_last;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_1 <= '0;
      profile_2 <= '0;
      strength_next <= '0;
      strength_peak <= '0;
      strength_prev <= '0;
      taint_window <= '0;
      window_bin <= '0;
    end else begin
      profile_1 <= final_value;
      profile_2 <= profile_1;
      strength_next <= strength;
      strength_peak <= strength_next;
      strength_prev <= strength_peak;
      taint_window <= {taint_window[3:0], final_taint};
      window_bin <= final_bin;
    end
  end

  // PEAK QUALIFICATION

  // The window holds g[k+1], g[k], g[k-1] and the taint of bins k+2 down to k-2, for k two bins behind.
  logic signed [21:0] threshold;
  logic               is_local_max;
  logic               qualifies;
  logic               beats_best;
  logic               best_found;
  logic [5:0]         best_k;
  logic signed [20:0] best_a;
  logic signed [20:0] best_b;
  logic signed [20:0] best_c;
  logic [5:0]         candidate_k;

  assign threshold = $signed({2'b00, cfg_threshold});
  assign candidate_k = window_bin - 6'd2;

  assign is_local_max = (strength_peak >= strength_prev)
                      & (strength_peak >= strength_next)
                      & ((strength_peak > strength_prev) | (strength_peak > strength_next));

  assign qualifies = window_valid
                   & is_local_max
                   & (22'(strength_peak) >= threshold)
                   & ~|taint_window;

  assign beats_best = qualifies & (~best_found | (strength_peak > best_b));

  // RUNNING BEST

  logic best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((beats_best | window_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_k <= '0;
      best_a <= '0;
      best_b <= '0;
      best_c <= '0;
    end else if (window_last) begin
      best_found <= 1'b0;
    end else begin
      best_found <= 1'b1;
      best_k <= candidate_k;
      best_a <= strength_prev;
      best_b <= strength_peak;
      best_c <= strength_next;
    end
  end

  // PEAK RESULT REGISTER

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (window_last || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found <= 1'b0;
      peak_k <= '0;
      peak_a <= '0;
      peak_b <= '0;
      peak_c <= '0;
      peak_len <= '0;
      peak_index <= '0;
      peak_cx <= '0;
      peak_cy <= '0;
      peak_dx <= '0;
      peak_dy <= '0;
      peak_saturated <= 1'b0;
    end else if (beats_best) begin
      peak_found <= 1'b1;
      peak_k <= candidate_k;
      peak_a <= strength_prev;
      peak_b <= strength_peak;
      peak_c <= strength_next;
      peak_len <= desc_len;
      peak_index <= desc_index;
      peak_cx <= desc_cx;
      peak_cy <= desc_cy;
      peak_dx <= desc_dx;
      peak_dy <= desc_dy;
      peak_saturated <= desc_saturated;
    end else begin
      peak_found <= best_found;
      peak_k <= best_k;
      peak_a <= best_a;
      peak_b <= best_b;
      peak_c <= best_c;
      peak_len <= desc_len;
      peak_index <= desc_index;
      peak_cx <= desc_cx;
      peak_cy <= desc_cy;
      peak_dx <= desc_dx;
      peak_dy <= desc_dy;
      peak_saturated <= desc_saturated;
    end
  end

  // RESULT HANDSHAKE

  // A search counts as busy from its first last-line sample until its result is loaded.
  logic search_busy;
  logic handshake_clk;

  clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (final_enable | window_last | peak_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      search_busy <= 1'b0;
    end else begin
      if (window_last) begin
        peak_valid <= 1'b1;
      end else if (peak_ready) begin
        peak_valid <= 1'b0;
      end
      if (final_enable) begin
        search_busy <= 1'b1;
      end else if (window_last) begin
        search_busy <= 1'b0;
      end
    end
  end

  assign peak_slot_free = ~search_busy & ~final_enable & (~peak_valid | peak_ready);

endmodule
