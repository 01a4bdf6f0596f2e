// Radix-2 reciprocal 2^44 / divisor for normalized divisors, one quotient bit a cycle.
module fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] divisor,
  input  logic [4:0]  destination,
  output logic        busy,
  output logic        done,
  output logic [4:0]  done_index,
  output logic [23:0] quotient
);

  // The dividend is 2^45. Its bits below 2^25 are zero, so the partial remainder starts at
  // 2^20 and each step only doubles it. A divisor of 2^20 or less overflows 25 quotient bits.
  localparam logic [23:0] FIRST_REMAINDER = 24'd1 << 20;

  logic        active;
  logic [4:0]  step;
  logic [23:0] remainder;
  logic [23:0] divisor_q;
  logic [23:0] quotient_bits;
  logic        overflow;
  logic [4:0]  destination_q;
  logic [24:0] doubled;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] difference;            // bit 24 is zero whenever the difference is kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic        final_step;

  assign doubled = {remainder[23:0], 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor_q};
  assign final_step = active && step == 5'd0;

  logic operand_clk;
  logic step_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      overflow <= 1'b0;
      destination_q <= '0;
    end else begin
      divisor_q <= divisor;
      overflow <= divisor[23] || divisor <= 24'h100000;
      destination_q <= destination;
    end
  end

  // active shares the step gate, which is open only at a start or while active, so it needs no hold.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      remainder <= '0;
      quotient_bits <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= 5'd24;
      remainder <= FIRST_REMAINDER;
      quotient_bits <= '0;
    end else begin
      if (!difference[25]) begin
        remainder <= difference[23:0];
      end else begin
        remainder <= doubled[23:0];
      end
      quotient_bits <= {quotient_bits[22:0], !difference[25]};
      step <= step - 5'd1;
      active <= (step != 5'd0);
    end
  end

  // ROUNDING
  logic [24:0] last_bits;
  logic        too_large;
  logic [23:0] rounded;

  assign last_bits = {quotient_bits[23:0], !difference[25]};
  assign too_large = overflow || last_bits[24] || (&last_bits[23:0]);
  assign rounded = last_bits[24:1] + {23'd0, last_bits[0]};

  // RESULT
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (final_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= final_step;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_index <= '0;
      quotient <= '0;
    end else begin
      done_index <= destination_q;
      quotient <= too_large ? 24'h7FFFFF : rounded;
    end
  end

  assign busy = active || done;

endmodule
