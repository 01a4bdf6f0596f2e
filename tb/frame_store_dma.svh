  // FRAME STORE DMA
  typedef struct {
    int          number;
    logic [1:0]  tag;
    logic [11:0] x;
    logic [11:0] y;
    longint      accept_cycle;
  } tile_request_t;

  tile_request_t dma_queue [$];      // accepted, not yet streamed
  tile_request_t request_log [$];    // every accepted request, in order
  longint        tile_end_cycle [int];
  int            request_count = 0;
  int            tags_issued = 0;         // requests since rst_n, for the expected tag

  int dma_latency = 8;               // request handshake to first beat, 1 to 8 cycles
  int dma_gap_percent = 0;
  int request_stall_percent = 0;
  bit dma_reset_with_engine = 1'b1;  // drop owed beats when rst_n is asserted
  bit dma_flush = 1'b0;

  // one-shot faults for the next tile to start
  int stale_beats_next = 0;
  int early_tlast_next = 0;          // beat number (1 to 511) that carries tlast instead of 512
  bit late_tlast_next = 1'b0;        // tlast one beat after beat 512

  // streaming state, for reset tests and figures
  int  streaming_number = -1;
  int  streaming_beat = 0;
  bit  dma_busy = 1'b0;

  // REQUEST CHANNEL
  logic        request_held = 1'b0;
  logic [25:0] request_held_payload;

  always @(posedge clk) begin
    if (tile_req_valid && tile_req_ready) begin
      tile_request_t request;
      request.number = request_count;
      request.tag = tile_req_tag;
      request.x = tile_req_x;
      request.y = tile_req_y;
      request.accept_cycle = cycle;
      request_count++;
      request_log.push_back(request);
      dma_queue.push_back(request);
      check_tile_origin(request);
    end

    // a request must stay valid and stable until it is taken
    if (request_held && rst_n) begin
      if (!tile_req_valid) begin
        report_error($sformatf("tile_req_valid dropped before tile_req_ready at cycle %0d", cycle));
      end else if ({tile_req_tag, tile_req_x, tile_req_y} != request_held_payload) begin
        report_error($sformatf("tile request changed while waiting at cycle %0d", cycle));
      end
    end
    request_held <= tile_req_valid && !tile_req_ready && rst_n;
    request_held_payload <= {tile_req_tag, tile_req_x, tile_req_y};

    tile_req_ready <= #(DRIVE_SKEW_NS) (random_percent() >= request_stall_percent);
  end

  function automatic void check_tile_origin(input tile_request_t request);
    if (longint'(request.x) + 64 > frame_width || longint'(request.y) + 64 > frame_height) begin
      report_error($sformatf("tile request %0d at (%0d, %0d) leaves the %0dx%0d frame",
                             request.number, request.x, request.y, frame_width, frame_height));
    end
  endfunction

  // BEAT CONTENT
  function automatic logic [127:0] beat_data(input tile_request_t request, input int beat);
    logic [127:0] data;
    longint row;
    longint column;
    row = longint'(request.y) + beat / 8;
    column = longint'(request.x) + 8 * (beat % 8);
    for (int lane = 0; lane < 8; lane++) begin
      data[16*lane +: 16] = frame_lane(column + lane, row);
    end
    return data;
  endfunction

  // Drive one beat and wait for its handshake or a flush.
  task automatic drive_beat(input logic [127:0] data, input logic [1:0] tag, input logic last);
    while (dma_gap_percent > 0 && random_percent() < dma_gap_percent && !dma_flush) begin
      tile_tvalid <= #(DRIVE_SKEW_NS) 1'b0;
      @(posedge clk);
    end
    tile_tvalid <= #(DRIVE_SKEW_NS) 1'b1;
    tile_tdata <= #(DRIVE_SKEW_NS) data;
    tile_tuser <= #(DRIVE_SKEW_NS) tag;
    tile_tlast <= #(DRIVE_SKEW_NS) last;
    do begin
      @(posedge clk);
    end while (!(tile_tready && tile_tvalid) && !dma_flush);
    tile_tvalid <= #(DRIVE_SKEW_NS) 1'b0;
    tile_tlast <= #(DRIVE_SKEW_NS) 1'b0;
  endtask

  // STREAM PROCESS
  task automatic dma_process();
    forever begin
      tile_request_t request;
      int stale_beats;
      int tlast_beat;
      bit late_tlast;
      logic [1:0] stale_tag;

      while (dma_queue.size() == 0 || dma_flush) begin
        dma_busy = 1'b0;
        @(posedge clk);
      end
      dma_busy = 1'b1;
      request = dma_queue[0];
      while (cycle < request.accept_cycle + dma_latency - 1 && !dma_flush) begin
        @(posedge clk);
      end
      if (dma_flush) begin
        continue;
      end

      stale_beats = stale_beats_next;
      tlast_beat = (early_tlast_next > 0) ? early_tlast_next : 512;
      late_tlast = late_tlast_next;
      stale_beats_next = 0;
      early_tlast_next = 0;
      late_tlast_next = 1'b0;

      // stale-tag beats ahead of the tile
      stale_tag = request.tag + 2'd2;
      foreach (dma_queue[i]) begin
        if (dma_queue[i].tag == stale_tag) begin
          stale_tag = request.tag + 2'd3;
        end
      end
      for (int beat = 0; beat < stale_beats && !dma_flush; beat++) begin
        drive_beat(~beat_data(request, beat), stale_tag, beat == stale_beats - 1);
      end

      streaming_number = request.number;
      for (int beat = 0; beat < 512 && !dma_flush; beat++) begin
        streaming_beat = beat;
        drive_beat(beat_data(request, beat), request.tag, !late_tlast && beat + 1 == tlast_beat);
      end
      if (late_tlast && !dma_flush) begin
        drive_beat(beat_data(request, 511), request.tag, 1'b1);
      end

      if (!dma_flush) begin
        tile_end_cycle[request.number] = cycle;
        void'(dma_queue.pop_front());
      end
      streaming_number = -1;
    end
  endtask

  // Drop every owed tile, as the DMA channel does under rst_n.
  task automatic dma_drop_all();
    dma_flush = 1'b1;
    @(posedge clk);
    @(posedge clk);
    dma_queue.delete();
    tile_tvalid <= #(DRIVE_SKEW_NS) 1'b0;
    tile_tlast <= #(DRIVE_SKEW_NS) 1'b0;
    dma_flush = 1'b0;
  endtask

  task automatic wait_dma_idle();
    longint deadline;
    deadline = cycle + 20000;
    while (dma_busy || dma_queue.size() > 0) begin
      if (cycle > deadline) begin
        report_error($sformatf("DMA still owes tile %0d at beat %0d after 20000 cycles", streaming_number, streaming_beat));
        return;
      end
      @(posedge clk);
    end
  endtask
