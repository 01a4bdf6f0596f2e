// Array reuse check: no array is read twice in a row at one address with nothing in between.

// EVENTS THAT DROP THE KEPT WORDS
// Counted once for the whole design, so that each array's check sees the others' memory test
// activity too.
package array_reuse_pkg;
  longint resets = 0;          // rst_n low or scan_en high at a clk edge, or a fall of rst_n
  longint test_accesses = 0;   // clock edges of any array with A_BIST_EN or A_BIST_MEN high
endpackage

// TOP LEVEL
// The block's own ports, which every form of the design keeps.
module array_reuse_top_events (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  always @(negedge rst_n) begin
    array_reuse_pkg::resets++;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      array_reuse_pkg::resets++;
    end
  end

endmodule

// EACH ARRAY
// A read of the address that the array's last access read, with no write, reset, scan or memory
// test access since, is a word that the read capture still holds and must not be read again.
module array_reuse_check (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR,
  input logic       A_BIST_EN,
  input logic       A_BIST_MEN
);

  logic       held = 1'b0;
  logic [8:0] held_address;
  longint     held_resets;
  longint     held_tests;

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1 || A_BIST_MEN === 1'b1) begin
      array_reuse_pkg::test_accesses++;
      held <= 1'b0;
    end else if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      held <= 1'b0;
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      if (held && A_ADDR === held_address && held_resets == array_reuse_pkg::resets
          && held_tests == array_reuse_pkg::test_accesses) begin
        $error("array reuse check: %m read again at address %0d, whose word its read capture holds", A_ADDR);
      end
      held <= 1'b1;
      held_address <= A_ADDR;
      held_resets <= array_reuse_pkg::resets;
      held_tests <= array_reuse_pkg::test_accesses;
    end
  end

endmodule

bind tusker_cge array_reuse_top_events u_array_reuse_top_events (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist array_reuse_check u_array_reuse_check (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_ADDR     (A_ADDR),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN)
);
