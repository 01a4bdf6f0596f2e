// Coarse gate checks of the fit engine and the tile loader.

// FIT ENGINE
module fit_engine_coarse_check (
  input logic clk,
  input logic rst_n,
  input logic coarse_enable,
  input logic run_start,
  input logic iter_start,
  input logic geo_req,
  input logic edge_valid,
  input logic res_valid,
  input logic res_ready
);

  localparam int EVENTS = 7;
  localparam string NAMES [EVENTS] = '{"reset", "run_start", "iter_start", "geo_req", "geo_entry taken",
                                       "edge_valid", "result word taken"};

  // model entry taken two cycles after geo_req
  logic [1:0] entry_due;
  logic       started = 1'b0;
  longint     seen [EVENTS];
  longint     missed [EVENTS];
  bit         show_counts = 1'b0;

  initial begin
    show_counts = $test$plusargs("check_counts");
    foreach (seen[event_index]) begin
      seen[event_index] = 0;
      missed[event_index] = 0;
    end
  end

  // Judged from the first edge in reset, as the random start state may hold any event.
  always @(posedge clk) begin
    logic [EVENTS-1:0] events;
    started <= started | !rst_n;
    entry_due <= rst_n ? {entry_due[0], geo_req} : 2'b00;

    events = {res_valid && res_ready, edge_valid, entry_due[1], geo_req, iter_start, run_start, !rst_n};
    if (!rst_n) begin
      events[EVENTS-1:1] = '0;
    end
    if (started || !rst_n) begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        if (events[event_index]) begin
          seen[event_index]++;
          if (coarse_enable !== 1'b1) begin
            missed[event_index]++;
            $error("fit engine coarse gate: %s while coarse_enable is %b", NAMES[event_index], coarse_enable);
          end
        end
      end
    end
  end

  // COUNTS WITH +check_counts
  final begin
    if (show_counts) begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        $display("fit engine coarse gate check: %s in %0d cycles, %0d with the gate closed",
                 NAMES[event_index], seen[event_index], missed[event_index]);
      end
    end
  end

endmodule

// TILE LOADER
module tile_loader_coarse_check (
  input logic clk,
  input logic rst_n,
  input logic coarse_enable,
  input logic tile_tvalid,
  input logic tile_tready,
  input logic tile_req_valid,
  input logic tile_req_ready,
  input logic load_req,
  input logic slot_release,
  input logic run_start
);

  localparam int EVENTS = 6;
  localparam string NAMES [EVENTS] = '{"reset", "tile beat taken", "tile request handshake", "load_req",
                                       "slot_release", "run_start"};

  // A beat reaches the loader in the cycle after its transfer, from the ungated port registers.
  logic   beat_due;
  logic   started = 1'b0;
  longint seen [EVENTS];
  longint missed [EVENTS];
  bit     show_counts = 1'b0;

  initial begin
    show_counts = $test$plusargs("check_counts");
    foreach (seen[event_index]) begin
      seen[event_index] = 0;
      missed[event_index] = 0;
    end
  end

  always @(posedge clk) begin
    logic [EVENTS-1:0] events;
    started <= started | !rst_n;
    beat_due <= rst_n && tile_tvalid && tile_tready;

    events = {run_start, slot_release, load_req, tile_req_valid && tile_req_ready, beat_due, !rst_n};
    if (!rst_n) begin
      events[EVENTS-1:1] = '0;
    end
    if (started || !rst_n) begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        if (events[event_index]) begin
          seen[event_index]++;
          if (coarse_enable !== 1'b1) begin
            missed[event_index]++;
            $error("tile loader coarse gate: %s while coarse_enable is %b", NAMES[event_index], coarse_enable);
          end
        end
      end
    end
  end

  // COUNTS WITH +check_counts
  final begin
    if (show_counts) begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        $display("tile loader coarse gate check: %s in %0d cycles, %0d with the gate closed",
                 NAMES[event_index], seen[event_index], missed[event_index]);
      end
    end
  end

endmodule

// BINDS
bind fit_engine fit_engine_coarse_check u_coarse_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .coarse_enable (coarse_enable),
  .run_start     (run_start),
  .iter_start    (iter_start),
  .geo_req       (geo_req),
  .edge_valid    (edge_valid),
  .res_valid     (res_valid),
  .res_ready     (res_ready)
);

bind tile_loader tile_loader_coarse_check u_coarse_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .coarse_enable  (coarse_enable),
  .tile_tvalid    (tile_tvalid),
  .tile_tready    (tile_tready),
  .tile_req_valid (tile_req_valid),
  .tile_req_ready (tile_req_ready),
  .load_req       (load_req),
  .slot_release   (slot_release),
  .run_start      (run_start)
);
