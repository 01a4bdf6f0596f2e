// The nine 48-bit weighted moments of the fit, each behind its own clock gate.
module fit_moments (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [47:0] write_value,
  output logic [47:0] moment [9]
);

  for (genvar m = 0; m < 9; m++) begin : g_moment
    logic        enable;
    logic        gated_clk;
    logic [47:0] moment_q;

    assign enable = clear || (write && write_index == 4'(m));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        moment_q <= '0;
      end else if (clear) begin
        moment_q <= '0;
      end else begin
        moment_q <= write_value;
      end
    end

    assign moment[m] = moment_q;
  end

endmodule
