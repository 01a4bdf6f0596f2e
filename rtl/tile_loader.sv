// Tile loader: takes tagged tiles from the DMA stream and writes them into the tile buffer.
module tile_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tile stream
  input  logic [127:0] tile_tdata,
  input  logic [1:0]   tile_tuser,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  output logic         tile_tready,

  // tile request
  output logic         tile_req_valid,
  output logic [1:0]   tile_req_tag,
  output logic [11:0]  tile_req_x,
  output logic [11:0]  tile_req_y,
  input  logic         tile_req_ready,

  // slots, from and to the sequencer
  input  logic         load_req,
  input  logic         load_slot,
  input  logic [11:0]  load_x,
  input  logic [11:0]  load_y,
  output logic         load_busy,
  output logic [1:0]   slot_full,
  input  logic         slot_release,
  input  logic         release_slot,

  // run status
  input  logic         run_start,
  output logic         stale_beats,
  output logic         tlast_error,

  // tile buffer write port, bank b in bit b or field b
  output logic [3:0]   wr_slot,
  output logic [3:0]   wr_en,
  output logic [35:0]  wr_addr,
  output logic [127:0] wr_data
);

  // STREAM PORT REGISTERS

  logic [127:0] beat_data;
  logic [1:0]   beat_tag;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_ready;  // tile_tready during the transfer cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_tag <= '0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      beat_data <= tile_tdata;
      beat_tag <= tile_tuser;
      beat_valid <= tile_tvalid;
      beat_last <= tile_tlast;
      beat_ready <= tile_tready;
    end
  end

  // Every beat is taken once out of reset. A beat of the current tile always has a free bank pair,
  // and any other beat is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_tready <= 1'b0;
    end else begin
      tile_tready <= 1'b1;
    end
  end

  // COARSE GATE

  // The rest of the unit runs on unit_clk, which stops while no tile is requested, queued,
  // streamed, drained or finishing and no beat, run start or slot release arrives. The port
  // registers, beat_ready and the write enables stay on clk: the first beat arrives before the
  // gate can open, the enables fall in the cycle after the last drain, and a request output
  // behind a second gate would leave its flop too late for the port budget.
  logic [1:0] queue_count;
  logic [7:0] stash_valid;
  logic [3:0] finish_count;
  logic       coarse_enable;
  logic       unit_clk;

  assign coarse_enable = load_req
                      || tile_req_valid
                      || (queue_count != 2'd0)
                      || (stash_valid != 8'd0)
                      || (finish_count != 4'd0)
                      || beat_valid
                      || run_start
                      || slot_release
                      || !rst_n;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // REQUEST QUEUE

  logic       launch;
  logic       tile_done;
  logic [1:0] queue_slot;   // slot of the head tile in bit 0, of the next one in bit 1
  logic [1:0] queue_next;
  logic [1:0] queue_kept;     // tiles that stay in the queue this cycle
  logic [1:0] next_tag;
  logic [1:0] head_tag;
  logic       head_issued;

  assign launch = load_req & ~load_busy;
  assign queue_kept = queue_count - {1'b0, tile_done};
  assign queue_next = queue_kept + {1'b0, launch};
  assign head_tag = next_tag - queue_count;
  assign head_issued = (queue_count == 2'd2) | ~tile_req_valid;

  // The fine gates added below the coarse gate also open in reset, like the count gates below.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (unit_clk),
    .enable      (launch || tile_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_slot <= '0;
      next_tag <= '0;
    end else begin
      queue_count <= queue_next;
      if (tile_done) begin
        queue_slot[0] <= queue_slot[1];
      end
      if (launch) begin
        queue_slot[queue_kept[0]] <= load_slot;
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
    end else begin
      load_busy <= launch | tile_req_valid | (queue_next == 2'd2);
    end
  end

  // REQUEST PORT

  // The valid flop takes tile_req_ready through one gate, because it must fall in the cycle after
  // the handshake. This is the only pin of the stream interfaces that does not feed a flop directly.
  // It keeps its hold on clk, since a clock gate's insertion delay would come out of the output
  // budget.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (launch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_req_valid <= 1'b0;
    end else begin
      tile_req_valid <= launch | (tile_req_valid & ~tile_req_ready);
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_req_tag <= '0;
      tile_req_x <= '0;
      tile_req_y <= '0;
    end else begin
      tile_req_tag <= next_tag;
      tile_req_x <= load_x;
      tile_req_y <= load_y;
    end
  end

  // BEAT CHECK

  logic       beat_taken;
  logic       beat_match;
  logic [8:0] beat_count;  // position of the next beat in the head tile

  assign beat_taken = beat_valid & beat_ready;
  assign beat_match = beat_taken & (queue_count != 2'd0) & head_issued & (beat_tag == head_tag);
  assign tile_done = beat_match & (beat_count == 9'd511);

  // The count gates also open in reset. A reset that is already low at power-up gives the flops
  // no edge to act on, so without a clock they would keep a random start count in simulation.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (unit_clk),
    .enable      (beat_match || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 9'd1;
    end
  end

  logic flag_clk;

  clock_gate u_flag_gate (
    .clk         (unit_clk),
    .enable      (beat_taken || run_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_beats <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      stale_beats <= (stale_beats & ~run_start) | (beat_taken & ~beat_match);
      tlast_error <= (tlast_error & ~run_start) | (beat_match & (beat_last != tile_done));
    end
  end

  // STASH

  // Pairs 4m+2 and 4m+3 of each beat wait in entry m until their banks are free. Entries leave in
  // the order they came, so the drain count also gives each entry's row and column.
  logic [8:0]  drain_count;
  logic [2:0]  drain_entry;
  logic        drain;
  logic [7:0]  push_mask;
  logic [7:0]  drain_mask;
  logic [63:0] stash_data [8];
  logic [7:0]  stash_slot;

  assign drain_entry = drain_count[2:0];
  assign drain = stash_valid[drain_entry] & ~(beat_match & (beat_count[3] == drain_count[3]));
  assign push_mask = {7'd0, beat_match} << beat_count[2:0];
  assign drain_mask = {7'd0, drain} << drain_entry;

  logic drain_clk;
  logic stash_clk;

  clock_gate u_drain_gate (
    .clk         (unit_clk),
    .enable      (drain || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  clock_gate u_stash_gate (
    .clk         (unit_clk),
    .enable      (beat_match || drain || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stash_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 9'd1;
    end
  end

  always_ff @(posedge stash_clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_valid <= '0;
    end else begin
      stash_valid <= (stash_valid & ~drain_mask) | push_mask;
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_stash
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_slot;

    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (push_mask[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
        entry_slot <= 1'b0;
      end else begin
        entry_data <= beat_data[127:64];
        entry_slot <= queue_slot[0];
      end
    end

    assign stash_data[entry] = entry_data;
    assign stash_slot[entry] = entry_slot;
  end

  // WRITE PORT

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    localparam bit ROW_PARITY = bank >= 2;
    localparam int LANE = bank % 2;

    logic        direct_hit;
    logic        drain_hit;
    logic        port_clk;
    logic        port_enable;
    logic        port_slot;
    logic [8:0]  port_address;
    logic [31:0] port_data;

    assign direct_hit = beat_match & (beat_count[3] == ROW_PARITY);
    assign drain_hit = drain & (drain_count[3] == ROW_PARITY);

    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      ((direct_hit | drain_hit) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable <= 1'b0;
      end else begin
        port_enable <= direct_hit | drain_hit;
      end
    end

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_slot <= 1'b0;
        port_address <= '0;
        port_data <= '0;
      end else if (direct_hit) begin
        port_slot <= queue_slot[0];
        port_address <= {beat_count[8:4], beat_count[2:0], 1'b0};
        port_data <= beat_data[32*LANE +: 32];
      end else begin
        port_slot <= stash_slot[drain_entry];
        port_address <= {drain_count[8:4], drain_count[2:0], 1'b1};
        port_data <= stash_data[drain_entry][32*LANE +: 32];
      end
    end

    assign wr_en[bank] = port_enable;
    assign wr_slot[bank] = port_slot;
    assign wr_addr[9*bank +: 9] = port_address;
    assign wr_data[32*bank +: 32] = port_data;
  end

  // SLOT STATE

  // A slot is full 9 edges after the transfer of its last beat, which is the latest that the stash
  // can finish draining it. The fixed count keeps the fill latency independent of stream gaps.
  logic finish_slot;
  logic finish_clk;

  clock_gate u_finish_gate (
    .clk         (unit_clk),
    .enable      (tile_done || (finish_count != 4'd0) || slot_release || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_count <= '0;
      finish_slot <= 1'b0;
      slot_full <= '0;
    end else begin
      if (tile_done) begin
        finish_count <= 4'd8;
        finish_slot <= queue_slot[0];
      end else if (finish_count != 4'd0) begin
        finish_count <= finish_count - 4'd1;
      end
      if (finish_count == 4'd1) begin
        slot_full[finish_slot] <= 1'b1;
      end
      if (slot_release) begin
        slot_full[release_slot] <= 1'b0;
      end
    end
  end

endmodule
