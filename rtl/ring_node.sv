// Register ring node on ring_clk and its mailbox into the clk domain.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // REGISTER BUS
  output logic        reg_setup,   // a request is on the bus ahead of its reg_valid
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [2:0] RING_ABORTED = 3'd3;
  localparam logic [2:0] RING_OVERRUN = 3'd4;

  // Cycles that each side keeps following the other's toggle after a reset. It covers the
  // three-stage request synchronizer, so a level left over from before the reset is never taken
  // for a new transaction.
  localparam logic [2:0] TRACK_CYCLES = 3'd4;

  // Cycles a transfer is held after its toggle is seen before it is used. A reset of the far side
  // clears the transfer's data at once but reaches this side only through the two-stage flag
  // synchronizer, so a transfer that was corrupted by that reset is dropped here.
  localparam logic [1:0] CONFIRM_CYCLES = 2'd3;

  // ==========================================================================================
  // RING_CLK SIDE
  // ==========================================================================================

  // Every ring_clk gate also opens while ring_rst_n is low, because a reset that is low from
  // power-up gives the flops behind a closed gate no edge in simulation.

  // INPUT REGISTERS

  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       in_data_clk;

  // in_valid_q resets high, so only an idle cycle sampled after the reset opens the frame sync.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b1;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  // The data byte is read only behind in_valid_q.
  clock_gate u_in_data_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data_q <= 8'd0;
    end else begin
      in_data_q <= ring_in_data;
    end
  end

  // FRAME SYNC AFTER RESET

  logic in_sync;
  logic sync_clk;

  clock_gate u_sync_gate (
    .clk         (ring_clk),
    .enable      (!in_sync || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  always_ff @(posedge sync_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_sync <= 1'b0;
    end else begin
      in_sync <= !in_valid_q;
    end
  end

  // RECEIVE

  logic [2:0]  rx_count;
  logic        rx_forward;
  logic        rx_own;
  logic [39:0] rx_body;
  logic [47:0] rx_frame;
  logic        rx_byte;
  logic        rx_first;
  logic        rx_own_frame;
  logic        rx_own_done;
  logic        tx_active;
  logic        tx_guard;

  assign rx_byte = in_valid_q && in_sync;
  assign rx_first = rx_byte && (rx_count == 3'd0);
  assign rx_own_frame = !in_data_q[7] && (in_data_q[6:0] == 7'd0);
  assign rx_own_done = rx_byte && (rx_count == 3'd6) && rx_own;
  assign rx_frame = {in_data_q, rx_body};

  logic rx_state_change;
  logic rx_shift;
  logic rx_state_clk;
  logic rx_body_clk;

  assign rx_state_change = rx_byte || (rx_count != 3'd0) || rx_forward || rx_own;
  assign rx_shift = rx_byte && !rx_first;

  clock_gate u_rx_state_gate (
    .clk         (ring_clk),
    .enable      (rx_state_change || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rx_state_clk)
  );

  clock_gate u_rx_body_gate (
    .clk         (ring_clk),
    .enable      (rx_shift || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rx_body_clk)
  );

  always_ff @(posedge rx_state_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_count <= 3'd0;
      rx_forward <= 1'b0;
      rx_own <= 1'b0;
    end else if (!rx_byte) begin
      rx_count <= 3'd0;
      rx_forward <= 1'b0;
      rx_own <= 1'b0;
    end else begin
      rx_count <= (rx_count == 3'd6) ? 3'd0 : rx_count + 3'd1;
      if (rx_first) begin
        rx_own <= rx_own_frame;
        rx_forward <= !rx_own_frame && !tx_guard;
      end
    end
  end

  always_ff @(posedge rx_body_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_body <= 40'd0;
    end else begin
      rx_body <= {in_data_q, rx_body[39:8]};
    end
  end

  // FORWARDING

  logic       forward_byte;
  logic [7:0] forward_data;

  assign forward_byte = rx_byte && (rx_first ? (!rx_own_frame && !tx_guard) : rx_forward);

  always_comb begin
    forward_data = in_data_q;
    if (rx_first && !in_data_q[7]) begin
      forward_data = {1'b0, in_data_q[6:0] - 7'd1};
    end
  end

  // CLK DOMAIN STATE SEEN FROM THE RING

  logic       ack_toggle;
  logic       ack_sync;
  logic       clk_up_sync;
  logic       clk_down;
  logic [2:0] ring_track_count;
  logic       ring_tracking;

  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_clk_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rst_n),
    .data_out (clk_up_sync)
  );

  assign clk_down = !clk_up_sync;
  assign ring_tracking = clk_down || (ring_track_count != 3'd0);

  logic ring_track_clk;

  clock_gate u_ring_track_gate (
    .clk         (ring_clk),
    .enable      (ring_tracking || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_track_clk)
  );

  always_ff @(posedge ring_track_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_track_count <= TRACK_CYCLES;
    end else if (clk_down) begin
      ring_track_count <= TRACK_CYCLES;
    end else begin
      ring_track_count <= ring_track_count - 3'd1;
    end
  end

  // MAILBOX, RING SIDE

  logic        mb_write;      // held from the request toggle to the acknowledge
  logic [9:0]  mb_addr;
  logic [31:0] mb_wdata;
  logic        req_toggle;
  logic        ack_seen;
  logic        pending;
  logic        confirming;
  logic [1:0]  confirm_count;
  logic        confirm_abort;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;
  logic        resp_valid;    // held until the response has been sent
  logic [2:0]  resp_status;
  logic        resp_read_data;
  logic        mailbox_busy;
  logic        ack_event;
  logic        resp_sent;
  logic        overrun_valid;
  logic        overrun_sent;
  logic [1:0]  resp_status_clk;
  logic [31:0] resp_rdata_clk;

  assign mailbox_busy = pending || confirming || resp_valid;
  assign ack_event = pending && !ring_tracking && (ack_sync != ack_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // Mailbox gates
  logic request_take;
  logic mailbox_change;
  logic ring_mailbox_clk;
  logic request_word_clk;
  logic answer_clk;

  assign request_take = rx_own_done && !mailbox_busy;
  assign mailbox_change = rx_own_done || pending || confirming || resp_sent || overrun_sent;

  clock_gate u_ring_mailbox_gate (
    .clk         (ring_clk),
    .enable      (mailbox_change || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_mailbox_clk)
  );

  clock_gate u_request_word_gate (
    .clk         (ring_clk),
    .enable      (request_take || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_word_clk)
  );

  clock_gate u_answer_gate (
    .clk         (ring_clk),
    .enable      (ack_event || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // request words, held until the acknowledge
  always_ff @(posedge request_word_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mb_write <= 1'b0;
      mb_addr <= 10'd0;
      mb_wdata <= 32'd0;
    end else begin
      mb_write <= rx_frame[7];
      mb_addr <= {rx_frame[1:0], rx_frame[15:8]};
      mb_wdata <= rx_frame[47:16];
    end
  end

  always_ff @(posedge answer_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      answer_status <= 2'd0;
      answer_rdata <= 32'd0;
    end else begin
      answer_status <= resp_status_clk;
      answer_rdata <= resp_rdata_clk;
    end
  end

  always_ff @(posedge ring_mailbox_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
      pending <= 1'b0;
      confirming <= 1'b0;
      confirm_count <= 2'd0;
      confirm_abort <= 1'b0;
      resp_valid <= 1'b0;
      resp_status <= 3'd0;
      resp_read_data <= 1'b0;
    end else begin
      if (resp_sent) begin
        resp_valid <= 1'b0;
      end

      // new request for this node
      if (request_take) begin
        if (ring_tracking) begin
          resp_valid <= 1'b1;
          resp_status <= RING_ABORTED;
          resp_read_data <= 1'b0;
        end else begin
          req_toggle <= !req_toggle;
          pending <= 1'b1;
        end
      end

      // clk domain went into reset or answered
      if (pending && ring_tracking) begin
        pending <= 1'b0;
        resp_valid <= 1'b1;
        resp_status <= RING_ABORTED;
        resp_read_data <= 1'b0;
      end else if (ack_event) begin
        pending <= 1'b0;
        confirming <= 1'b1;
        confirm_count <= CONFIRM_CYCLES;
        confirm_abort <= 1'b0;
      end

      // hold the answer until a late reset flag would have arrived
      if (confirming) begin
        if (clk_down) begin
          confirm_abort <= 1'b1;
        end
        if (confirm_count != 2'd0) begin
          confirm_count <= confirm_count - 2'd1;
        end else begin
          confirming <= 1'b0;
          resp_valid <= 1'b1;
          if (confirm_abort || clk_down) begin
            resp_status <= RING_ABORTED;
            resp_read_data <= 1'b0;
          end else begin
            resp_status <= {1'b0, answer_status};
            resp_read_data <= !mb_write;
          end
        end
      end
    end
  end

  // OVERRUN

  logic [47:0] overrun_body;
  logic        overrun_take;
  logic        overrun_clk;

  assign overrun_take = rx_own_done && mailbox_busy && !overrun_valid;

  clock_gate u_overrun_gate (
    .clk         (ring_clk),
    .enable      (overrun_take || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge ring_mailbox_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun_valid <= 1'b0;
    end else if (overrun_take) begin
      overrun_valid <= 1'b1;
    end else if (overrun_sent) begin
      overrun_valid <= 1'b0;
    end
  end

  always_ff @(posedge overrun_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun_body <= 48'd0;
    end else begin
      overrun_body <= rx_frame;
    end
  end

  // TRANSMIT

  // The response is read byte by byte from the mailbox or overrun registers, which hold it until
  // its last byte has left.
  logic [2:0]  tx_count;
  logic        tx_tail;
  logic        tx_start;
  logic        tx_overrun;
  logic [31:0] resp_data;
  logic [55:0] tx_frame;
  logic [63:0] tx_padded;  // count 7 selects zeros, never past the frame
  logic [7:0]  tx_byte;

  // A response starts only when the input and output are both idle and no frame is being
  // forwarded, so it never joins another frame without the idle cycle between them.
  assign tx_start = (resp_valid || overrun_valid) && !tx_active && !tx_tail
                  && !in_valid_q && !rx_forward && !ring_out_valid;
  assign resp_sent = tx_active && !tx_overrun && (tx_count == 3'd6);
  assign overrun_sent = tx_active && tx_overrun && (tx_count == 3'd6);
  assign tx_guard = tx_active || tx_tail;

  assign resp_data = resp_read_data ? answer_rdata : mb_wdata;

  always_comb begin
    if (tx_overrun) begin
      tx_frame = {overrun_body, 5'b10000, RING_OVERRUN};
    end else begin
      tx_frame = {resp_data, mb_addr[7:0], mb_write, 5'd0, mb_addr[9:8], 5'b10000, resp_status};
    end
    tx_padded = {8'd0, tx_frame};
    tx_byte = tx_padded[8 * tx_count +: 8];
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_tail <= 1'b0;
    end else begin
      tx_tail <= tx_active && (tx_count == 3'd6);
    end
  end

  logic tx_clk;

  clock_gate u_tx_gate (
    .clk         (ring_clk),
    .enable      (tx_start || tx_active || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_active <= 1'b0;
      tx_count <= 3'd0;
      tx_overrun <= 1'b0;
    end else if (tx_start) begin
      tx_active <= 1'b1;
      tx_count <= 3'd0;
      tx_overrun <= !resp_valid;
    end else begin
      tx_count <= tx_count + 3'd1;
      if (tx_count == 3'd6) begin
        tx_active <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS

  // An idle cycle outputs zero data, so the data flops need a clock only for a byte and for the
  // cycle after one.
  logic out_data_clk;

  clock_gate u_out_data_gate (
    .clk         (ring_clk),
    .enable      (tx_active || forward_byte || ring_out_valid || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= tx_active || forward_byte;
    end
  end

  always_ff @(posedge out_data_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
    end else if (tx_active) begin
      ring_out_data <= tx_byte;
    end else begin
      ring_out_data <= forward_byte ? forward_data : 8'd0;
    end
  end

  // ==========================================================================================
  // CLK SIDE
  // ==========================================================================================

  // RING DOMAIN STATE SEEN FROM CLK

  logic       req_sync;
  logic       ring_up_sync;
  logic       ring_down;
  logic [2:0] clk_track_count;
  logic       clk_tracking;

  // The request takes one stage more than the reset flag, so a toggle cleared by a ring reset
  // always arrives after the flag that blocks it.
  synchronizer #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_toggle),
    .data_out (req_sync)
  );

  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_rst_n),
    .data_out (ring_up_sync)
  );

  assign ring_down = !ring_up_sync;
  assign clk_tracking = ring_down || (clk_track_count != 3'd0);

  // Like the ring_clk gates, the clk gates added here also open while rst_n is low.
  logic clk_track_clk;

  clock_gate u_clk_track_gate (
    .clk         (clk),
    .enable      (clk_tracking || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_track_clk)
  );

  always_ff @(posedge clk_track_clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_track_count <= TRACK_CYCLES;
    end else if (ring_down) begin
      clk_track_count <= TRACK_CYCLES;
    end else begin
      clk_track_count <= clk_track_count - 3'd1;
    end
  end

  // MAILBOX, CLK SIDE

  typedef enum logic [1:0] {
    MAILBOX_IDLE,
    MAILBOX_CONFIRM,
    MAILBOX_ACCESS
  } mailbox_state_t;

  mailbox_state_t mailbox_state;
  logic           req_seen;
  logic           req_event;
  logic [1:0]     hold_count;
  logic           access_abort;

  assign req_event = !clk_tracking && (req_sync != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  // The request gate opens only behind the synchronized toggle, which keeps the mailbox words a
  // qualified crossing.
  logic request_load;
  logic response_load;
  logic request_clk;
  logic response_clk;

  assign request_load = (mailbox_state == MAILBOX_IDLE) && req_event;
  assign response_load = (mailbox_state == MAILBOX_ACCESS) && reg_done;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= 10'd0;
      reg_wdata <= 32'd0;
    end else begin
      reg_write <= mb_write;
      reg_addr <= mb_addr;
      reg_wdata <= mb_wdata;
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_status_clk <= 2'd0;
      resp_rdata_clk <= 32'd0;
    end else begin
      resp_status_clk <= reg_status;
      resp_rdata_clk <= reg_rdata;
    end
  end

  logic access_start;
  logic mailbox_clk;

  assign access_start = (mailbox_state == MAILBOX_CONFIRM) && !ring_down && (hold_count == 2'd0);
  assign reg_setup = (mailbox_state == MAILBOX_CONFIRM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= access_start;
    end
  end

  // ack_toggle still feeds the ring side's synchronizer straight from its flop. The gate only
  // stops its clock while it holds.
  clock_gate u_mailbox_gate (
    .clk         (clk),
    .enable      (req_event || (mailbox_state != MAILBOX_IDLE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mailbox_clk)
  );

  always_ff @(posedge mailbox_clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_state <= MAILBOX_IDLE;
      hold_count <= 2'd0;
      access_abort <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      case (mailbox_state)
        // the gate opens in idle only for req_event
        MAILBOX_IDLE: begin
          hold_count <= CONFIRM_CYCLES;
          mailbox_state <= MAILBOX_CONFIRM;
        end
        MAILBOX_CONFIRM: begin
          if (ring_down) begin
            mailbox_state <= MAILBOX_IDLE;
          end else if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
          end else begin
            access_abort <= 1'b0;
            mailbox_state <= MAILBOX_ACCESS;
          end
        end
        MAILBOX_ACCESS: begin
          if (ring_down) begin
            access_abort <= 1'b1;
          end
          if (reg_done) begin
            if (!access_abort && !ring_down) begin
              ack_toggle <= !ack_toggle;
            end
            mailbox_state <= MAILBOX_IDLE;
          end
        end
        default: mailbox_state <= MAILBOX_IDLE;
      endcase
    end
  end

endmodule
