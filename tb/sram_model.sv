package sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_AT_0,
    FAULT_STUCK_AT_1,
    FAULT_NO_RISE,        // a write cannot take the cell from 0 to 1
    FAULT_NO_FALL,        // a write cannot take the cell from 1 to 0
    FAULT_BIT_COUPLING,   // a write that raises the aggressor bit inverts the victim bit of the same word
    FAULT_WORD_COUPLING,  // a write that raises the aggressor bit inverts that bit of the victim word
    FAULT_DECODER,        // a write to the address also reaches the other address
    FAULT_MASK            // the mask bit does not mask
  } fault_kind_t;

  typedef struct packed {
    fault_kind_t kind;
    int          address;        // faulty cell, aggressor word or decoded address
    int          bit_index;      // faulty cell, aggressor bit or mask bit
    int          other_address;  // victim word, or the address also reached
    int          other_bit;      // victim bit of a bit coupling
    logic        start_value;    // value of the faulty cell or aggressor when the fault is armed
  } fault_t;

  // SET BY THE BENCH
  // A fault is armed at the array's next clock edge after its serial number changes.
  fault_t faults [8];
  int     fault_serial [8];

  // COUNTED BY THE MODEL
  longint bist_operations [8];
  longint bist_writes [8];
  longint functional_writes [8];
  longint bist_enabled_edges [8];    // clock edges that sample A_BIST_EN high
  longint bist_enable_rises [8];
  longint functional_enables [8];    // edges that sample A_MEN high while A_BIST_EN is high
  logic   bist_enabled [8];          // A_BIST_EN at the last clock edge
  realtime first_operation_ns [8];
  realtime last_operation_ns [8];
  realtime enable_rise_ns [8];
  realtime enable_fall_ns [8];
  int     rule_violations = 0;

  function automatic fault_t no_fault();
    fault_t fault;
    fault = '0;
    fault.kind = FAULT_NONE;
    return fault;
  endfunction

  // WORD STORED BY ONE WRITE
  function automatic logic [31:0] stored_word(input fault_t fault, input int address,
                                              input logic [31:0] old_word, input logic [31:0] data,
                                              input logic [31:0] mask);
    logic [31:0] effective_mask;
    logic [31:0] word;
    effective_mask = mask;
    if (fault.kind == FAULT_MASK) begin
      effective_mask[fault.bit_index] = 1'b1;
    end
    word = (old_word & ~effective_mask) | (data & effective_mask);
    if (address != fault.address) begin
      return word;
    end
    case (fault.kind)
      FAULT_STUCK_AT_0: word[fault.bit_index] = 1'b0;
      FAULT_STUCK_AT_1: word[fault.bit_index] = 1'b1;
      FAULT_NO_RISE: if (!old_word[fault.bit_index]) word[fault.bit_index] = 1'b0;
      FAULT_NO_FALL: if (old_word[fault.bit_index]) word[fault.bit_index] = 1'b1;
      FAULT_BIT_COUPLING: begin
        if (!old_word[fault.bit_index] && word[fault.bit_index]) begin
          word[fault.other_bit] = ~word[fault.other_bit];
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  function automatic bit victim_hit(input fault_t fault, input int address, input logic [31:0] old_word,
                                    input logic [31:0] new_word);
    return fault.kind == FAULT_WORD_COUPLING && address == fault.address
           && !old_word[fault.bit_index] && new_word[fault.bit_index];
  endfunction

  function automatic int armed_value(input fault_t fault);
    case (fault.kind)
      FAULT_STUCK_AT_0: return 0;
      FAULT_STUCK_AT_1: return 1;
      FAULT_NO_RISE, FAULT_NO_FALL, FAULT_BIT_COUPLING, FAULT_WORD_COUPLING: return int'(fault.start_value);
      default: return -1;
    endcase
  endfunction

