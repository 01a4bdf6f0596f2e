// Bilinear sampler: 2x2 steering from the read capture and interpolation to a 12.4 sample.
module sampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] cap_data,
  input  logic         cap_valid,
  input  logic [63:0]  cap_select,  // one-hot source of pixel p in [16p +: 16], lane k at cap_data[16k +: 12]
  input  logic [5:0]   cap_fx,
  input  logic [5:0]   cap_fy,
  input  logic [5:0]   cap_bin,
  input  logic         cap_first_line,
  input  logic         cap_last_line,
  input  logic         cap_last,
  input  logic         cap_taint,

  output logic         smp_valid,
  output logic [15:0]  smp_value,
  output logic [5:0]   smp_bin,
  output logic [63:0]  smp_bin_onehot,  // registered decode of smp_bin, zero when not valid
  output logic         smp_first_line,
  output logic         smp_last_line,
  output logic         smp_last,
  output logic         smp_taint
);

  // 2X2 STEERING

  // The tile buffer decodes slot, bank and lane of each pixel into its own one-hot select.
  logic [11:0] pixel [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel[p] = '0;
      for (int k = 0; k < 16; k++) begin
        pixel[p] = pixel[p] | ({12{cap_select[16*p + k]}} & cap_data[16*k +: 12]);
      end
    end
  end

  logic [11:0] pixel_00;
  logic [11:0] pixel_01;
  logic [11:0] pixel_10;
  logic [11:0] pixel_11;

  assign pixel_00 = pixel[0];
  assign pixel_01 = pixel[1];
  assign pixel_10 = pixel[2];
  assign pixel_11 = pixel[3];

  // HORIZONTAL INTERPOLATION

  // Both weights come straight from fx, so the products start as soon as the pixels are steered.
  // The result always lies in 0 to 262080, so 18-bit arithmetic is exact.
  logic [6:0]  weight_left;
  logic [17:0] row_top;
  logic [17:0] row_bot;

  assign weight_left = 7'd64 - {1'b0, cap_fx};
  assign row_top = pixel_00 * weight_left + pixel_01 * cap_fx;
  assign row_bot = pixel_10 * weight_left + pixel_11 * cap_fx;

  // EDGE 4 REGISTERS

  logic        mid_valid;
  logic [17:0] mid_top;
  logic [17:0] mid_bot;
  logic [5:0]  mid_fy;
  logic [5:0]  mid_bin;
  logic        mid_first_line;
  logic        mid_last_line;
  logic        mid_last;
  logic        mid_taint;
  logic        mid_clk;

  clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (cap_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= cap_valid;
    end
  end

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_top <= '0;
      mid_bot <= '0;
      mid_fy <= '0;
      mid_bin <= '0;
      mid_first_line <= 1'b0;
      mid_last_line <= 1'b0;
      mid_last <= 1'b0;
      mid_taint <= 1'b0;
    end else begin
      mid_top <= row_top;
      mid_bot <= row_bot;
      mid_fy <= cap_fy;
      mid_bin <= cap_bin;
      mid_first_line <= cap_first_line;
      mid_last_line <= cap_last_line;
      mid_last <= cap_last;
      mid_taint <= cap_taint;
    end
  end

  // VERTICAL INTERPOLATION AND ROUNDING

  // The blend stays below 2^24, so rounding to 12.4 never overflows 16 bits.
  logic signed [18:0] step_vertical;
  logic [23:0]        blend;

  assign step_vertical = $signed({1'b0, mid_bot}) - $signed({1'b0, mid_top});
  assign blend = {mid_top, 6'd0} + 24'(step_vertical * $signed({1'b0, mid_fy})) + 24'd128;

  // EDGE 5 REGISTERS

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (mid_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_bin_onehot <= '0;
    end else begin
      smp_valid <= mid_valid;
      smp_bin_onehot <= mid_valid ? (64'd1 << mid_bin) : 64'd0;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_value <= '0;
      smp_bin <= '0;
      smp_first_line <= 1'b0;
      smp_last_line <= 1'b0;
      smp_last <= 1'b0;
      smp_taint <= 1'b0;
    end else begin
      smp_value <= 16'(blend >> 8);
      smp_bin <= mid_bin;
      smp_first_line <= mid_first_line;
      smp_last_line <= mid_last_line;
      smp_last <= mid_last;
      smp_taint <= mid_taint;
    end
  end

endmodule
