// Capture word check: each used capture word holds its array's word at its address.
module capture_word_check (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,

  input logic [3:0]   wr_slot,
  input logic [3:0]   wr_en,
  input logic [35:0]  wr_addr,

  input logic         rd_valid,
  input logic         rd_slot,
  input logic [5:0]   rd_xi,
  input logic [5:0]   rd_yi,

  input logic         cap_valid,
  input logic [255:0] cap_data,
  input logic         mbist_block,

  // array pins, 4 * tile + bank
  input logic [7:0]   array_enable,  // A_MEN
  input logic [7:0]   array_test,    // A_BIST_EN or A_BIST_MEN

  // array contents, 4 * tile + bank
  input logic [31:0]  array_0 [512],
  input logic [31:0]  array_1 [512],
  input logic [31:0]  array_2 [512],
  input logic [31:0]  array_3 [512],
  input logic [31:0]  array_4 [512],
  input logic [31:0]  array_5 [512],
  input logic [31:0]  array_6 [512],
  input logic [31:0]  array_7 [512]
);

  typedef struct packed {
    logic        slot;
    logic [5:0]  xi;
    logic [5:0]  yi;
    logic [3:0]  used;
    logic [35:0] address;   // bank b in field b
    logic        unjudged;  // scan_en high in flight
    logic [3:0]  overtaken; // word written in flight
  } sample_t;

  sample_t pending [$];
  logic    started = 1'b0;
  longint  samples_checked = 0;
  longint  words_checked = 0;
  longint  samples_unjudged = 0;
  bit      show_counts = 1'b0;

  initial begin
    show_counts = $test$plusargs("check_counts");
  end

  // NEIGHBOURHOOD OF A SAMPLE
  // Row r and pair q lie in bank 2 * (r mod 2) + (q mod 2) at address 16 * (r >> 1) + (q >> 1), and the
  // neighbour past row or column 63 is the pixel itself.
  function automatic sample_t issued(input logic slot, input logic [5:0] xi, input logic [5:0] yi);
    sample_t sample;
    int      rows [2];
    int      pairs [2];
    sample = '0;
    sample.slot = slot;
    sample.xi = xi;
    sample.yi = yi;
    rows[0] = int'(yi);
    rows[1] = (yi == 6'd63) ? 63 : int'(yi) + 1;
    pairs[0] = int'(xi) / 2;
    pairs[1] = ((xi == 6'd63) ? 63 : int'(xi) + 1) / 2;
    for (int row = 0; row < 2; row++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int bank;
        bank = 2 * (rows[row] % 2) + pairs[pair] % 2;
        sample.used[bank] = 1'b1;
        sample.address[9*bank +: 9] = 9'(16 * (rows[row] / 2) + pairs[pair] / 2);
      end
    end
    return sample;
  endfunction

  function automatic logic [31:0] array_word(input int index, input logic [8:0] address);
    case (index)
      0: return array_0[address];
      1: return array_1[address];
      2: return array_2[address];
      3: return array_3[address];
      4: return array_4[address];
      5: return array_5[address];
      6: return array_6[address];
      default: return array_7[address];
    endcase
  endfunction

  // ISSUE, WRITES IN FLIGHT AND CAPTURE
  // Captures match issues in order, whatever the pipeline depth. A word written while its read is in
  // flight has no single expected value, and the design never lets the two meet, so that is an error
  // of its own. Nothing is judged before the first reset, as the random start state may hold any valid.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending.delete();
      started <= 1'b1;
    end else if (started) begin
      for (int entry = 0; entry < pending.size(); entry++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (pending[entry].used[bank] && wr_en[bank] && wr_slot[bank] == pending[entry].slot
              && wr_addr[9*bank +: 9] == pending[entry].address[9*bank +: 9]) begin
            pending[entry].overtaken[bank] = 1'b1;
          end
        end
        if (scan_en) begin
          pending[entry].unjudged = 1'b1;
        end
      end

      if (cap_valid) begin
        if (pending.size() == 0) begin
          $error("capture word check: capture with no read issued");
        end else begin
          sample_t sample;
          sample = pending.pop_front();
          if (sample.unjudged || scan_en) begin
            samples_unjudged++;
            $display("capture word check: note: sample at xi %0d yi %0d of tile %0d not compared, scan_en was high in flight",
                     sample.xi, sample.yi, sample.slot);
          end else begin
            samples_checked++;
            for (int bank = 0; bank < 4; bank++) begin
              if (sample.used[bank]) begin
                int          index;
                logic [8:0]  address;
                logic [31:0] expected;
                logic [31:0] found;
                index = 4 * int'(sample.slot) + bank;
                address = sample.address[9*bank +: 9];
                expected = array_word(index, address);
                found = cap_data[32*index +: 32];
                words_checked++;
                if (sample.overtaken[bank]) begin
                  $error("capture word check: tile %0d bank %0d address %0d written while its read was in flight (sample xi %0d yi %0d)",
                         sample.slot, bank, address, sample.xi, sample.yi);
                end else if (found !== expected) begin
                  $error("capture word check: tile %0d bank %0d (array %0d) address %0d: expected %08h, found %08h (sample xi %0d yi %0d)",
                         sample.slot, bank, index, address, expected, found, sample.xi, sample.yi);
                end
              end
            end
          end
        end
      end

      if (rd_valid) begin
        sample_t sample;
        sample = issued(rd_slot, rd_xi, rd_yi);
        sample.unjudged = scan_en;
        pending.push_back(sample);
      end
    end
  end

  // READ REUSE
  // A used word that the bank's last read brought, with no write to that array, memory test activity
  // or scan since, is not read again: the array's A_MEN stays low at the next edge.
  logic [7:0] held_known = '0;
  logic [8:0] held_address [8];
  logic [7:0] idle_expected = '0;
  logic [8:0] idle_address [8];
  longint     reuses_checked = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_known <= '0;
      idle_expected <= '0;
    end else if (started) begin
      logic [7:0] known;
      logic [7:0] expected;
      logic [7:0] cleared;
      known = held_known;
      expected = '0;

      for (int index = 0; index < 8; index++) begin
        if (idle_expected[index] && array_enable[index] !== 1'b0) begin
          $error("reuse check: array %0d read again at address %0d, whose word its capture register holds",
                 index, idle_address[index]);
        end
      end

      cleared = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (wr_en[bank]) begin
          cleared[4 * int'(wr_slot[bank]) + bank] = 1'b1;
        end
      end
      if (scan_en || mbist_block || |array_test) begin
        cleared = '1;
      end

      if (rd_valid) begin
        sample_t sample;
        sample = issued(rd_slot, rd_xi, rd_yi);
        for (int bank = 0; bank < 4; bank++) begin
          if (sample.used[bank]) begin
            int index;
            index = 4 * int'(sample.slot) + bank;
            if (known[index] && !cleared[index] && held_address[index] == sample.address[9*bank +: 9]) begin
              expected[index] = 1'b1;
              idle_address[index] <= sample.address[9*bank +: 9];
              reuses_checked++;
            end
            known[index] = 1'b1;
            held_address[index] <= sample.address[9*bank +: 9];
          end
        end
      end

      held_known <= known & ~cleared;
      idle_expected <= expected;
    end
  end

  // COUNTS WITH +check_counts
  final begin
    if (show_counts) begin
      $display("capture word check: %0d samples and %0d words compared, %0d samples not compared, %0d reuses checked",
               samples_checked, words_checked, samples_unjudged, reuses_checked);
    end
  end

endmodule

bind tile_buffer capture_word_check u_capture_word_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .wr_slot   (wr_slot),
  .wr_en     (wr_en),
  .wr_addr   (wr_addr),
  .rd_valid  (rd_valid),
  .rd_slot   (rd_slot),
  .rd_xi     (rd_xi),
  .rd_yi     (rd_yi),
  .cap_valid (cap_valid),
  .cap_data  (cap_data),
  .mbist_block (mbist_block),
  .array_enable ({u_bank_t1_b3.u_macro.A_MEN, u_bank_t1_b2.u_macro.A_MEN, u_bank_t1_b1.u_macro.A_MEN,
                  u_bank_t1_b0.u_macro.A_MEN, u_bank_t0_b3.u_macro.A_MEN, u_bank_t0_b2.u_macro.A_MEN,
                  u_bank_t0_b1.u_macro.A_MEN, u_bank_t0_b0.u_macro.A_MEN}),
  .array_test ({u_bank_t1_b3.u_macro.A_BIST_EN | u_bank_t1_b3.u_macro.A_BIST_MEN,
                u_bank_t1_b2.u_macro.A_BIST_EN | u_bank_t1_b2.u_macro.A_BIST_MEN,
                u_bank_t1_b1.u_macro.A_BIST_EN | u_bank_t1_b1.u_macro.A_BIST_MEN,
                u_bank_t1_b0.u_macro.A_BIST_EN | u_bank_t1_b0.u_macro.A_BIST_MEN,
                u_bank_t0_b3.u_macro.A_BIST_EN | u_bank_t0_b3.u_macro.A_BIST_MEN,
                u_bank_t0_b2.u_macro.A_BIST_EN | u_bank_t0_b2.u_macro.A_BIST_MEN,
                u_bank_t0_b1.u_macro.A_BIST_EN | u_bank_t0_b1.u_macro.A_BIST_MEN,
                u_bank_t0_b0.u_macro.A_BIST_EN | u_bank_t0_b0.u_macro.A_BIST_MEN}),
  .array_0   (u_bank_t0_b0.u_macro.memory),
  .array_1   (u_bank_t0_b1.u_macro.memory),
  .array_2   (u_bank_t0_b2.u_macro.memory),
  .array_3   (u_bank_t0_b3.u_macro.memory),
  .array_4   (u_bank_t1_b0.u_macro.memory),
  .array_5   (u_bank_t1_b1.u_macro.memory),
  .array_6   (u_bank_t1_b2.u_macro.memory),
  .array_7   (u_bank_t1_b3.u_macro.memory)
);
