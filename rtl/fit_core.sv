// Microcoded datapath of the fit engine: register file, ALU, issue control and scoreboard.
module fit_core
  import fit_entries::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  entry,
  output logic        busy,
  output logic        done,
  input  logic        moment_clear,
  output logic [4:0]  in_select,
  input  logic [23:0] in_value,
  output logic        out_strobe,
  output logic [3:0]  out_select,
  output logic [23:0] out_a,
  output logic [23:0] out_b
);

  // INSTRUCTION REGISTER
  logic        running;
  logic [8:0]  pc;
  logic [48:0] instruction;
  logic [48:0] fetched;
  logic [8:0]  fetch_pc;
  logic        issue;
  logic        finish;
  logic        taken;
  logic [8:0]  next_pc;

  logic [4:0]  op;
  logic [4:0]  field_d;
  logic [4:0]  field_a;
  logic [4:0]  field_b;
  logic [4:0]  field_c;
  logic [23:0] immediate;

  assign op = instruction[48:44];
  assign field_d = instruction[43:39];
  assign field_a = instruction[38:34];
  assign field_b = instruction[33:29];
  assign field_c = instruction[28:24];
  assign immediate = instruction[23:0];

  logic [5:0]  seed_index;
  logic [22:0] seed_base;
  logic [17:0] seed_slope;

  fit_microcode u_microcode (
    .pc          (fetch_pc),
    .instruction (fetched),
    .seed_index  (seed_index),
    .seed_base   (seed_base),
    .seed_slope  (seed_slope)
  );

  // FETCH
  // pc runs one word ahead of the instruction register, so that no branch decision lies between the
  // program table and its register. A JMP is followed as soon as it is fetched, but a taken branch
  // turns the word fetched behind it into a bubble and costs one cycle.
  localparam logic [4:0] OP_BUBBLE = 5'd31;  // decodes as no operation

  assign fetch_pc = start ? entry : pc;

  always_comb begin
    if (taken) begin
      next_pc = immediate[8:0];
    end else if (fetched[48:44] == OP_JMP) begin
      next_pc = fetched[8:0];
    end else begin
      next_pc = fetch_pc + 9'd1;
    end
  end

  // finish and issue never meet, because one needs OP_END and the other any other opcode.
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      ((start || issue) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
      instruction <= '0;
    end else begin
      pc <= next_pc;
      instruction <= taken ? {OP_BUBBLE, fetched[43:0]} : fetched;
    end
  end

  // REGISTER FILE
  logic signed [23:0] register_q [REGISTER_COUNT];
  logic [REGISTER_COUNT-1:0] pending;
  logic signed [23:0] value_a;
  logic signed [23:0] value_b;
  logic signed [7:0]  value_c;

  assign value_a = (32'(field_a) < REGISTER_COUNT) ? register_q[field_a] : '0;
  assign value_b = (32'(field_b) < REGISTER_COUNT) ? register_q[field_b] : '0;
  // shift amounts are small, so only the low byte of the shift register is read
  assign value_c = (32'(field_c) < REGISTER_COUNT) ? 8'(register_q[field_c]) : '0;

  function automatic logic is_pending(input logic [REGISTER_COUNT-1:0] flags, input logic [4:0] index);
    return (32'(index) < REGISTER_COUNT) ? flags[index] : 1'b0;
  endfunction

  // DECODE
  logic uses_a;
  logic uses_b;
  logic uses_c;
  logic writes_alu;
  logic writes_back;
  logic back_end;
  logic hazard;
  logic multiplier_busy;
  logic divider_busy;
  logic divider_done;
  logic [4:0]  divider_index;
  logic [23:0] divider_quotient;

  always_comb begin
    uses_a = 1'b0;
    uses_b = 1'b0;
    uses_c = 1'b0;
    writes_alu = 1'b0;
    writes_back = 1'b0;
    back_end = 1'b0;
    case (op)
      OP_ADD, OP_SUB, OP_MAX, OP_MIN, OP_AMAX, OP_NRM, OP_NRM2: begin
        uses_a = 1'b1;
        uses_b = 1'b1;
        writes_alu = 1'b1;
      end
      OP_ADDI: begin
        uses_a = 1'b1;
        writes_alu = 1'b1;
      end
      OP_IN: begin
        writes_alu = 1'b1;
      end
      OP_OUT: begin
        uses_a = 1'b1;
        uses_b = 1'b1;
      end
      OP_BZ, OP_BNZ, OP_BLTZ, OP_BGEZ: begin
        uses_a = 1'b1;
      end
      OP_RCP: begin
        uses_b = 1'b1;
      end
      OP_MUL: begin
        uses_a = 1'b1;
        uses_b = 1'b1;
        uses_c = 1'b1;
        writes_back = 1'b1;
        back_end = 1'b1;
      end
      OP_SHF: begin
        uses_a = 1'b1;
        uses_c = 1'b1;
        writes_back = 1'b1;
        back_end = 1'b1;
      end
      OP_MRD: begin
        uses_c = 1'b1;
        writes_back = 1'b1;
        back_end = 1'b1;
      end
      OP_MAC: begin
        uses_a = 1'b1;
        uses_b = 1'b1;
        back_end = 1'b1;
      end
      OP_SEED: begin
        uses_a = 1'b1;
        uses_c = 1'b1;
        writes_back = 1'b1;
        back_end = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // An ALU write is held off in the cycle the divider writes, because both share one port.
  assign hazard = (uses_a && is_pending(pending, field_a))
               || (uses_b && is_pending(pending, field_b))
               || (uses_c && is_pending(pending, field_c))
               || ((writes_alu || writes_back || op == OP_RCP) && is_pending(pending, field_d))
               || (writes_alu && divider_done)
               || (op == OP_RCP && divider_busy);

  assign finish = running && op == OP_END && !multiplier_busy && !divider_busy;
  assign issue = running && op != OP_END && !hazard;
  assign busy = running;
  assign done = finish;

  // BRANCHES
  // An idle core holds END, so taken is low in the cycle of start.
  always_comb begin
    case (op)
      OP_BZ: taken = (value_a == '0);
      OP_BNZ: taken = (value_a != '0);
      OP_BLTZ: taken = value_a[23];
      OP_BGEZ: taken = !value_a[23];
      default: taken = 1'b0;
    endcase
  end

  // ALU
  logic signed [24:0] sum_ab;
  logic signed [24:0] difference_ab;
  logic signed [24:0] sum_immediate;
  logic signed [23:0] alu_result;

  function automatic logic signed [23:0] saturate25(input logic signed [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'sh800000 : 24'sh7FFFFF;
    end
    return value[23:0];
  endfunction

  assign sum_ab = {value_a[23], value_a} + {value_b[23], value_b};
  assign difference_ab = {value_a[23], value_a} - {value_b[23], value_b};
  assign sum_immediate = {value_a[23], value_a} + {immediate[23], immediate};

  // bit length of |a| | |b|, 0 to 24, for the normalizing shifts
  logic [23:0] absolute_a;
  logic [23:0] absolute_b;
  logic [23:0] both;
  logic [4:0]        length;
  logic signed [5:0] spare_bits;
  logic signed [5:0] half_shift;
  logic signed [5:0] length_shift;

  assign absolute_a = value_a[23] ? 24'(-value_a) : value_a;
  assign absolute_b = value_b[23] ? 24'(-value_b) : value_b;
  assign both = absolute_a | absolute_b;

  // |b| for AMAX, with |-2^23| saturated
  logic signed [23:0] magnitude_b;

  assign magnitude_b = absolute_b[23] ? 24'sh7FFFFF : absolute_b;

  always_comb begin
    length = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (both[i]) begin
        length = 5'(i + 1);
      end
    end
  end

  assign spare_bits = 6'sd23 - signed'({1'b0, length});
  assign half_shift = -(spare_bits >>> 1);
  assign length_shift = signed'({1'b0, length}) - 6'sd22;

  always_comb begin
    case (op)
      OP_ADD: alu_result = saturate25(sum_ab);
      OP_SUB: alu_result = saturate25(difference_ab);
      OP_MAX: alu_result = difference_ab[24] ? value_b : value_a;
      OP_MIN: alu_result = difference_ab[24] ? value_a : value_b;
      OP_AMAX: alu_result = (value_a < magnitude_b) ? magnitude_b : value_a;
      OP_ADDI: alu_result = saturate25(sum_immediate);
      OP_NRM: alu_result = {{18{length_shift[5]}}, length_shift};
      OP_NRM2: alu_result = {{18{half_shift[5]}}, half_shift};
      default: alu_result = in_value;
    endcase
  end

  assign in_select = immediate[4:0];
  assign out_strobe = issue && op == OP_OUT;
  assign out_select = immediate[3:0];
  assign out_a = value_a;
  assign out_b = value_b;

  // BACK-END OPERANDS
  logic [47:0]        moment [9];
  logic               moment_write;
  logic [3:0]         moment_write_index;
  logic [47:0]        moment_write_value;
  logic signed [24:0] shift_sum;
  logic [6:0]         shift_code;
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic [47:0]        addend;
  logic               negative;
  logic               seed_low;
  logic [47:0]        selected_moment;

  assign shift_sum = {immediate[23], immediate} + {{17{value_c[7]}}, value_c};

  always_comb begin
    if (shift_sum < -25'sd24) begin
      shift_code = 7'd0;
    end else if (shift_sum > 25'sd47) begin
      shift_code = 7'd71;
    end else begin
      shift_code = 7'(shift_sum + 25'sd24);
    end
  end

  assign seed_index = value_a[22:17];
  assign seed_low = value_a[23] || !(value_a[22] || value_a[21]);

  always_comb begin
    selected_moment = '0;
    for (int m = 0; m < 9; m++) begin
      if ((op == OP_MAC ? field_d : field_b) == 5'(m)) begin
        selected_moment = moment[m];
      end
    end
  end

  always_comb begin
    operand_a = value_a;
    operand_b = value_b;
    addend = '0;
    negative = value_a[23] ^ value_b[23];
    case (op)
      OP_SHF: begin
        operand_b = 24'sd1;
        negative = value_a[23];
      end
      OP_MRD: begin
        operand_a = '0;
        operand_b = '0;
        addend = selected_moment;
        negative = selected_moment[47];
      end
      OP_MAC: begin
        addend = selected_moment;
        negative = 1'b0;
      end
      OP_SEED: begin
        operand_a = seed_low ? 24'sd0 : {{6{seed_slope[17]}}, seed_slope};
        operand_b = seed_low ? 24'sd0 : {7'd0, value_a[16:0]};
        addend = {8'd0, seed_low ? 23'(SEED_FIRST_BASE) : seed_base, 17'd0};
        negative = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // MULTIPLIER AND DIVIDER
  logic        multiplier_write;
  logic [4:0]  multiplier_index;
  logic [23:0] multiplier_value;

  fit_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue && back_end),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .addend       (addend),
    .shift        (op == OP_MAC ? 7'd24 : shift_code),
    .negative     (negative),
    .destination  (field_d),
    .to_moment    (op == OP_MAC),
    .busy         (multiplier_busy),
    .write_valid  (multiplier_write),
    .write_index  (multiplier_index),
    .write_value  (multiplier_value),
    .moment_valid (moment_write),
    .moment_index (moment_write_index),
    .moment_value (moment_write_value)
  );

  fit_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (issue && op == OP_RCP),
    .divisor     (value_b),
    .destination (field_d),
    .busy        (divider_busy),
    .done        (divider_done),
    .done_index  (divider_index),
    .quotient    (divider_quotient)
  );

  fit_moments u_moments (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (moment_clear),
    .write       (moment_write),
    .write_index (moment_write_index),
    .write_value (moment_write_value),
    .moment      (moment)
  );

  // WRITE BACK AND SCOREBOARD
  logic       alu_write;
  logic [4:0] alu_index;
  logic [23:0] alu_value;

  assign alu_write = (issue && writes_alu) || divider_done;
  assign alu_index = divider_done ? divider_index : field_d;
  assign alu_value = divider_done ? divider_quotient : alu_result;

  assign register_q[0] = '0;

  for (genvar r = 1; r < REGISTER_COUNT; r++) begin : g_register
    logic               from_multiplier;
    logic               gated_clk;
    logic signed [23:0] value_q;

    assign from_multiplier = multiplier_write && multiplier_index == 5'(r);

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((from_multiplier || (alu_write && alu_index == 5'(r))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= from_multiplier ? multiplier_value : alu_value;
      end
    end

    assign register_q[r] = value_q;
  end

  // RUN STATE AND SCOREBOARD
  logic pending_write;
  logic state_clk;

  assign pending_write = (issue && (writes_back || op == OP_RCP)) || multiplier_write || divider_done;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (start || finish || pending_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int r = 1; r < REGISTER_COUNT; r++) begin
        if (issue && (writes_back || op == OP_RCP) && field_d == 5'(r)) begin
          pending[r] <= 1'b1;
        end else if (multiplier_write && multiplier_index == 5'(r)) begin
          pending[r] <= 1'b0;
        end else if (divider_done && divider_index == 5'(r)) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

endmodule
