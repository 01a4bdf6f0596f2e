  // RING MASTER
  localparam int RING_STATUS_OK = 0;
  localparam int RING_STATUS_BUSY = 1;
  localparam int RING_STATUS_REFUSED = 2;
  localparam int RING_STATUS_ABORTED = 3;
  localparam int RING_STATUS_OVERRUN = 4;
  localparam int RING_RESPONSE_LIMIT = 400;  // ring_clk cycles

  typedef logic [6:0][7:0] ring_frame_t;  // byte 0 first

  localparam int RING_RESPONSE_CYCLES = 16;  // request's last byte to the response's first, ring quiet

  ring_frame_t ring_received [$];
  longint      ring_received_start [$];
  longint      ring_partial_start;
  longint      ring_last_byte_cycle = 0;
  longint      ring_frame_start = 0;
  longint      ring_cycle = 0;
  realtime     ring_rise_ns = 0.0;  // last rising edge of ring_clk
  int          ring_byte_count = 0;
  ring_frame_t ring_partial;
  int          ring_response_count = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_rise_ns = $realtime;
  end

  // RING OUTPUT MONITOR
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_byte_count = 0;
    end else if (ring_out_valid) begin
      if (ring_byte_count == 0) begin
        ring_partial_start = ring_cycle;
      end
      ring_partial[ring_byte_count] = ring_out_data;
      ring_byte_count++;
      if (ring_byte_count == 7) begin
        ring_received.push_back(ring_partial);
        ring_received_start.push_back(ring_partial_start);
        if (ring_partial[0][7]) begin
          ring_response_count++;
        end
        ring_byte_count = 0;
      end
    end else if (ring_byte_count != 0) begin
      report_error($sformatf("ring frame cut after %0d bytes at ring cycle %0d", ring_byte_count, ring_cycle));
      ring_byte_count = 0;
    end
  end

  function automatic ring_frame_t make_frame(input logic [7:0] head, input logic write,
                                             input logic [9:0] address, input logic [31:0] data);
    ring_frame_t frame;
    frame[0] = head;
    frame[1] = {write, 5'd0, address[9:8]};
    frame[2] = address[7:0];
    frame[3] = data[7:0];
    frame[4] = data[15:8];
    frame[5] = data[23:16];
    frame[6] = data[31:24];
    return frame;
  endfunction

  function automatic string frame_text(input ring_frame_t frame);
    return $sformatf("%02h %02h %02h %02h %02h %02h %02h", frame[0], frame[1], frame[2], frame[3],
                     frame[4], frame[5], frame[6]);
  endfunction

  // Send a frame on consecutive ring_clk cycles, stopping if the ring is reset.
  task automatic ring_send(input ring_frame_t frame, input int cut_after = 7);
    // A rising edge of ring_clk that comes before byte 0 reaches the pins would release the loop
    // early, so a call in the last quarter of the period waits for the next falling edge first.
    if (!ring_clk && $realtime - ring_rise_ns > 0.75 * RING_PERIOD_NS) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < 7 && ring_rst_n; i++) begin
      if (i == cut_after) begin
        break;
      end
      ring_in_valid <= #(DRIVE_SKEW_NS) 1'b1;
      ring_in_data <= #(DRIVE_SKEW_NS) frame[i];
      @(posedge ring_clk);
      ring_last_byte_cycle = ring_cycle;
    end
    ring_in_valid <= #(DRIVE_SKEW_NS) 1'b0;
    ring_in_data <= #(DRIVE_SKEW_NS) 8'h00;
    @(posedge ring_clk);
  endtask

  function automatic ring_frame_t ring_take();
    ring_frame_t frame;
    frame = ring_received.pop_front();
    ring_frame_start = ring_received_start.pop_front();
    return frame;
  endfunction

  // Wait for the next frame on ring_out, or time out.
  task automatic ring_receive(output ring_frame_t frame, output bit received, input int limit = RING_RESPONSE_LIMIT);
    longint deadline;
    deadline = ring_cycle + limit;
    received = 1'b0;
    while (ring_received.size() == 0 && ring_cycle < deadline) begin
      @(posedge ring_clk);
    end
    if (ring_received.size() > 0) begin
      frame = ring_take();
      received = 1'b1;
    end
  endtask

  // One register access through the ring node; returns the response status and data.
  task automatic ring_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, output bit answered);
    ring_frame_t request;
    ring_frame_t response;
    request = make_frame(8'h00, write, address, data);
    ring_send(request);
    ring_receive(response, answered);
    status = -1;
    read_data = 32'h0;
    if (!answered) begin
      return;
    end
    if (!response[0][7]) begin
      report_error($sformatf("ring: expected a response to %s, got request %s", frame_text(request), frame_text(response)));
      answered = 1'b0;
      return;
    end
    // the monitor sees a byte one edge after the node drives it
    if (ring_frame_start - 1 - ring_last_byte_cycle > RING_RESPONSE_CYCLES) begin
      report_error($sformatf("ring: response to %s left %0d ring_clk cycles after the request",
                             frame_text(request), ring_frame_start - 1 - ring_last_byte_cycle));
    end
    status = int'(response[0][6:0]);
    read_data = {response[6], response[5], response[4], response[3]};
    if (response[1] !== request[1] || response[2] !== request[2]) begin
      report_error($sformatf("ring: response %s does not echo request %s", frame_text(response), frame_text(request)));
    end
    if (write && status == RING_STATUS_OK && read_data !== data) begin
      report_error($sformatf("ring: write response data %08h, written %08h", read_data, data));
    end
  endtask

  // Register write through the ring, checked against the expected status.
  task automatic ring_write(input logic [9:0] address, input logic [31:0] data, input int expected_status);
    int status;
    logic [31:0] read_data;
    bit answered;
    ring_access(1'b1, address, data, status, read_data, answered);
    if (!answered) begin
      report_error($sformatf("ring: no response to write %03h = %08h", address, data));
    end else if (status != expected_status) begin
      report_error($sformatf("ring: write %03h = %08h status %0d, expected %0d", address, data, status, expected_status));
    end
  endtask

  // Register read through the ring, checked against the expected data and status.
  task automatic ring_read(input logic [9:0] address, input logic [31:0] expected_data, input int expected_status);
    int status;
    logic [31:0] read_data;
    bit answered;
    ring_access(1'b0, address, 32'h0, status, read_data, answered);
    if (!answered) begin
      report_error($sformatf("ring: no response to read %03h", address));
    end else if (status != expected_status) begin
      report_error($sformatf("ring: read %03h status %0d, expected %0d", address, status, expected_status));
    end else if (read_data !== expected_data) begin
      report_error($sformatf("ring: read %03h = %08h, expected %08h", address, read_data, expected_data));
    end
  endtask

  // Frames for other nodes pass through with the hop count decremented, responses unchanged.
  task automatic ring_forwarding_check();
    ring_frame_t frame;
    ring_frame_t expected;
    ring_frame_t seen;
    bit received;

    frame = make_frame(8'h03, 1'b1, 10'h008, 32'h0001_2345);
    expected = frame;
    expected[0] = 8'h02;
    ring_send(frame);
    ring_receive(seen, received);
    if (!received || seen != expected) begin
      report_error($sformatf("ring: hop 3 frame forwarded as %s, expected %s", received ? frame_text(seen) : "nothing", frame_text(expected)));
    end

    frame = make_frame(8'h85, 1'b0, 10'h101, 32'hDEAD_BEEF);
    ring_send(frame);
    ring_receive(seen, received);
    if (!received || seen != frame) begin
      report_error($sformatf("ring: response frame forwarded as %s, expected %s", received ? frame_text(seen) : "nothing", frame_text(frame)));
    end
  endtask

  // A second request while the first is pending is dropped and answered with status 4. The two
  // responses may leave in either order, and first_answered tells which left first.
  task automatic ring_overrun_check(input logic [31:0] id, input int gap = 0, output bit first_answered);
    ring_frame_t first;
    ring_frame_t second;
    ring_frame_t seen;
    ring_frame_t expected_first;
    ring_frame_t expected_second;
    bit received;
    bit first_seen;
    bit second_seen;

    first = make_frame(8'h00, 1'b0, 10'h000, 32'h0);
    second = make_frame(8'h00, 1'b0, 10'h001, 32'h0BAD_F00D);
    expected_first = make_frame(8'h80, 1'b0, 10'h000, id);
    expected_second = make_frame(8'h80 | 8'(RING_STATUS_OVERRUN), 1'b0, 10'h001, 32'h0BAD_F00D);
    ring_send(first);
    repeat (gap) @(posedge ring_clk);
    ring_send(second);
    first_seen = 1'b0;
    second_seen = 1'b0;
    first_answered = 1'b0;
    repeat (2) begin
      ring_receive(seen, received);
      if (!received) begin
        report_error($sformatf("ring overrun: a response is missing with %0d idle cycles between the requests", gap + 1));
      end else if (seen == expected_first && !first_seen) begin
        first_seen = 1'b1;
        first_answered = !second_seen;
      end else if (seen == expected_second && !second_seen) begin
        second_seen = 1'b1;
      end else begin
        report_error($sformatf("ring overrun: response %s, expected %s and %s", frame_text(seen),
                               frame_text(expected_first), frame_text(expected_second)));
      end
    end
  endtask

  // Move the second request later, cycle by cycle, until it ends just before the first one's
  // response would leave. Late in the sweep the response is ready before the second request has
  // ended, so the status-4 response must wait behind it.
  task automatic ring_overrun_sweep(input logic [31:0] id);
    int status;
    logic [31:0] data;
    bit answered;
    bit first_answered;
    int latency;
    int held = 0;

    ring_access(1'b0, 10'h000, 32'h0, status, data, answered);
    latency = int'(ring_frame_start - 1 - ring_last_byte_cycle);
    for (int gap = 0; gap + 8 < latency; gap++) begin
      ring_overrun_check(id, gap, first_answered);
      held += first_answered;
    end
    note($sformatf("overrun swept over %0d gaps, response %0d cycles after a request, status-4 response second in %0d",
                   latency - 8, latency, held));
    if (held == 0) begin
      report_error("ring overrun: the status-4 response never had to wait behind the first response");
    end
  endtask
