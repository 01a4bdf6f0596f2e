// Single-port 512x32 SRAM macro with its BIST port driven by the memory test.
module sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  input  logic        hold_off,  // scan_en: no access while the chains shift
  output logic [31:0] read_data,

  // BIST PORT
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_mask_even,
  input  logic        bist_mask_odd,
  input  logic        bist_hold      // keeps A_MEN low around the A_BIST_EN edges
);

  logic access;
  logic read_access;
  logic bist_select;
  logic bist_access;

  // A_REN only for a read
  assign access = enable & ~hold_off & ~bist_hold;
  assign read_access = access & ~write;
  assign bist_select = bist_enable & ~hold_off;
  assign bist_access = bist_mem_enable & ~hold_off;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (read_access),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({16{bist_data_odd, bist_data_even}}),
    .A_BIST_BM   ({16{bist_mask_odd, bist_mask_even}})
  );

endmodule