endpackage

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  import sram_fault_pkg::*;

  // ARRAY NUMBER FROM THE INSTANCE PATH
  // u_bank_t<tile>_b<bank> is array 4 * tile + bank; any other path takes no fault and counts nothing.
  int array_index = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_bank_t" && path.substr(i + 9, i + 10) == "_b") begin
        array_index = 4 * (int'(path[i + 8]) - 48) + int'(path[i + 11]) - 48;
      end
    end
    if (array_index < 0 || array_index > 7) begin
      array_index = -1;
    end
  end

  // INPUT MULTIPLEXER
  wire        clock_mux = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable_mux = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_mux = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_mux = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_mux = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask_mux = A_BIST_EN ? A_BIST_BM : A_BM;

  // ARRAY AND OUTPUT
  reg [31:0] memory [0:511];
  reg [31:0] read_data;
  int        armed_serial = 0;

  assign A_DOUT = read_data;

  always @(posedge clock_mux) begin
    fault_t fault;
    logic [31:0] word;
    fault = (array_index >= 0) ? faults[array_index] : no_fault();

    if (array_index >= 0 && fault_serial[array_index] != armed_serial) begin
      armed_serial = fault_serial[array_index];
      if (armed_value(fault) >= 0) begin
        memory[fault.address][fault.bit_index] <= 1'(armed_value(fault));
      end
    end

    if (enable_mux && write_mux) begin
      word = stored_word(fault, int'(address_mux), memory[address_mux], data_mux, mask_mux);
      if (victim_hit(fault, int'(address_mux), memory[address_mux], word)) begin
        memory[fault.other_address][fault.bit_index] <= ~memory[fault.other_address][fault.bit_index];
      end
      if (fault.kind == FAULT_DECODER && int'(address_mux) == fault.address) begin
        memory[fault.other_address] <= stored_word(fault, fault.other_address, memory[fault.other_address],
                                                   data_mux, mask_mux);
      end
      memory[address_mux] <= word;
      if (read_mux) begin
        read_data <= word;
      end
    end else if (enable_mux && read_mux) begin
      read_data <= memory[address_mux];
    end
  end

  // NO WRITE-THROUGH
  // The design reads and writes in separate cycles, so a write never also asks for read data.
  // Judged from the first edge with the enable low, as the random start state may hold both.
  logic through_started = 1'b0;

  always @(posedge clock_mux) begin
    if (through_started && enable_mux && write_mux && read_mux) begin
      $error("%m: write with the read enable high at address %0d", address_mux);
    end
    through_started |= !enable_mux;
  end

  // BIST ENABLE RULE
  // At the clock edges on either side of a change of A_BIST_EN, A_MEN and A_BIST_MEN must both be low.
  // The rule is judged from the first edge at which all three are low. Before that the enables may
  // still hold a random start state, where a reset net that starts low has had no edge to act on.
  logic rule_started = 1'b0;
  logic enable_before;
  logic men_before;
  logic bist_men_before;

  always @(posedge A_CLK) begin
    if (rule_started && A_BIST_EN != enable_before && (men_before || bist_men_before || A_MEN || A_BIST_MEN)) begin
      rule_violations++;
      $error("%m: A_BIST_EN %b -> %b; A_MEN %b -> %b, A_BIST_MEN %b -> %b over the two edges",
             enable_before, A_BIST_EN, men_before, A_MEN, bist_men_before, A_BIST_MEN);
    end
    rule_started |= !A_BIST_EN && !A_MEN && !A_BIST_MEN;
    enable_before = A_BIST_EN;
    men_before = A_MEN;
    bist_men_before = A_BIST_MEN;
  end

  // PIN COUNTS FOR THE BENCH
  always @(posedge A_CLK) begin
    if (array_index >= 0) begin
      if (A_BIST_EN && !bist_enabled[array_index]) begin
        bist_enable_rises[array_index]++;
        enable_rise_ns[array_index] = $realtime;
        first_operation_ns[array_index] = 0.0;
      end
      if (!A_BIST_EN && bist_enabled[array_index]) begin
        enable_fall_ns[array_index] = $realtime;
      end
      bist_enabled[array_index] = A_BIST_EN;
      if (A_BIST_EN) begin
        bist_enabled_edges[array_index]++;
        functional_enables[array_index] += longint'(A_MEN);
        if (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)) begin
          if (first_operation_ns[array_index] == 0.0) begin
            first_operation_ns[array_index] = $realtime;
          end
          bist_operations[array_index]++;
          bist_writes[array_index] += longint'(A_BIST_WEN);
          last_operation_ns[array_index] = $realtime;
        end
      end else if (A_MEN && A_WEN) begin
        functional_writes[array_index]++;
      end
    end
  end

endmodule
