// Tusker-CGE caliper edge-gauging engine, top level.
module tusker_cge #(
  parameter int CALIPERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TILE STREAM (NORTH)
  input  logic [127:0] tile_tdata,
  input  logic [1:0]   tile_tuser,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  output logic         tile_tready,

  // TILE REQUEST (NORTH)
  output logic         tile_req_valid,
  output logic [1:0]   tile_req_tag,
  output logic [11:0]  tile_req_x,
  output logic [11:0]  tile_req_y,
  input  logic         tile_req_ready,

  // COMMAND (EAST)
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,

  // RESULT (EAST)
  output logic         result_valid,
  output logic [31:0]  result_data,
  output logic         result_last,
  input  logic         result_ready,

  // RING (WEST, RING_CLK)
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // TEST (WEST)
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS

  logic rst_n_sync;
  logic ring_rst_n_sync;

  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n_sync)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n_sync)
  );

  // Chains are stitched after placement, so the scan pins are placeholders here.
  assign scan_out = 9'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // REGISTER BUS

  logic        reg_setup;
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  // MEMORY TEST

  logic        mbist_hit;
  logic [1:0]  mbist_status;
  logic [31:0] mbist_rdata;
  logic        mbist_block;
  logic        engine_busy;
  logic        command_taken;
  logic        command_valid;

  // RUN CONFIGURATION

  logic        cfg_kind;
  logic [1:0]  cfg_iterations;
  logic [5:0]  cfg_count;
  logic [11:0] cfg_frame_w;
  logic [11:0] cfg_frame_h;
  logic [17:0] cfg_ref_x;
  logic [17:0] cfg_ref_y;
  logic [15:0] cfg_tukey_c;
  logic [15:0] cfg_tukey_recip;
  logic [19:0] cfg_threshold;
  logic [23:0] cfg_fit_floor;
  logic        run_start;

  // EDGE STORE READOUT

  logic        point_load;
  logic [5:0]  point_index;
  logic [17:0] point_x;
  logic [17:0] point_y;
  logic        point_found;
  logic        point_weighted;

  // CALIPER TABLE ACCESS

  logic                tbl_we;
  logic [5:0]          tbl_index;
  logic                tbl_word;
  logic [31:0]         tbl_wdata;
  logic                tbl_refused;
  logic                tbl_re;
  logic [5:0]          tbl_rindex;
  logic                tbl_rword;
  logic [31:0]         tbl_rdata;
  logic [CALIPERS-1:0] tbl_valid;
  logic                seq_read;
  logic [5:0]          seq_index;
  logic [63:0]         seq_entry;

  // TILE SLOTS AND WRITES

  logic        load_req;
  logic        load_slot;
  logic [11:0] load_x;
  logic [11:0] load_y;
  logic        load_busy;
  logic [1:0]  slot_full;
  logic        slot_release;
  logic        release_slot;
  logic        stale_beats;
  logic        tlast_error;
  logic [3:0]  wr_slot;
  logic [3:0]  wr_en;
  logic [35:0] wr_addr;
  logic [127:0] wr_data;

  // SAMPLE PIPELINE

  logic        rd_valid;
  logic        rd_slot;
  logic [5:0]  rd_xi;
  logic [5:0]  rd_yi;
  logic [5:0]  rd_fx;
  logic [5:0]  rd_fy;
  logic [5:0]  rd_bin;
  logic        rd_first_line;
  logic        rd_last_line;
  logic        rd_last;
  logic        rd_taint;

  logic [255:0] cap_data;
  logic        cap_valid;
  logic [63:0] cap_select;
  logic [5:0]  cap_fx;
  logic [5:0]  cap_fy;
  logic [5:0]  cap_bin;
  logic        cap_first_line;
  logic        cap_last_line;
  logic        cap_last;
  logic        cap_taint;

  logic        smp_valid;
  logic [15:0] smp_value;
  logic [5:0]  smp_bin;
  logic [63:0] smp_bin_onehot;
  logic        smp_first_line;
  logic        smp_last_line;
  logic        smp_last;
  logic        smp_taint;

  logic [15:0] sat_count;

  // CALIPER DESCRIPTOR

  logic [6:0]  desc_len;
  logic [1:0]  desc_polarity;
  logic [5:0]  desc_index;
  logic [17:0] desc_cx;
  logic [17:0] desc_cy;
  logic [7:0]  desc_dx;
  logic [7:0]  desc_dy;
  logic        desc_saturated;

  // PEAK AND EDGE

  logic        peak_valid;
  logic        peak_ready;
  logic        peak_found;
  logic [5:0]  peak_k;
  logic [20:0] peak_a;
  logic [20:0] peak_b;
  logic [20:0] peak_c;
  logic [6:0]  peak_len;
  logic [5:0]  peak_index;
  logic [17:0] peak_cx;
  logic [17:0] peak_cy;
  logic [7:0]  peak_dx;
  logic [7:0]  peak_dy;
  logic        peak_saturated;
  logic        peak_slot_free;

  logic        edge_valid;
  logic        edge_ready;
  logic [5:0]  edge_index;
  logic        edge_found;
  logic [17:0] edge_x;
  logic [17:0] edge_y;
  logic        edge_saturated;

  // FIT AND RE-PLACEMENT

  logic        fit_ready;
  logic        fit_stop;
  logic        geo_req;
  logic [5:0]  geo_index;
  logic        geo_valid;
  logic [17:0] geo_cx;
  logic [17:0] geo_cy;
  logic [7:0]  geo_dx;
  logic [7:0]  geo_dy;
  logic        iter_start;
  logic [1:0]  iter_number;

  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_ready;
  logic        fit_failed;
  logic        fit_saturated;
  logic [7:0]  fit_found;
  logic [1:0]  fit_iterations;

  // UNITS

  ring_node u_ring (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_setup      (reg_setup),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  control #(
    .CALIPERS (CALIPERS)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_status        (reg_status),
    .mbist_hit         (mbist_hit),
    .mbist_status      (mbist_status),
    .mbist_rdata       (mbist_rdata),
    .mbist_block       (mbist_block),
    .engine_busy       (engine_busy),
    .command_taken     (command_taken),
    .command_valid     (command_valid),
    .tbl_we            (tbl_we),
    .tbl_index         (tbl_index),
    .tbl_word          (tbl_word),
    .tbl_wdata         (tbl_wdata),
    .tbl_refused       (tbl_refused),
    .tbl_re            (tbl_re),
    .tbl_rindex        (tbl_rindex),
    .tbl_rword         (tbl_rword),
    .tbl_rdata         (tbl_rdata),
    .tbl_valid         (tbl_valid),
    .point_load        (point_load),
    .point_index       (point_index),
    .point_x           (point_x),
    .point_y           (point_y),
    .point_found       (point_found),
    .point_weighted    (point_weighted),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_last       (result_last),
    .result_ready      (result_ready),
    .run_start         (run_start),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_ready         (res_ready),
    .fit_failed        (fit_failed),
    .fit_saturated     (fit_saturated),
    .fit_found         (fit_found),
    .fit_iterations    (fit_iterations),
    .stale_beats       (stale_beats),
    .tlast_error       (tlast_error),
    .sat_count         (sat_count),
    .cfg_kind          (cfg_kind),
    .cfg_iterations    (cfg_iterations),
    .cfg_count         (cfg_count),
    .cfg_frame_w       (cfg_frame_w),
    .cfg_frame_h       (cfg_frame_h),
    .cfg_ref_x         (cfg_ref_x),
    .cfg_ref_y         (cfg_ref_y),
    .cfg_tukey_c       (cfg_tukey_c),
    .cfg_tukey_recip   (cfg_tukey_recip),
    .cfg_threshold     (cfg_threshold),
    .cfg_fit_floor     (cfg_fit_floor)
  );

  caliper_table #(
    .CALIPERS (CALIPERS)
  ) u_model (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .tbl_setup   (reg_setup),
    .tbl_we      (tbl_we),
    .tbl_index   (tbl_index),
    .tbl_word    (tbl_word),
    .tbl_wdata   (tbl_wdata),
    .tbl_refused (tbl_refused),
    .tbl_re      (tbl_re),
    .tbl_rindex  (tbl_rindex),
    .tbl_rword   (tbl_rword),
    .tbl_rdata   (tbl_rdata),
    .tbl_valid   (tbl_valid),
    .seq_read    (seq_read),
    .seq_index   (seq_index),
    .seq_entry   (seq_entry)
  );

  tile_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .tile_tdata     (tile_tdata),
    .tile_tuser     (tile_tuser),
    .tile_tvalid    (tile_tvalid),
    .tile_tlast     (tile_tlast),
    .tile_tready    (tile_tready),
    .tile_req_valid (tile_req_valid),
    .tile_req_tag   (tile_req_tag),
    .tile_req_x     (tile_req_x),
    .tile_req_y     (tile_req_y),
    .tile_req_ready (tile_req_ready),
    .run_start      (run_start),
    .load_req       (load_req),
    .load_slot      (load_slot),
    .load_x         (load_x),
    .load_y         (load_y),
    .load_busy      (load_busy),
    .slot_full      (slot_full),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .stale_beats    (stale_beats),
    .tlast_error    (tlast_error),
    .wr_slot        (wr_slot),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  tile_buffer u_tiles (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .wr_slot        (wr_slot),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_xi          (rd_xi),
    .rd_yi          (rd_yi),
    .rd_fx          (rd_fx),
    .rd_fy          (rd_fy),
    .rd_bin         (rd_bin),
    .rd_first_line  (rd_first_line),
    .rd_last_line   (rd_last_line),
    .rd_last        (rd_last),
    .rd_taint       (rd_taint),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_select     (cap_select),
    .cap_fx         (cap_fx),
    .cap_fy         (cap_fy),
    .cap_bin        (cap_bin),
    .cap_first_line (cap_first_line),
    .cap_last_line  (cap_last_line),
    .cap_last       (cap_last),
    .cap_taint      (cap_taint),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[15:0]),
    .mbist_hit      (mbist_hit),
    .mbist_status   (mbist_status),
    .mbist_rdata    (mbist_rdata),
    .engine_busy    (engine_busy),
    .command_taken  (command_taken),
    .command_valid  (command_valid),
    .cmd_ready      (cmd_ready),
    .mbist_block    (mbist_block),
    .load_req       (load_req),
    .load_busy      (load_busy),
    .load_slot      (load_slot),
    .slot_full      (slot_full)
  );

  caliper_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .run_start         (run_start),
    .cfg_count         (cfg_count),
    .cfg_iterations    (cfg_iterations),
    .cfg_frame_w       (cfg_frame_w),
    .cfg_frame_h       (cfg_frame_h),
    .seq_read          (seq_read),
    .seq_index         (seq_index),
    .seq_entry         (seq_entry),
    .load_req          (load_req),
    .load_slot         (load_slot),
    .load_x            (load_x),
    .load_y            (load_y),
    .load_busy         (load_busy),
    .slot_full         (slot_full),
    .slot_release      (slot_release),
    .release_slot      (release_slot),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_xi             (rd_xi),
    .rd_yi             (rd_yi),
    .rd_fx             (rd_fx),
    .rd_fy             (rd_fy),
    .rd_bin            (rd_bin),
    .rd_first_line     (rd_first_line),
    .rd_last_line      (rd_last_line),
    .rd_last           (rd_last),
    .rd_taint          (rd_taint),
    .desc_len          (desc_len),
    .desc_polarity     (desc_polarity),
    .desc_index        (desc_index),
    .desc_cx           (desc_cx),
    .desc_cy           (desc_cy),
    .desc_dx           (desc_dx),
    .desc_dy           (desc_dy),
    .desc_saturated    (desc_saturated),
    .peak_slot_free    (peak_slot_free),
    .fit_ready         (fit_ready),
    .fit_stop          (fit_stop),
    .geo_req           (geo_req),
    .geo_index         (geo_index),
    .geo_valid         (geo_valid),
    .geo_cx            (geo_cx),
    .geo_cy            (geo_cy),
    .geo_dx            (geo_dx),
    .geo_dy            (geo_dy),
    .iter_start        (iter_start),
    .iter_number       (iter_number),
    .sat_count         (sat_count)
  );

  sampler u_sampler (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_select     (cap_select),
    .cap_fx         (cap_fx),
    .cap_fy         (cap_fy),
    .cap_bin        (cap_bin),
    .cap_first_line (cap_first_line),
    .cap_last_line  (cap_last_line),
    .cap_last       (cap_last),
    .cap_taint      (cap_taint),
    .smp_valid      (smp_valid),
    .smp_value      (smp_value),
    .smp_bin        (smp_bin),
    .smp_bin_onehot (smp_bin_onehot),
    .smp_first_line (smp_first_line),
    .smp_last_line  (smp_last_line),
    .smp_last       (smp_last),
    .smp_taint      (smp_taint)
  );

  profile u_profile (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .cfg_threshold  (cfg_threshold),
    .smp_valid      (smp_valid),
    .smp_value      (smp_value),
    .smp_bin        (smp_bin),
    .smp_bin_onehot (smp_bin_onehot),
    .smp_first_line (smp_first_line),
    .smp_last_line  (smp_last_line),
    .smp_last       (smp_last),
    .smp_taint      (smp_taint),
    .desc_len       (desc_len),
    .desc_polarity  (desc_polarity),
    .desc_index     (desc_index),
    .desc_cx        (desc_cx),
    .desc_cy        (desc_cy),
    .desc_dx        (desc_dx),
    .desc_dy        (desc_dy),
    .desc_saturated (desc_saturated),
    .peak_valid     (peak_valid),
    .peak_ready     (peak_ready),
    .peak_found     (peak_found),
    .peak_k         (peak_k),
    .peak_a         (peak_a),
    .peak_b         (peak_b),
    .peak_c         (peak_c),
    .peak_len       (peak_len),
    .peak_index     (peak_index),
    .peak_cx        (peak_cx),
    .peak_cy        (peak_cy),
    .peak_dx        (peak_dx),
    .peak_dy        (peak_dy),
    .peak_saturated (peak_saturated),
    .peak_slot_free (peak_slot_free)
  );

  edge_locator u_edge (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .peak_valid     (peak_valid),
    .peak_ready     (peak_ready),
    .peak_found     (peak_found),
    .peak_k         (peak_k),
    .peak_a         (peak_a),
    .peak_b         (peak_b),
    .peak_c         (peak_c),
    .peak_len       (peak_len),
    .peak_index     (peak_index),
    .peak_cx        (peak_cx),
    .peak_cy        (peak_cy),
    .peak_dx        (peak_dx),
    .peak_dy        (peak_dy),
    .peak_saturated (peak_saturated),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .edge_index     (edge_index),
    .edge_found     (edge_found),
    .edge_x         (edge_x),
    .edge_y         (edge_y),
    .edge_saturated (edge_saturated)
  );

  fit_engine #(
    .CALIPERS (CALIPERS)
  ) u_fit (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .run_start       (run_start),
    .run_done        (),
    .cfg_kind        (cfg_kind),
    .cfg_iterations  (cfg_iterations),
    .cfg_count       (cfg_count),
    .cfg_ref_x       (cfg_ref_x),
    .cfg_ref_y       (cfg_ref_y),
    .cfg_tukey_c     (cfg_tukey_c),
    .cfg_tukey_recip (cfg_tukey_recip),
    .cfg_fit_floor   (cfg_fit_floor),
    .edge_valid      (edge_valid),
    .edge_ready      (edge_ready),
    .edge_index      (edge_index),
    .edge_found      (edge_found),
    .edge_x          (edge_x),
    .edge_y          (edge_y),
    .edge_saturated  (edge_saturated),
    .fit_ready       (fit_ready),
    .fit_stop        (fit_stop),
    .geo_req         (geo_req),
    .geo_index       (geo_index),
    .geo_entry       (seq_entry),
    .geo_valid       (geo_valid),
    .geo_cx          (geo_cx),
    .geo_cy          (geo_cy),
    .geo_dx          (geo_dx),
    .geo_dy          (geo_dy),
    .iter_start      (iter_start),
    .iter_number     (iter_number),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_ready       (res_ready),
    .fit_failed      (fit_failed),
    .fit_saturated   (fit_saturated),
    .fit_found       (fit_found),
    .fit_iterations  (fit_iterations),
    .store_load      (point_load),
    .store_index     (point_index),
    .store_x         (point_x),
    .store_y         (point_y),
    .store_found     (point_found),
    .store_weighted  (point_weighted)
  );

  // SAMPLE PIPELINE CHECK

  // A read issued at edge 0 must reach the profile input at edge 5 and its bin at edge 6, which
  // puts the bin 5 edges after the bank address and inside the tile drain count of 6.
  read_reaches_profile: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    smp_valid == $past(rd_valid, 5)
  );

  read_keeps_bin: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    !smp_valid || smp_bin == $past(rd_bin, 5)
  );

endmodule
