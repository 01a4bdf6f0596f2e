// Counts an SRAM's clock edges by access state and its input transitions within the power window.
module array_activity (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [8:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic [31:0] A_BM,
  input logic        A_BIST_CLK,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [8:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  // WINDOW
  // Edges after from_ns and up to to_ns count, as in the power run's own activity count.
  real from_ns = 0.0;
  real to_ns = -1.0;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("window_to_ns=%f", to_ns)) to_ns = -1.0;
  end

  function automatic bit inside_window();
    return $realtime > from_ns && (to_ns < 0.0 || $realtime <= to_ns);
  endfunction

  // CLOCK EDGES BY STATE
  // The state index is {MEN, WEN, REN} of the port that the clock belongs to. An unknown pin is
  // counted apart and makes the count fail.
  longint clock_states [8];
  longint bist_clock_states [8];
  longint unknown_states = 0;

  always @(posedge A_CLK) begin
    if (inside_window()) begin
      if ($isunknown({A_MEN, A_WEN, A_REN})) unknown_states++;
      else clock_states[{A_MEN, A_WEN, A_REN}]++;
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (inside_window()) begin
      if ($isunknown({A_BIST_MEN, A_BIST_WEN, A_BIST_REN})) unknown_states++;
      else bist_clock_states[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
    end
  end

  // INPUT TRANSITIONS
  // Index 0 and 1: rise and fall with the port's MEN low; 2 and 3: with it high. MEN itself is
  // counted with index 2 and 3.
  localparam int PINS = 12;

  longint transitions [PINS][4];
  logic [31:0] last_value [PINS];
  logic [31:0] value [PINS];
  logic        enable [PINS];

  assign value[0] = {31'd0, A_MEN};
  assign value[1] = {31'd0, A_WEN};
  assign value[2] = {31'd0, A_REN};
  assign value[3] = {23'd0, A_ADDR};
  assign value[4] = A_DIN;
  assign value[5] = A_BM;
  assign value[6] = {31'd0, A_BIST_MEN};
  assign value[7] = {31'd0, A_BIST_WEN};
  assign value[8] = {31'd0, A_BIST_REN};
  assign value[9] = {23'd0, A_BIST_ADDR};
  assign value[10] = A_BIST_DIN;
  assign value[11] = A_BIST_BM;

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    if (pin == 0 || pin == 6) begin : g_own
      assign enable[pin] = 1'b1;
    end else if (pin < 6) begin : g_port
      assign enable[pin] = A_MEN === 1'b1;
    end else begin : g_bist
      assign enable[pin] = A_BIST_MEN === 1'b1;
    end

    always @(value[pin]) begin
      if (inside_window()) begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          if (last_value[pin][bit_index] === 1'b0 && value[pin][bit_index] === 1'b1) begin
            transitions[pin][{enable[pin], 1'b0}]++;
          end
          if (last_value[pin][bit_index] === 1'b1 && value[pin][bit_index] === 1'b0) begin
            transitions[pin][{enable[pin], 1'b1}]++;
          end
        end
      end
      last_value[pin] = value[pin];
    end
  end

  // REPORT
  final begin
    $display("ARRAY_WINDOW %m %.3f %.3f %.3f", from_ns, to_ns, $realtime);
    $display("ARRAY_CLOCK %m A_CLK %0d %0d %0d %0d %0d %0d %0d %0d", clock_states[0], clock_states[1],
             clock_states[2], clock_states[3], clock_states[4], clock_states[5], clock_states[6],
             clock_states[7]);
    $display("ARRAY_CLOCK %m A_BIST_CLK %0d %0d %0d %0d %0d %0d %0d %0d", bist_clock_states[0],
             bist_clock_states[1], bist_clock_states[2], bist_clock_states[3], bist_clock_states[4],
             bist_clock_states[5], bist_clock_states[6], bist_clock_states[7]);
    $display("ARRAY_UNKNOWN %m %0d", unknown_states);
    for (int pin = 0; pin < PINS; pin++) begin
      $display("ARRAY_PIN %m %0d %0d %0d %0d %0d", pin, transitions[pin][0], transitions[pin][1],
               transitions[pin][2], transitions[pin][3]);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist array_activity u_array_activity (.*);
