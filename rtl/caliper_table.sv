// Caliper model table: one 64-bit entry per caliper in gated flip-flops.
module caliper_table #(
  parameter int CALIPERS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // RING WRITE AND READ
  input  logic                tbl_we,
  input  logic [5:0]          tbl_index,   // held one cycle ahead of tbl_we
  input  logic                tbl_word,
  input  logic [31:0]         tbl_wdata,
  output logic                tbl_refused,
  input  logic [5:0]          tbl_rindex,
  input  logic                tbl_rword,
  output logic [31:0]         tbl_rdata,
  output logic [CALIPERS-1:0] tbl_valid,

  // SEQUENCER READ
  input  logic [5:0]          seq_index,
  output logic [63:0]         seq_entry
);

  localparam int SPAN_LIMIT = 63 * 64;

  logic [63:0] entries [CALIPERS];

  // WORD 0 OF THE ADDRESSED ENTRY

  // The word-0 fields of the entry being written are registered a cycle early, so the legality
  // check starts from flops and leaves the write cycle for the multiplies and compares.
  logic [5:0] stored_length_m1;
  logic [7:0] stored_dx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_length_m1 <= 6'd0;
      stored_dx <= 8'd0;
    end else begin
      stored_length_m1 <= 6'd0;
      stored_dx <= 8'd0;
      for (int i = 0; i < CALIPERS; i++) begin
        if (tbl_index == 6'(i)) begin
          stored_length_m1 <= entries[i][31:26];
          stored_dx <= entries[i][25:18];
        end
      end
    end
  end

  // LEGALITY OF WORD 1

  logic [7:0]  dx_magnitude;
  logic [7:0]  dy_magnitude;
  logic [3:0]  width_m1;
  logic [1:0]  polarity;
  logic [14:0] span_x;
  logic [14:0] span_y;
  logic        entry_legal;

  function automatic logic [7:0] magnitude(input logic [7:0] value);
    magnitude = value[7] ? 8'(-value) : value;
  endfunction

  assign dx_magnitude = magnitude(stored_dx);
  assign dy_magnitude = magnitude(tbl_wdata[25:18]);
  assign width_m1 = tbl_wdata[29:26];
  assign polarity = tbl_wdata[31:30];

  assign span_x = 15'(stored_length_m1) * 15'(dx_magnitude) + 15'(width_m1) * 15'(dy_magnitude);
  assign span_y = 15'(stored_length_m1) * 15'(dy_magnitude) + 15'(width_m1) * 15'(dx_magnitude);

  assign entry_legal = (stored_length_m1 >= 6'd4)
                     && (polarity != 2'd3)
                     && (span_x <= 15'(SPAN_LIMIT))
                     && (span_y <= 15'(SPAN_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_refused <= 1'b0;
    end else begin
      tbl_refused <= tbl_we && tbl_word && !entry_legal;
    end
  end

  // ENTRIES

  for (genvar i = 0; i < CALIPERS; i++) begin : g_entry
    logic [63:0] entry_q;
    logic        valid_q;
    logic        entry_enable;
    logic        entry_clk;

    assign entry_enable = tbl_we && (tbl_index == 6'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // An illegal word 1 stores nothing and leaves the entry invalid.
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= 64'd0;
        valid_q <= 1'b0;
      end else if (!tbl_word) begin
        entry_q[31:0] <= tbl_wdata;
        valid_q <= 1'b0;
      end else if (entry_legal) begin
        entry_q[63:32] <= tbl_wdata;
        valid_q <= 1'b1;
      end else begin
        valid_q <= 1'b0;
      end
    end

    assign entries[i] = entry_q;
    assign tbl_valid[i] = valid_q;
  end

  // READ PORTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= 32'd0;
    end else begin
      tbl_rdata <= 32'd0;
      for (int i = 0; i < CALIPERS; i++) begin
        if (tbl_rindex == 6'(i)) begin
          tbl_rdata <= tbl_rword ? entries[i][63:32] : entries[i][31:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_entry <= 64'd0;
    end else begin
      seq_entry <= 64'd0;
      for (int i = 0; i < CALIPERS; i++) begin
        if (seq_index == 6'(i)) begin
          seq_entry <= entries[i];
        end
      end
    end
  end

endmodule
