// Caliper model table: one 64-bit entry per caliper in gated flip-flops.
module caliper_table #(
  parameter int CALIPERS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // RING WRITE AND READ
  input  logic                tbl_setup,   // the ring holds index and data for an access to come
  input  logic                tbl_we,
  input  logic [5:0]          tbl_index,   // held three cycles ahead of tbl_we
  input  logic                tbl_word,
  input  logic [31:0]         tbl_wdata,   // held three cycles ahead of tbl_we
  output logic                tbl_refused,
  input  logic                tbl_re,      // tbl_rdata loads only in this cycle
  input  logic [5:0]          tbl_rindex,
  input  logic                tbl_rword,
  output logic [31:0]         tbl_rdata,
  output logic [CALIPERS-1:0] tbl_valid,

  // SEQUENCER READ
  input  logic                seq_read,    // seq_entry then holds until the next read
  input  logic [5:0]          seq_index,
  output logic [63:0]         seq_entry
);

  localparam int SPAN_LIMIT = 63 * 64;

  logic [63:0] entries [CALIPERS];

  // LEGALITY OF WORD 1

  // The check runs over the three cycles before tbl_we while the ring holds the index and data
  // stable: the fields and magnitudes first, then the spans, then the verdict. The write cycle
  // only gates the verdict into the entry's clock gate. tbl_setup covers those three cycles, and
  // the check's flops take no clock outside it. Like every gate added to this unit, the check gate
  // also opens in reset, so a reset that is low from power-up still gives the flops an edge.
  function automatic logic [7:0] magnitude(input logic [7:0] value);
    magnitude = value[7] ? 8'(-value) : value;
  endfunction

  logic [5:0]  selected_length_m1;
  logic [7:0]  selected_dx;
  logic [5:0]  length_m1;
  logic [7:0]  dx_magnitude;
  logic [7:0]  dy_magnitude;
  logic [3:0]  width_m1;
  logic        shape_legal;
  logic [14:0] span_x;
  logic [14:0] span_y;
  logic        shape_legal_q;
  logic        entry_legal;

  always_comb begin
    selected_length_m1 = 6'd0;
    selected_dx = 8'd0;
    for (int i = 0; i < CALIPERS; i++) begin
      if (tbl_index == 6'(i)) begin
        selected_length_m1 = entries[i][31:26];
        selected_dx = entries[i][25:18];
      end
    end
  end

  logic check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (tbl_setup || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_m1 <= 6'd0;
      dx_magnitude <= 8'd0;
      dy_magnitude <= 8'd0;
      width_m1 <= 4'd0;
      shape_legal <= 1'b0;
    end else begin
      length_m1 <= selected_length_m1;
      dx_magnitude <= magnitude(selected_dx);
      dy_magnitude <= magnitude(tbl_wdata[25:18]);
      width_m1 <= tbl_wdata[29:26];
      shape_legal <= (selected_length_m1 >= 6'd4) && (tbl_wdata[31:30] != 2'd3);
    end
  end

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_x <= 15'd0;
      span_y <= 15'd0;
      shape_legal_q <= 1'b0;
    end else begin
      span_x <= 15'(length_m1) * 15'(dx_magnitude) + 15'(width_m1) * 15'(dy_magnitude);
      span_y <= 15'(length_m1) * 15'(dy_magnitude) + 15'(width_m1) * 15'(dx_magnitude);
      shape_legal_q <= shape_legal;
    end
  end

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_legal <= 1'b0;
    end else begin
      entry_legal <= shape_legal_q && (span_x <= 15'(SPAN_LIMIT)) && (span_y <= 15'(SPAN_LIMIT));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_refused <= 1'b0;
    end else begin
      tbl_refused <= tbl_we && tbl_word && !entry_legal;
    end
  end

  // ENTRIES

  // Each word has its own gate, so a write loads tbl_wdata straight into the word with no hold
  // multiplexer in front of the entry flops. The valid bits share one gate.
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (tbl_we || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  for (genvar i = 0; i < CALIPERS; i++) begin : g_entry
    logic [31:0] word0_q;
    logic [31:0] word1_q;
    logic        valid_q;
    logic        selected;
    logic        word0_enable;
    logic        word1_enable;
    logic        word0_clk;
    logic        word1_clk;

    assign selected = tbl_we && (tbl_index == 6'(i));
    assign word0_enable = selected && !tbl_word;
    assign word1_enable = selected && tbl_word && entry_legal;

    clock_gate u_gate_word0 (
      .clk         (clk),
      .enable      (word0_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word0_clk)
    );

    clock_gate u_gate_word1 (
      .clk         (clk),
      .enable      (word1_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word1_clk)
    );

    always_ff @(posedge word0_clk or negedge rst_n) begin
      if (!rst_n) begin
        word0_q <= 32'd0;
      end else begin
        word0_q <= tbl_wdata;
      end
    end

    always_ff @(posedge word1_clk or negedge rst_n) begin
      if (!rst_n) begin
        word1_q <= 32'd0;
      end else begin
        word1_q <= tbl_wdata;
      end
    end

    // An illegal word 1 stores nothing and leaves the entry invalid.
    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (selected) begin
        valid_q <= tbl_word && entry_legal;
      end
    end

    assign entries[i] = {word1_q, word0_q};
    assign tbl_valid[i] = valid_q;
  end

  // READ PORTS

  logic ring_read_clk;
  logic seq_read_clk;

  clock_gate u_ring_read_gate (
    .clk         (clk),
    .enable      (tbl_re || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_read_clk)
  );

  clock_gate u_seq_read_gate (
    .clk         (clk),
    .enable      (seq_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seq_read_clk)
  );

  always_ff @(posedge ring_read_clk or negedge rst_n) begin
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

  always_ff @(posedge seq_read_clk or negedge rst_n) begin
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
