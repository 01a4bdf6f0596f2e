// Shared 24x24 signed multiply-add with rounding shift and saturation for the fit engine.
module fit_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [23:0] operand_a,
  input  logic signed [23:0] operand_b,
  input  logic [47:0]        addend,
  input  logic [6:0]         shift,       // right shift plus 24, 0 to 71
  input  logic               negative,    // sign of the exact result, for the rounding constant
  input  logic [4:0]         destination,
  input  logic               to_moment,
  output logic               busy,
  output logic               write_valid,
  output logic [4:0]         write_index,
  output logic [23:0]        write_value,
  output logic               moment_valid,
  output logic [3:0]         moment_index,
  output logic [47:0]        moment_value
);

  // The tree works on the operands of the issue cycle, so a result can be used three
  // cycles after its instruction issues.
  logic signed [23:0] a_q;
  logic signed [23:0] b_q;
  logic [47:0]        addend_q;

  assign a_q = operand_a;
  assign b_q = operand_b;
  assign addend_q = addend;

  // BOOTH PARTIAL PRODUCTS
  logic [24:0] a_wide;
  logic [2:0]  booth_group [12];
  logic        booth_negate [12];
  logic [24:0] booth_select [12];
  logic [47:0] booth_row [12];
  logic [47:0] correction;

  assign a_wide = {a_q[23], a_q};

  // Each row is 26 bits with its sign bit inverted; the constant 0x555556000000 stands for the
  // sign extensions of all twelve rows and shares the correction row, whose bits lie below 2^23.
  always_comb begin
    correction = 48'h555556000000;
    for (int i = 0; i < 12; i++) begin
      if (i == 0) begin
        booth_group[i] = {b_q[1:0], 1'b0};
      end else begin
        booth_group[i] = b_q[2 * i + 1 -: 3];
      end
      booth_negate[i] = booth_group[i][2] & ~(booth_group[i][1] & booth_group[i][0]);
      case (booth_group[i])
        3'b001, 3'b010, 3'b101, 3'b110: booth_select[i] = a_wide;
        3'b011, 3'b100: booth_select[i] = {a_q, 1'b0};
        default: booth_select[i] = '0;
      endcase
      if (booth_negate[i]) begin
        booth_select[i] = ~booth_select[i];
      end
      booth_row[i] = {22'd0, ~booth_select[i][24], booth_select[i]} << (2 * i);
      correction[2 * i] = booth_negate[i];
    end
  end

  // CARRY-SAVE TREE
  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y,
                                          input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y,
                                            input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  assign level1[0] = csa_sum(booth_row[0], booth_row[1], booth_row[2]);
  assign level1[1] = csa_carry(booth_row[0], booth_row[1], booth_row[2]);
  assign level1[2] = csa_sum(booth_row[3], booth_row[4], booth_row[5]);
  assign level1[3] = csa_carry(booth_row[3], booth_row[4], booth_row[5]);
  assign level1[4] = csa_sum(booth_row[6], booth_row[7], booth_row[8]);
  assign level1[5] = csa_carry(booth_row[6], booth_row[7], booth_row[8]);
  assign level1[6] = csa_sum(booth_row[9], booth_row[10], booth_row[11]);
  assign level1[7] = csa_carry(booth_row[9], booth_row[10], booth_row[11]);
  assign level1[8] = correction;
  assign level1[9] = addend_q;

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = csa_sum(level1[6], level1[7], level1[8]);
  assign level2[5] = csa_carry(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = csa_sum(level2[3], level2[4], level2[5]);
  assign level3[3] = csa_carry(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign tree_sum = csa_sum(level5[0], level5[1], level5[2]);
  assign tree_carry = csa_carry(level5[0], level5[1], level5[2]);

  // TREE STAGE
  logic        stage1_valid;
  logic [47:0] sum1_q;
  logic [47:0] carry1_q;
  logic [6:0]  shift1_q;
  logic        negative1_q;
  logic [4:0]  destination1_q;
  logic        to_moment1_q;
  logic        stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1_q <= '0;
      carry1_q <= '0;
      shift1_q <= '0;
      negative1_q <= 1'b0;
      destination1_q <= '0;
      to_moment1_q <= 1'b0;
    end else begin
      sum1_q <= tree_sum;
      carry1_q <= tree_carry;
      shift1_q <= shift;
      negative1_q <= negative;
      destination1_q <= destination;
      to_moment1_q <= to_moment;
    end
  end

  // ROUNDING CONSTANT
  // Half of the last kept bit, less one for a negative result, gives rounding to nearest
  // with ties away from zero once the shift truncates toward minus infinity.
  logic [47:0] round_constant;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      if (negative1_q) begin
        round_constant[i] = (7'(i) + 7'd25 < shift1_q);
      end else begin
        round_constant[i] = (7'(i) + 7'd25 == shift1_q);
      end
    end
  end

  logic [47:0] rounded_sum;
  logic [47:0] rounded_carry;

  assign rounded_sum = csa_sum(sum1_q, carry1_q, round_constant);
  assign rounded_carry = csa_carry(sum1_q, carry1_q, round_constant);

  // LOW HALF STAGE
  logic        stage2_valid;
  logic [24:0] low_sum;
  logic [23:0] low2_q;
  logic        low_carry2_q;
  logic [23:0] sum2_q;
  logic [23:0] carry2_q;
  logic [6:0]  shift2_q;
  logic [4:0]  destination2_q;
  logic        to_moment2_q;
  logic        stage2_clk;

  assign low_sum = {1'b0, rounded_sum[23:0]} + {1'b0, rounded_carry[23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      low2_q <= '0;
      low_carry2_q <= 1'b0;
      sum2_q <= '0;
      carry2_q <= '0;
      shift2_q <= '0;
      destination2_q <= '0;
      to_moment2_q <= 1'b0;
    end else begin
      low2_q <= low_sum[23:0];
      low_carry2_q <= low_sum[24];
      sum2_q <= rounded_sum[47:24];
      carry2_q <= rounded_carry[47:24];
      shift2_q <= shift1_q;
      destination2_q <= destination1_q;
      to_moment2_q <= to_moment1_q;
    end
  end

  // HIGH HALF, SHIFT AND SATURATION
  logic [23:0]        high_sum;
  logic [47:0]        total;
  logic signed [71:0] shifted;
  logic               fits;
  logic [23:0]        saturated;

  assign high_sum = sum2_q + carry2_q + {23'd0, low_carry2_q};
  assign total = {high_sum, low2_q};
  assign shifted = signed'({total, 24'd0}) >>> shift2_q;
  assign fits = (&shifted[71:23]) | ~(|shifted[71:23]);

  always_comb begin
    if (fits) begin
      saturated = shifted[23:0];
    end else if (shifted[71]) begin
      saturated = 24'h800000;
    end else begin
      saturated = 24'h7FFFFF;
    end
  end

  assign write_valid = stage2_valid && !to_moment2_q;
  assign write_index = destination2_q;
  assign write_value = saturated;
  assign moment_valid = stage2_valid && to_moment2_q;
  assign moment_index = destination2_q[3:0];
  assign moment_value = total;

  assign busy = stage1_valid || stage2_valid;

endmodule
