// Edge store of the fit engine: one point and its flags per caliper, each entry clock gated.
module fit_store #(
  parameter int CALIPERS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,         // run start: every flag to zero
  input  logic [5:0]         index,
  input  logic               edge_write,    // edge arrived: found and point, weight flag cleared
  input  logic               edge_found,
  input  logic signed [17:0] edge_x,
  input  logic signed [17:0] edge_y,
  input  logic               place_write,   // re-placed centre: placed, found and weight flag cleared
  input  logic signed [17:0] place_x,
  input  logic signed [17:0] place_y,
  input  logic               weight_write,
  input  logic               weight_nonzero,
  output logic signed [17:0] point_x,
  output logic signed [17:0] point_y,
  output logic               found,
  output logic               placed,
  output logic               nonzero
);

  logic signed [17:0] entry_x [CALIPERS];
  logic signed [17:0] entry_y [CALIPERS];
  logic               entry_found [CALIPERS];
  logic               entry_placed [CALIPERS];
  logic               entry_nonzero [CALIPERS];

  for (genvar i = 0; i < CALIPERS; i++) begin : g_entry
    logic               selected;
    logic               enable;
    logic               gated_clk;
    logic signed [17:0] x_q;
    logic signed [17:0] y_q;
    logic               found_q;
    logic               placed_q;
    logic               nonzero_q;

    assign selected = (index == 6'(i));
    assign enable = clear || (selected && (edge_write || place_write || weight_write));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q <= '0;
        y_q <= '0;
      end else if (selected && place_write) begin
        x_q <= place_x;
        y_q <= place_y;
      end else if (selected && edge_write && edge_found) begin
        x_q <= edge_x;
        y_q <= edge_y;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        found_q <= 1'b0;
        placed_q <= 1'b0;
        nonzero_q <= 1'b0;
      end else if (clear) begin
        found_q <= 1'b0;
        placed_q <= 1'b0;
        nonzero_q <= 1'b0;
      end else if (selected && place_write) begin
        found_q <= 1'b0;
        placed_q <= 1'b1;
        nonzero_q <= 1'b0;
      end else if (selected && edge_write) begin
        found_q <= edge_found;
        placed_q <= placed_q && !edge_found;
        nonzero_q <= 1'b0;
      end else if (selected && weight_write) begin
        nonzero_q <= weight_nonzero;
      end
    end

    assign entry_x[i] = x_q;
    assign entry_y[i] = y_q;
    assign entry_found[i] = found_q;
    assign entry_placed[i] = placed_q;
    assign entry_nonzero[i] = nonzero_q;
  end

  // READ PORT
  always_comb begin
    point_x = '0;
    point_y = '0;
    found = 1'b0;
    placed = 1'b0;
    nonzero = 1'b0;
    for (int i = 0; i < CALIPERS; i++) begin
      if (index == 6'(i)) begin
        point_x = entry_x[i];
        point_y = entry_y[i];
        found = entry_found[i];
        placed = entry_placed[i];
        nonzero = entry_nonzero[i];
      end
    end
  end

endmodule
