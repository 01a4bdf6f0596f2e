// Register file, command port, result port and run sequencing.
module control #(
  parameter int CALIPERS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // REGISTER BUS FROM THE RING NODE
  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [9:0]          reg_addr,    // held from three cycles before reg_valid to reg_done
  input  logic [31:0]         reg_wdata,   // held like reg_addr
  output logic                reg_done,
  output logic [31:0]         reg_rdata,
  output logic [1:0]          reg_status,

  // MEMORY TEST
  input  logic                mbist_hit,     // the access at access_q is to 0x020-0x023
  input  logic [1:0]          mbist_status,
  input  logic [31:0]         mbist_rdata,   // zero unless that access reads a test register
  input  logic                mbist_block,
  output logic                engine_busy,
  output logic                command_taken,
  output logic                command_valid,

  // CALIPER TABLE
  output logic                tbl_we,
  output logic [5:0]          tbl_index,
  output logic                tbl_word,
  output logic [31:0]         tbl_wdata,
  input  logic                tbl_refused,
  output logic                tbl_re,
  output logic [5:0]          tbl_rindex,
  output logic                tbl_rword,
  input  logic [31:0]         tbl_rdata,
  input  logic [CALIPERS-1:0] tbl_valid,

  // EDGE STORE READOUT
  output logic                point_load,  // an EDGE read taken: the store index follows point_index
  output logic [5:0]          point_index,
  input  logic signed [17:0]  point_x,     // entry point_index, from the cycle after point_load
  input  logic signed [17:0]  point_y,
  input  logic                point_found,
  input  logic                point_weighted,

  // COMMAND AND RESULT PORTS
  input  logic                cmd_valid,
  input  logic [31:0]         cmd_data,
  output logic                cmd_ready,
  output logic                result_valid,
  output logic [31:0]         result_data,
  output logic                result_last,
  input  logic                result_ready,

  // RUN
  output logic                run_start,
  input  logic                res_valid,
  input  logic [31:0]         res_data,
  input  logic                res_last,
  output logic                res_ready,
  input  logic                fit_failed,
  input  logic                fit_saturated,
  input  logic [7:0]          fit_found,
  input  logic [1:0]          fit_iterations,
  input  logic                stale_beats,
  input  logic                tlast_error,
  input  logic [15:0]         sat_count,

  // RUN CONFIGURATION
  output logic                cfg_kind,
  output logic [1:0]          cfg_iterations,
  output logic [5:0]          cfg_count,
  output logic [11:0]         cfg_frame_w,
  output logic [11:0]         cfg_frame_h,
  output logic [17:0]         cfg_ref_x,
  output logic [17:0]         cfg_ref_y,
  output logic [15:0]         cfg_tukey_c,
  output logic [15:0]         cfg_tukey_recip,
  output logic [19:0]         cfg_threshold,
  output logic [23:0]         cfg_fit_floor
);

  localparam logic [31:0] ID_VALUE = 32'h7C6E_0000 + 32'(CALIPERS);
  localparam logic [7:0]  REVISION = 8'h40;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  localparam logic [3:0] FORMAT_CIRCLE = 4'h1;
  localparam logic [3:0] FORMAT_LINE = 4'h2;
  localparam logic [3:0] FORMAT_ERROR = 4'hF;

  localparam logic [3:0] OPCODE_RUN = 4'h1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_ERROR,
    STATE_WAIT,
    STATE_BODY,
    STATE_LAST
  } state_t;

  state_t state;
  logic   busy;

  assign busy = (state != STATE_IDLE);
  assign engine_busy = busy;

  // ADDRESS DECODE

  logic       addr_table;
  logic       addr_edge;
  logic [5:0] addr_index;
  logic       addr_register;
  logic       addr_writable;
  logic       addr_mapped;

  assign addr_index = reg_addr[6:1];
  assign addr_table = (reg_addr[9:7] == 3'b010) && (addr_index < 6'(CALIPERS));
  assign addr_edge = (reg_addr[9:7] == 3'b100) && (addr_index < 6'(CALIPERS));
  assign addr_register = (reg_addr[9:4] == 6'd0) && (reg_addr[3:0] <= 4'h9);
  assign addr_writable = addr_table || (addr_register && reg_addr[3:0] >= 4'h1);
  assign addr_mapped = addr_table || addr_edge || addr_register;

  // REGISTER WRITES

  logic write_request;
  logic write_accepted;

  assign write_request = reg_valid && reg_write;
  assign write_accepted = write_request && !busy && addr_writable;

  logic        kind_q;
  logic [1:0]  iterations_q;
  logic [5:0]  count_q;
  logic [11:0] frame_w_q;
  logic [11:0] frame_h_q;
  logic [17:0] ref_x_q;
  logic [17:0] ref_y_q;
  logic [15:0] tukey_c_q;
  logic [15:0] tukey_recip_q;
  logic [19:0] threshold_q;
  logic [23:0] fit_floor_q;

  logic register_write;

  assign register_write = write_accepted && addr_register;

  // These gates also open in reset, because the registers are read back and a reset that is low
  // from power-up gives their flops no edge in simulation. The unit's other new gates do the same.
  logic [9:2] register_clk;

  for (genvar a = 2; a <= 9; a++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write && reg_addr[3:0] == 4'(a)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[a])
    );
  end

  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      kind_q <= 1'b0;
      iterations_q <= 2'd0;
      count_q <= 6'd0;
    end else begin
      kind_q <= reg_wdata[0];
      iterations_q <= reg_wdata[5:4];
      count_q <= reg_wdata[13:8];
    end
  end

  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      frame_w_q <= 12'd0;
      frame_h_q <= 12'd0;
    end else begin
      frame_w_q <= reg_wdata[11:0];
      frame_h_q <= reg_wdata[27:16];
    end
  end

  always_ff @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      ref_x_q <= 18'd0;
    end else begin
      ref_x_q <= reg_wdata[17:0];
    end
  end

  always_ff @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      ref_y_q <= 18'd0;
    end else begin
      ref_y_q <= reg_wdata[17:0];
    end
  end

  always_ff @(posedge register_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      tukey_c_q <= 16'd0;
    end else begin
      tukey_c_q <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge register_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      tukey_recip_q <= 16'd0;
    end else begin
      tukey_recip_q <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge register_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= 20'd0;
    end else begin
      threshold_q <= reg_wdata[19:0];
    end
  end

  always_ff @(posedge register_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      fit_floor_q <= 24'd0;
    end else begin
      fit_floor_q <= reg_wdata[23:0];
    end
  end

  assign cfg_kind = kind_q;
  assign cfg_iterations = iterations_q;
  assign cfg_count = count_q;
  assign cfg_frame_w = frame_w_q;
  assign cfg_frame_h = frame_h_q;
  assign cfg_ref_x = ref_x_q;
  assign cfg_ref_y = ref_y_q;
  assign cfg_tukey_c = tukey_c_q;
  assign cfg_tukey_recip = tukey_recip_q;
  assign cfg_threshold = threshold_q;
  assign cfg_fit_floor = fit_floor_q;

  // CALIPER TABLE PORT

  assign tbl_we = write_accepted && addr_table;
  assign tbl_re = reg_valid && addr_table;
  assign tbl_index = addr_index;
  assign tbl_word = reg_addr[0];
  assign tbl_wdata = reg_wdata;
  assign tbl_rindex = addr_index;
  assign tbl_rword = reg_addr[0];

  // MODEL VALID

  logic [CALIPERS-1:0] count_mask;
  logic                count_legal;
  logic                model_valid;

  always_comb begin
    for (int i = 0; i < CALIPERS; i++) begin
      count_mask[i] = (6'(i) < cfg_count);
    end
  end

  assign count_legal = (cfg_count != 6'd0) && (cfg_count <= 6'(CALIPERS));
  assign model_valid = count_legal && ((tbl_valid & count_mask) == count_mask);

  // STATUS

  logic       refused_sticky;
  logic       refused_set;
  logic       refused_clear;
  logic [5:0] last_status;
  logic [5:0] header_flags;
  logic       header_push;
  logic       refused_clk;
  logic       status_clk;

  assign refused_set = write_request && busy;

  // write 1 to clear
  assign refused_clear = register_write && reg_addr[3:0] == 4'h1 && reg_wdata[2];

  clock_gate u_refused_gate (
    .clk         (clk),
    .enable      (refused_set || refused_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (refused_clk)
  );

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (header_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // a refusal wins over a clear in the same cycle
  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_sticky <= 1'b0;
    end else begin
      refused_sticky <= refused_set;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_status <= 6'd0;
    end else begin
      last_status <= header_flags;
    end
  end

  // EDGE STORE READOUT
  // An EDGE read is taken only while idle. It loads the fit engine's store index in the access
  // cycle, so the entry is on point_x and point_y when the read data is sampled a cycle later,
  // also when a command is taken in the access cycle. The fit engine first reads the store two
  // cycles after the command.
  logic       edge_refused;
  logic [3:0] run_count;
  logic       run_count_clk;

  assign point_load = reg_valid && !reg_write && addr_edge && !busy;
  assign point_index = addr_index;
  assign edge_refused = reg_valid && !reg_write && addr_edge && busy;

  clock_gate u_run_count_gate (
    .clk         (clk),
    .enable      (run_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_count_clk)
  );

  always_ff @(posedge run_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 4'd0;
    end else begin
      run_count <= run_count + 4'd1;
    end
  end

  logic [31:0] edge_data;
  logic [17:0] edge_offset;

  assign edge_offset = reg_addr[0] ? point_y : point_x;

  always_comb begin
    edge_data = {2'b00, run_count, 8'd0, point_found ? edge_offset : 18'd0};
    if (!reg_addr[0]) begin
      edge_data[31] = point_found;
      edge_data[30] = point_weighted;
    end
  end

  // REGISTER READS AND COMPLETION

  logic        access_q;
  logic        access_table_q;
  logic        access_edge_q;
  logic [1:0]  access_status_q;
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    case (reg_addr[3:0])
      4'h0: register_data = ID_VALUE;
      4'h1: register_data = {REVISION, 8'd0, 2'd0, last_status, 5'd0, refused_sticky, model_valid, busy};
      4'h2: register_data = {18'd0, count_q, 2'd0, iterations_q, 3'd0, kind_q};
      4'h3: register_data = {4'd0, frame_h_q, 4'd0, frame_w_q};
      4'h4: register_data = {14'd0, ref_x_q};
      4'h5: register_data = {14'd0, ref_y_q};
      4'h6: register_data = {16'd0, tukey_c_q};
      4'h7: register_data = {16'd0, tukey_recip_q};
      4'h8: register_data = {12'd0, threshold_q};
      4'h9: register_data = {8'd0, fit_floor_q};
      default: register_data = 32'd0;
    endcase
    if (!addr_register) begin
      register_data = 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= reg_valid;
    end
  end

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (reg_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_table_q <= 1'b0;
      access_edge_q <= 1'b0;
      access_status_q <= STATUS_OK;
    end else begin
      access_table_q <= addr_table;
      access_edge_q <= point_load;
      if (refused_set || edge_refused) begin
        access_status_q <= STATUS_BUSY;
      end else if (reg_write ? !addr_writable : !addr_mapped) begin
        access_status_q <= STATUS_REFUSED;
      end else begin
        access_status_q <= STATUS_OK;
      end
    end
  end

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= access_q;
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
      reg_status <= STATUS_OK;
    end else begin
      reg_rdata <= (access_table_q ? tbl_rdata : register_data) | (access_edge_q ? edge_data : 32'd0) | mbist_rdata;
      reg_status <= mbist_hit ? mbist_status : (tbl_refused ? STATUS_REFUSED : access_status_q);
    end
  end

  // COMMAND PORT

  // The command pins are registered before use and cmd_ready comes from a flop, so a transfer
  // is seen a cycle late. cmd_ready is therefore raised on alternate idle cycles only, which
  // keeps a second command from being taken before the first has made the engine busy.
  logic        cmd_valid_q;
  logic [3:0]  cmd_opcode_q;
  logic [7:0]  cmd_tag_q;
  logic        cmd_ready_d;
  logic        cmd_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_ready_d <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_ready_d <= cmd_ready;
    end
  end

  // The word is read only behind cmd_valid_q, so its flops take a clock only with cmd_valid. The
  // pin drives the gate's enable and the data pins still go straight to their flops.
  logic cmd_word_clk;

  clock_gate u_cmd_word_gate (
    .clk         (clk),
    .enable      (cmd_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cmd_word_clk)
  );

  always_ff @(posedge cmd_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_opcode_q <= 4'd0;
      cmd_tag_q <= 8'd0;
    end else begin
      cmd_opcode_q <= cmd_data[31:28];
      cmd_tag_q <= cmd_data[7:0];
    end
  end

  assign cmd_taken = cmd_valid_q && cmd_ready_d;
  assign command_taken = cmd_taken;
  assign command_valid = cmd_valid_q;

  logic unused_command_bits;
  assign unused_command_bits = ^cmd_data[27:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (state == STATE_IDLE) && !cmd_ready && !cmd_taken && !mbist_block;
    end
  end

  // RUN SEQUENCING

  logic [7:0] run_tag;
  logic       bad_command;
  logic       push_ready;
  logic       result_taken_last;

  assign result_taken_last = result_valid && result_last && result_ready;

  logic command_load;
  logic command_clk;

  assign command_load = (state == STATE_IDLE) && cmd_taken;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_tag <= 8'd0;
      bad_command <= 1'b0;
    end else begin
      run_tag <= cmd_tag_q;
      bad_command <= (cmd_opcode_q != OPCODE_RUN);
    end
  end

  state_t state_next;
  logic   state_clk;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (command_load) begin
          state_next = STATE_CHECK;
        end
      end
      STATE_CHECK: begin
        if (!bad_command && model_valid) begin
          state_next = STATE_WAIT;
        end else begin
          state_next = STATE_ERROR;
        end
      end
      STATE_ERROR: begin
        if (push_ready) begin
          state_next = STATE_LAST;
        end
      end
      STATE_WAIT: begin
        if (push_ready && res_valid) begin
          state_next = STATE_BODY;
        end
      end
      STATE_BODY: begin
        if (push_ready && res_valid && res_last) begin
          state_next = STATE_LAST;
        end
      end
      STATE_LAST: begin
        if (result_taken_last) begin
          state_next = STATE_IDLE;
        end
      end
      default: state_next = STATE_IDLE;
    endcase
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((state_next != state) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
    end else begin
      run_start <= (state == STATE_CHECK) && !bad_command && model_valid;
    end
  end

  // RESULT WORDS

  logic [3:0]  header_format;
  logic [7:0]  header_found;
  logic [1:0]  header_iterations;
  logic        push_valid;
  logic [31:0] push_data;
  logic        push_last;

  always_comb begin
    if (state == STATE_ERROR) begin
      header_format = FORMAT_ERROR;
      header_found = 8'd0;
      header_iterations = 2'd0;
      header_flags = {bad_command, !bad_command, 4'd0};
    end else begin
      header_format = cfg_kind ? FORMAT_LINE : FORMAT_CIRCLE;
      header_found = fit_found;
      header_iterations = fit_iterations;
      header_flags = {2'b00, sat_count != 16'd0, stale_beats || tlast_error, fit_saturated, fit_failed};
    end
  end

  assign header_push = push_ready && ((state == STATE_ERROR) || (state == STATE_WAIT && res_valid));

  assign res_ready = push_ready && (state == STATE_BODY);

  always_comb begin
    push_valid = header_push || (res_ready && res_valid);
    push_data = res_data;
    push_last = res_last;
    if (state != STATE_BODY) begin
      push_data = {header_format, 4'd0, run_tag, header_found, header_iterations, header_flags};
      push_last = (state == STATE_ERROR);
    end
  end

  // RESULT PORT WITH SKID REGISTER

  // result_ready is used unregistered to advance the output register, because a registered
  // ready would let the peer take the same word twice. Words arriving while the output register
  // is held wait in the skid register, and push_ready closes before a third word can arrive.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_advance;

  assign push_ready = !skid_valid;
  assign output_advance = !result_valid || result_ready;

  logic skid_load;
  logic skid_clk;
  logic skid_flag_clk;
  logic output_clk;

  assign skid_load = !output_advance && push_valid;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  clock_gate u_skid_flag_gate (
    .clk         (clk),
    .enable      (skid_load || (skid_valid && output_advance) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_flag_clk)
  );

  // The output register loads on every advance, idle cycles included, because result_data shows
  // the word on offer even while result_valid is low.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= 32'd0;
      result_last <= 1'b0;
    end else if (skid_valid) begin
      result_valid <= 1'b1;
      result_data <= skid_data;
      result_last <= skid_last;
    end else begin
      result_valid <= push_valid;
      result_data <= push_data;
      result_last <= push_last && push_valid;
    end
  end

  always_ff @(posedge skid_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 32'd0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

endmodule
