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

  // SHARED WRITE DATA
  logic               point_write;
  logic signed [17:0] write_x;
  logic signed [17:0] write_y;
  logic [2:0]         write_flags;    // found, placed, nonzero
  logic [2:0]         read_flags;

  assign point_write = place_write || (edge_write && edge_found);
  assign write_x = place_write ? place_x : edge_x;
  assign write_y = place_write ? place_y : edge_y;

  always_comb begin
    if (clear) begin
      write_flags = 3'b000;
    end else if (place_write) begin
      write_flags = 3'b010;
    end else if (edge_write) begin
      write_flags = {edge_found, read_flags[1] && !edge_found, 1'b0};
    end else begin
      write_flags = {read_flags[2:1], weight_nonzero};
    end
  end

  // ENTRIES
  logic signed [17:0] entry_x [CALIPERS];
  logic signed [17:0] entry_y [CALIPERS];
  logic [2:0]         entry_flags [CALIPERS];

  for (genvar i = 0; i < CALIPERS; i++) begin : g_entry
    logic               selected;
    logic               point_clk;
    logic               flag_clk;
    logic signed [17:0] x_q;
    logic signed [17:0] y_q;
    logic [2:0]         flags_q;

    assign selected = (index == 6'(i));

    // The point has a gate of its own, so a flag write needs no hold path on 36 bits.
    clock_gate u_point_gate (
      .clk         (clk),
      .enable      ((selected && point_write) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    clock_gate u_flag_gate (
      .clk         (clk),
      .enable      ((clear || (selected && (edge_write || place_write || weight_write))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge point_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q <= '0;
        y_q <= '0;
      end else begin
        x_q <= write_x;
        y_q <= write_y;
      end
    end

    // A clear reaches every entry, so its flags come from the shared value only then.
    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags_q <= '0;
      end else begin
        flags_q <= clear ? 3'b000 : write_flags;
      end
    end

    assign entry_x[i] = x_q;
    assign entry_y[i] = y_q;
    assign entry_flags[i] = flags_q;
  end

  // READ PORT
  localparam int INDEX_BITS = (CALIPERS > 32) ? 6 : (CALIPERS > 16) ? 5 : 4;

  logic                  in_range;
  logic [INDEX_BITS-1:0] read_index;

  assign in_range = (32'(index) < CALIPERS);
  assign read_index = index[INDEX_BITS-1:0];
  assign point_x = in_range ? entry_x[read_index] : '0;
  assign point_y = in_range ? entry_y[read_index] : '0;
  assign read_flags = in_range ? entry_flags[read_index] : '0;
  assign found = read_flags[2];
  assign placed = read_flags[1];
  assign nonzero = read_flags[0];

endmodule
