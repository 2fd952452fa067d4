module qp_state (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             init_active,
  input  logic [6:0]       init_row,

  // G1 accesses, one per half
  input  logic [1:0]       access_valid,
  input  logic [1:0][6:0]  access_row,
  input  logic [1:0][2:0]  access_kind,
  input  logic [61:0]      access_data,

  // grant_q, for the later grants of a QP still in flight
  input  logic             grant_hit,
  input  logic [7:0]       grant_qp,

  // at G2: the port of a grant, the enable of a ring access, the sweep ports
  input  logic             grant_port,
  input  logic             ring_enabled,
  input  logic [1:0][1:0]  sweep_active,
  input  logic [1:0][1:0][8:0] sweep_amount,
  input  logic [1:0][1:0][9:0] sweep_floor,

  input  logic [1:0][7:0]  max_blocks,
  input  logic [1:0][7:0]  ccti_increase,
  input  logic [1:0][8:0]  ccti_limit,
  input  logic [1:0][8:0]  ccti_min,
  input  logic [1:0][9:0]  first_nonzero,

  // records of the two west ports for this bank
  input  logic [1:0]       record_valid,
  input  logic [1:0]       record_becn,
  input  logic [1:0][7:0]  record_qp,
  input  logic [1:0][15:0] record_credit,
  output logic [1:0]       record_dropped,

  // records in the west input register, and whether each will merge into an entry
  input  logic [1:0]       early_valid,
  input  logic [1:0]       early_becn,
  input  logic [1:0][7:0]  early_qp,
  output logic [1:0]       early_pending,

  // records a cycle before the table, and whether each will find an entry of its kind
  input  logic [1:0]       incoming_valid,
  input  logic [1:0]       incoming_becn,
  input  logic [1:0][7:0]  incoming_qp,
  output logic [1:0]       incoming_entry,
  output logic             credit_clipped,

  // drain requests and table pressure
  output logic [1:0]       drain_valid,
  output logic [1:0][6:0]  drain_row,
  output logic [1:0]       waiting_valid,
  output logic [1:0][6:0]  waiting_row,
  input  logic [1:0]       slot_withheld,
  output logic             table_high,

  input  logic [1:0]       zero_delay_clear,

  // G3 results per half, from registers
  output logic [1:0]       result_valid,
  output logic [1:0][6:0]  result_row,
  output logic [1:0][2:0]  result_level,
  output logic [1:0]       result_zero_delay,

  // G3 result of the grant or reload, from registers
  output logic             grant_result_oversize,
  output logic [23:0]      grant_result_psn,
  output logic [12:0]      grant_result_length,
  output logic [7:0]       grant_result_blocks,
  output logic [7:0]       grant_result_release,
  output logic [8:0]       grant_result_cct_index,

  // G3 word of a ring access
  output logic             ring_result_valid,
  output logic [63:0]      ring_result_word
);

  localparam logic [2:0] KIND_GRANT  = 3'd0;
  localparam logic [2:0] KIND_RELOAD = 3'd1;
  localparam logic [2:0] KIND_SWEEP  = 3'd3;
  localparam logic [2:0] KIND_READ   = 3'd4;
  localparam logic [2:0] KIND_WRITE  = 3'd5;
  localparam logic [2:0] KIND_PORT   = 3'd6;

  localparam int TABLE_HIGH = 5;

  logic [1:0]       g2_valid;
  logic [1:0][6:0]  g2_row;
  logic [1:0][2:0]  g2_kind;
  logic [1:0][63:0] read_data;

  logic [1:0]       forward;
  logic [1:0][63:0] last_word;

  logic [1:0][63:0] word_out;

  // pending tables
  logic [1:0][7:0]  credit_hit;
  logic [1:0][7:0]  becn_hit;
  logic [7:0]       credit_used;
  logic [7:0][7:0]  credit_qp;
  logic [7:0][15:0] credit_sum;
  logic [7:0]       becn_used;
  logic [7:0][7:0]  becn_qp;
  logic [7:0][8:0]  becn_raise;
  logic [7:0]       merge_clipped;

  // G1 to G2
  always_ff @(posedge clk) begin
    if (rst) begin
      g2_valid <= '0;
    end else begin
      g2_valid <= access_valid;
    end
    g2_row  <= access_row;
    g2_kind <= access_kind;
  end

  // state memories, even and odd QPs
  logic [1:0]       write_enable;
  logic [1:0][6:0]  write_row;
  logic [1:0][63:0] write_word;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_enable[h] = init_active || g2_valid[h];
      write_row[h]    = init_active ? init_row : g2_row[h];
      write_word[h]   = init_active ? 64'd0 : word_out[h];
    end
  end

  sram_2clk_128x64 u_ram_even (
    .read_clock    (clk),
    .read_enable   (access_valid[0]),
    .read_address  (access_row[0]),
    .read_data     (read_data[0]),
    .write_clock   (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_row[0]),
    .write_data    (write_word[0]),
    .write_mask    ({64{1'b1}}),
    .gate_open     (rst),
    .test_enable   (scan_en)
  );

  sram_2clk_128x64 u_ram_odd (
    .read_clock    (clk),
    .read_enable   (access_valid[1]),
    .read_address  (access_row[1]),
    .read_data     (read_data[1]),
    .write_clock   (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_row[1]),
    .write_data    (write_word[1]),
    .write_mask    ({64{1'b1}}),
    .gate_open     (rst),
    .test_enable   (scan_en)
  );

  // G2 values per half, registered into G3
  logic [1:0][3:0]  g2_credit_small;
  logic [1:0]       g2_late_becn;
  logic [1:0]       g2_port;
  logic [1:0]       g2_oversize;
  logic [1:0][23:0] g2_psn;
  logic [1:0][12:0] g2_length;
  logic [1:0][7:0]  g2_blocks;
  logic [1:0][7:0]  g2_release;
  logic [1:0][8:0]  g2_cct_index;

  // the carry of the credit add, kept as a net of its own so that the clip
  // flag takes it with one load and leaves the loop's gates as they are
  (* keep *) logic [1:0] g2_credit_carry;

  // read, merge, charge and write back
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [7:0]  qp;
      logic [62:0] word;
      logic [15:0] pending_credit;
      logic [8:0]  pending_raise;
      logic        port;
      logic [16:0] credit_wide;
      logic [15:0] credit_less;
      logic [15:0] credit;
      logic [15:0] credit_base;
      logic [8:0]  index;
      logic [23:0] psn;
      logic [12:0] length;
      logic [7:0]  blocks;
      logic [9:0]  raised;
      logic        oversize;
      logic        charged;

      qp   = {g2_row[h], h[0]};
      word = forward[h] ? last_word[h][62:0] : read_data[h][62:0];

      // the state word keeps a copy of the QP's port in bit 62 for the other accesses
      port = (g2_kind[h] <= KIND_RELOAD) ? grant_port : word[62];

      pending_credit = '0;
      pending_raise  = '0;
      for (int e = 0; e < 8; e++) begin
        pending_credit = pending_credit | (credit_sum[e] & {16{credit_hit[h][e]}});
        pending_raise  = pending_raise | (becn_raise[e] & {9{becn_hit[h][e]}});
      end

      psn    = word[23:0];
      length = word[61:49];

      credit_wide = {1'b0, word[39:24]} + {1'b0, pending_credit};
      credit_less = word[39:24] + pending_credit - 16'd1;
      credit      = credit_wide[16] ? 16'hffff : credit_wide[15:0];
      g2_credit_carry[h] = credit_wide[16];

      // pending BECNs carry the increase of the port they arrived on
      raised = {1'b0, word[48:40]} + {1'b0, pending_raise};
      if (pending_raise == 9'd0) begin
        index = word[48:40];
      end else if (raised > {1'b0, ccti_limit[port]}) begin
        index = ccti_limit[port];
      end else begin
        index = raised[8:0];
      end

      // only grants and reloads use the size, and they carry their port
      blocks   = {1'b0, length[12:6]} + {7'd0, length[5:0] != 6'd0};
      oversize = blocks > max_blocks[grant_port];
      charged  = g2_kind[h] == KIND_GRANT && !oversize;

      word_out[h] = {1'b0, word[62], length, index, credit, psn};
      case (g2_kind[h])
        KIND_GRANT: begin
          if (!oversize) begin
            word_out[h][23:0]  = psn + 24'd1;
            word_out[h][39:24] = credit_wide[16] ? 16'hfffe : ((credit_wide[15:0] == 16'd0) ? 16'd0 : credit_less);
          end
        end
        // a sweep takes every tick counted before it began, down to ccti_min
        // a sweep takes every tick counted before it began, down to ccti_min,
        // from the stored index, since a sweep step merges no BECN
        KIND_SWEEP: begin
          if (sweep_active[h][port] && word[48:40] > ccti_min[port]) begin
            if ({1'b0, word[48:40]} >= sweep_floor[h][port]) begin
              word_out[h][48:40] = word[48:40] - sweep_amount[h][port];
            end else begin
              word_out[h][48:40] = ccti_min[port];
            end
          end
        end
        // the bank holds the ring data until the command ends, so G2 takes it unregistered
        KIND_WRITE: begin
          if (ring_enabled) begin
            word_out[h][48:24] = access_data[48:24];
          end else begin
            word_out[h][61:0] = access_data;
          end
        end
        KIND_PORT: begin
          word_out[h][62] = access_data[1];
        end
        default: begin
        end
      endcase

      // charged credit saturated to four bits, so G3 needs no wide subtract
      credit_base = (g2_kind[h] == KIND_WRITE) ? word_out[h][39:24] : credit;
      if (credit_base[15:4] != 12'd0) begin
        g2_credit_small[h] = 4'd15;
      end else if (charged && credit_base[3:0] != 4'd0) begin
        g2_credit_small[h] = credit_base[3:0] - 4'd1;
      end else begin
        g2_credit_small[h] = credit_base[3:0];
      end

      // a BECN arriving now stays pending and hides the zero-delay path; its
      // table read is left to a reload
      g2_late_becn[h] = becn_held[h];
      for (int p = 0; p < 2; p++) begin
        if (record_valid[p] && record_becn[p] && record_qp[p] == qp) begin
          g2_late_becn[h] = 1'b1;
        end
      end
      g2_cct_index[h] = word_out[h][48:40];

      g2_port[h]       = port;
      g2_oversize[h]   = g2_kind[h] == KIND_GRANT && oversize;
      g2_psn[h]        = psn;
      g2_length[h]     = length;
      g2_blocks[h]     = oversize ? 8'd0 : blocks;
      g2_release[h]    = max_blocks[grant_port] - g2_blocks[h];
    end
  end

  // G3 registers
  logic [1:0]       g3_valid;
  logic [1:0][6:0]  g3_row;
  logic [1:0][3:0]  g3_credit_small;
  logic [1:0]       g3_no_late_becn;
  logic [1:0][8:0]  g3_index;
  logic [1:0]       g3_port;
  logic             ring_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      g3_valid           <= '0;
      ring_result_valid  <= 1'b0;
    end else begin
      g3_valid           <= g2_valid;
      ring_result_valid  <= (g2_valid[0] && g2_kind[0] >= KIND_READ) || (g2_valid[1] && g2_kind[1] >= KIND_READ);
    end
    g3_row             <= g2_row;
    g3_credit_small    <= g2_credit_small;
    for (int h = 0; h < 2; h++) begin
      g3_no_late_becn[h] <= !g2_late_becn[h];
      g3_index[h]      <= word_out[h][48:40];
      g3_port[h]       <= g2_port[h];
    end
    if (g2_valid[1] && g2_kind[1] <= KIND_RELOAD) begin
      grant_result_oversize  <= g2_oversize[1];
      grant_result_psn       <= g2_psn[1];
      grant_result_length    <= g2_length[1];
      grant_result_blocks    <= g2_blocks[1];
      grant_result_release   <= g2_release[1];
      grant_result_cct_index <= g2_cct_index[1];
    end else begin
      grant_result_oversize  <= g2_oversize[0];
      grant_result_psn       <= g2_psn[0];
      grant_result_length    <= g2_length[0];
      grant_result_blocks    <= g2_blocks[0];
      grant_result_release   <= g2_release[0];
      grant_result_cct_index <= g2_cct_index[0];
    end
    ring_half <= g2_valid[1] && g2_kind[1] >= KIND_READ;
  end

  assign ring_result_word = {2'b00, last_word[ring_half][61:0]};

  // G3 credit level net of the later grants that already counted down
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] in_flight;
      logic [3:0] net;

      in_flight = 3'd0;
      if (g2_valid[h] && g2_kind[h] == KIND_GRANT && g2_row[h] == g3_row[h]) begin
        in_flight = in_flight + 3'd1;
      end
      if (access_valid[h] && access_kind[h] == KIND_GRANT && access_row[h] == g3_row[h]) begin
        in_flight = in_flight + 3'd1;
      end
      if (grant_hit && grant_qp == {g3_row[h], h[0]}) begin
        in_flight = in_flight + 3'd1;
      end
      net   = (g3_credit_small[h] > {1'b0, in_flight}) ? g3_credit_small[h] - {1'b0, in_flight} : 4'd0;

      result_valid[h]      = g3_valid[h];
      result_row[h]        = g3_row[h];
      result_level[h]      = (net > 4'd7) ? 3'd7 : net[2:0];
      // the zero-delay test runs on the written index at G3, off the read path
      result_zero_delay[h] = g3_no_late_becn[h] && {1'b0, g3_index[h]} < first_nonzero[g3_port[h]]
                             && !zero_delay_clear[g3_port[h]];
    end
  end

  // the macro reads the old word when the address is registered with a
  // write to it, so G2 takes that write from here; the match is found at G1
  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        forward[h] <= g2_valid[h] && access_valid[h] && g2_row[h] == access_row[h];
      end
    end
    last_word <= word_out;
  end

  // Credit lost to the ceiling, in a merge or in a state access. The G2
  // carry is registered as it is and qualified at G3, where a ring write,
  // which replaces the credit, and a slot without an access drop out.
  logic [7:0] merge_clip_seen;
  logic [1:0] carry_seen;
  logic [1:0] g3_keeps_credit;
  logic [1:0] state_clip_seen;

  always_ff @(posedge clk) begin
    carry_seen <= g2_credit_carry;
    for (int h = 0; h < 2; h++) begin
      g3_keeps_credit[h] <= g2_kind[h] != KIND_WRITE;
    end
    if (rst) begin
      merge_clip_seen <= '0;
      state_clip_seen <= '0;
    end else begin
      merge_clip_seen <= merge_clipped;
      state_clip_seen <= carry_seen & g3_valid & g3_keeps_credit;
    end
  end

  assign credit_clipped = merge_clip_seen != 8'd0 || state_clip_seen != 2'd0;

  // pending tables: merge, allocate and consume, all entries in parallel
  function automatic logic [15:0] free_two(input logic [7:0] free);
    logic [7:0] before_one;
    logic [7:0] before_two;
    logic [7:0] first;
    logic [7:0] second;
    for (int e = 0; e < 8; e++) begin
      before_one[e] = 1'b0;
      before_two[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        before_two[e] = before_two[e] | (before_one[j] & free[j]);
        before_one[e] = before_one[e] | free[j];
      end
      first[e]  = free[e] && !before_one[e];
      second[e] = free[e] && before_one[e] && !before_two[e];
    end
    return {second, first};
  endfunction

  logic [7:0]      credit_consumed;
  logic [7:0]      becn_consumed;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      credit_consumed[e] = credit_hit[0][e] || credit_hit[1][e];
      becn_consumed[e]   = becn_hit[0][e] || becn_hit[1][e];
    end
  end

  // where each record goes: its own entry, the entry of the other port's
  // record for the same QP, or a free entry
  logic [1:0]       credit_record;
  logic [1:0]       becn_record;
  logic             same_qp;
  logic [1:0][7:0]  credit_target;
  logic [1:0][7:0]  becn_target;
  logic [1:0]       credit_lost;
  logic [1:0]       becn_lost;

  always_comb begin
    logic [1:0][7:0] credit_match;
    logic [1:0][7:0] becn_match;
    logic [15:0]     credit_free;
    logic [15:0]     becn_free;

    same_qp = record_qp[0] == record_qp[1];
    for (int p = 0; p < 2; p++) begin
      credit_record[p] = record_valid[p] && !record_becn[p];
      becn_record[p]   = record_valid[p] && record_becn[p];
      for (int e = 0; e < 8; e++) begin
        credit_match[p][e] = credit_used[e] && credit_qp[e] == record_qp[p];
        becn_match[p][e]   = becn_used[e] && becn_qp[e] == record_qp[p];
      end
    end
    credit_free = free_two(~credit_used);
    becn_free   = free_two(~becn_used);

    credit_target[0] = !credit_record[0] ? 8'd0 : (credit_match[0] != 8'd0 ? credit_match[0] : credit_free[7:0]);
    becn_target[0]   = !becn_record[0] ? 8'd0 : (becn_match[0] != 8'd0 ? becn_match[0] : becn_free[7:0]);

    if (!credit_record[1]) begin
      credit_target[1] = 8'd0;
    end else if (credit_match[1] != 8'd0) begin
      credit_target[1] = credit_match[1];
    end else if (credit_record[0] && same_qp) begin
      credit_target[1] = credit_target[0];
    end else if (credit_record[0] && credit_match[0] == 8'd0) begin
      credit_target[1] = credit_free[15:8];
    end else begin
      credit_target[1] = credit_free[7:0];
    end

    if (!becn_record[1]) begin
      becn_target[1] = 8'd0;
    end else if (becn_match[1] != 8'd0) begin
      becn_target[1] = becn_match[1];
    end else if (becn_record[0] && same_qp) begin
      becn_target[1] = becn_target[0];
    end else if (becn_record[0] && becn_match[0] == 8'd0) begin
      becn_target[1] = becn_free[15:8];
    end else begin
      becn_target[1] = becn_free[7:0];
    end

    for (int p = 0; p < 2; p++) begin
      credit_lost[p] = credit_record[p] && credit_target[p] == 8'd0;
      becn_lost[p]   = becn_record[p] && becn_target[p] == 8'd0;
    end
  end

  // one addend per entry; two records for one QP share an entry
  logic [16:0] credit_both;
  logic [9:0]  becn_both;

  assign credit_both = {1'b0, record_credit[0]} + {1'b0, record_credit[1]};
  assign becn_both   = {2'b00, ccti_increase[0]} + {2'b00, ccti_increase[1]};

  logic [7:0] credit_keep;
  logic [7:0] becn_keep;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      credit_keep[e] = credit_used[e] && !credit_consumed[e];
      becn_keep[e]   = becn_used[e] && !becn_consumed[e];
    end
  end

  // A sweep step leaves the QP's pending BECN to a later access, so that its
  // G2 lowers the stored index without the raise ahead of it. The step then
  // clears zd, as a BECN arriving at G2 does.
  logic [1:0] becn_held;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic held;

      held = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (becn_keep[e] || becn_target[0][e] || becn_target[1][e]) begin
          if ((becn_keep[e] ? becn_qp[e] : (becn_target[0][e] ? record_qp[0] : record_qp[1])) == {access_row[h], h[0]}) begin
            held = 1'b1;
          end
        end
      end
      becn_held[h] <= access_valid[h] && access_kind[h] == KIND_SWEEP && held;
    end
  end

  // the entries that a G2 read will merge, found at G1 from the tables as
  // they will be after this cycle
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < 8; e++) begin
        logic       credit_next_used;
        logic       becn_next_used;
        logic [7:0] credit_next_qp;
        logic [7:0] becn_next_qp;

        credit_next_used = credit_keep[e] || credit_target[0][e] || credit_target[1][e];
        becn_next_used   = becn_keep[e] || becn_target[0][e] || becn_target[1][e];
        credit_next_qp   = credit_keep[e] ? credit_qp[e] : (credit_target[0][e] ? record_qp[0] : record_qp[1]);
        becn_next_qp     = becn_keep[e] ? becn_qp[e] : (becn_target[0][e] ? record_qp[0] : record_qp[1]);

        credit_hit[h][e] <= !rst && !init_active && access_valid[h] && credit_next_used
                            && credit_next_qp == {access_row[h], h[0]};
        becn_hit[h][e]   <= !rst && !init_active && access_valid[h] && access_kind[h] != KIND_SWEEP
                            && becn_next_used && becn_next_qp == {access_row[h], h[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      credit_used    <= '0;
      becn_used      <= '0;
      record_dropped <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        credit_used[e] <= credit_keep[e] || credit_target[0][e] || credit_target[1][e];
        becn_used[e]   <= becn_keep[e] || becn_target[0][e] || becn_target[1][e];
      end
      record_dropped <= credit_lost | becn_lost;
    end
  end

  // an entry consumed by a read in the cycle a record merges into it keeps only the record
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        credit_sum_clock;
    logic        credit_qp_clock;
    logic        becn_raise_clock;
    logic        becn_qp_clock;
    logic [16:0] credit_addend;
    logic [9:0]  becn_addend;
    logic [17:0] credit_next;
    logic [10:0] becn_next;

    always_comb begin
      case ({credit_target[1][e], credit_target[0][e]})
        2'b01:   credit_addend = {1'b0, record_credit[0]};
        2'b10:   credit_addend = {1'b0, record_credit[1]};
        2'b11:   credit_addend = credit_both;
        default: credit_addend = '0;
      endcase
      case ({becn_target[1][e], becn_target[0][e]})
        2'b01:   becn_addend = {2'b00, ccti_increase[0]};
        2'b10:   becn_addend = {2'b00, ccti_increase[1]};
        2'b11:   becn_addend = becn_both;
        default: becn_addend = '0;
      endcase
      credit_next = (credit_keep[e] ? {2'd0, credit_sum[e]} : 18'd0) + {1'b0, credit_addend};
      becn_next   = (becn_keep[e] ? {2'd0, becn_raise[e]} : 11'd0) + {1'b0, becn_addend};
    end

    // kept as nets of their own, so that the flag can reuse the sum's saturation
    (* keep *) logic credit_written;
    (* keep *) logic credit_saturated;

    assign credit_written   = credit_target[0][e] || credit_target[1][e];
    assign credit_saturated = credit_next[17:16] != 2'd0;
    assign merge_clipped[e] = credit_written && credit_saturated;

    clock_gate u_credit_sum_gate (
      .clock       (clk),
      .enable      (rst || credit_target[0][e] || credit_target[1][e] || credit_consumed[e]),
      .test_enable (scan_en),
      .gated_clock (credit_sum_clock)
    );

    clock_gate u_credit_qp_gate (
      .clock       (clk),
      .enable      (rst || (!credit_keep[e] && (credit_target[0][e] || credit_target[1][e]))),
      .test_enable (scan_en),
      .gated_clock (credit_qp_clock)
    );

    clock_gate u_becn_raise_gate (
      .clock       (clk),
      .enable      (rst || becn_target[0][e] || becn_target[1][e] || becn_consumed[e]),
      .test_enable (scan_en),
      .gated_clock (becn_raise_clock)
    );

    clock_gate u_becn_qp_gate (
      .clock       (clk),
      .enable      (rst || (!becn_keep[e] && (becn_target[0][e] || becn_target[1][e]))),
      .test_enable (scan_en),
      .gated_clock (becn_qp_clock)
    );

    logic [15:0] sum;
    logic [7:0]  credit_owner;
    logic [8:0]  raise;
    logic [7:0]  becn_owner;

    always_ff @(posedge credit_sum_clock) begin
      sum <= credit_saturated ? 16'hffff : credit_next[15:0];
    end

    always_ff @(posedge credit_qp_clock) begin
      credit_owner <= credit_target[0][e] ? record_qp[0] : record_qp[1];
    end

    always_ff @(posedge becn_raise_clock) begin
      raise <= (becn_next[10:9] != 2'd0) ? 9'h1ff : becn_next[8:0];
    end

    always_ff @(posedge becn_qp_clock) begin
      becn_owner <= becn_target[0][e] ? record_qp[0] : record_qp[1];
    end

    assign credit_sum[e] = sum;
    assign credit_qp[e]  = credit_owner;
    assign becn_raise[e] = raise;
    assign becn_qp[e]    = becn_owner;
  end

  // an entry of the record's kind and QP that no access clears now
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      early_pending[p] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (early_becn[p] ? (becn_keep[e] && becn_qp[e] == early_qp[p]) : (credit_keep[e] && credit_qp[e] == early_qp[p])) begin
          early_pending[p] = 1'b1;
        end
      end
    end
  end

  // an entry of the record's kind and QP in the next cycle, one held on or one written now
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      incoming_entry[p] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (incoming_becn[p] ? (becn_keep[e] && becn_qp[e] == incoming_qp[p]) : (credit_keep[e] && credit_qp[e] == incoming_qp[p])) begin
          incoming_entry[p] = 1'b1;
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (record_valid[q] && record_becn[q] == incoming_becn[p] && record_qp[q] == incoming_qp[p] && !credit_lost[q] && !becn_lost[q]) begin
          incoming_entry[p] = 1'b1;
        end
      end
    end
  end

  // Drain requests: the lowest pending entry of each half that no access
  // clears in this cycle, so the next entry drains in the cycle after a
  // drain. Outside the slot of a withheld cycle a drain also passes over a
  // QP with a record in the two cycles before the table, since that record
  // would renew the entry and book a withheld cycle of its own. The table
  // that held more such entries in the cycle before goes first, credit on a
  // tie, so that a burst of each kind drains both tables in turn and neither
  // fills behind the other.
  logic becn_first;
  logic [7:0] credit_ready;
  logic [7:0] becn_ready;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic credit_coming;
      logic becn_coming;

      credit_coming = 1'b0;
      becn_coming   = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if ((early_valid[p] && early_qp[p] == credit_qp[e]) || (incoming_valid[p] && incoming_qp[p] == credit_qp[e])) begin
          credit_coming = 1'b1;
        end
        if ((early_valid[p] && early_qp[p] == becn_qp[e]) || (incoming_valid[p] && incoming_qp[p] == becn_qp[e])) begin
          becn_coming = 1'b1;
        end
      end
      credit_ready[e] = credit_keep[e] && !(credit_coming && !slot_withheld[credit_qp[e][0]]);
      becn_ready[e]   = becn_keep[e] && !(becn_coming && !slot_withheld[becn_qp[e][0]]);
    end
  end

  always_ff @(posedge clk) begin
    int credit_waiting;
    int becn_waiting;

    credit_waiting = 0;
    becn_waiting   = 0;
    for (int e = 0; e < 8; e++) begin
      credit_waiting = credit_waiting + int'(credit_keep[e]);
      becn_waiting   = becn_waiting + int'(becn_keep[e]);
    end
    becn_first <= !rst && becn_waiting > credit_waiting;
  end

  always_comb begin
    int used_count;
    int becn_count_used;

    drain_valid   = '0;
    drain_row     = '0;
    waiting_valid = '0;
    waiting_row   = '0;
    for (int h = 0; h < 2; h++) begin
      logic       credit_found;
      logic       becn_found;
      logic [6:0] credit_row;
      logic [6:0] becn_row;
      logic       credit_any;
      logic       becn_any;
      logic [6:0] credit_any_row;
      logic [6:0] becn_any_row;

      credit_found   = 1'b0;
      becn_found     = 1'b0;
      credit_row     = '0;
      becn_row       = '0;
      credit_any     = 1'b0;
      becn_any       = 1'b0;
      credit_any_row = '0;
      becn_any_row   = '0;
      for (int e = 7; e >= 0; e--) begin
        if (becn_ready[e] && becn_qp[e][0] == h[0]) begin
          becn_found = 1'b1;
          becn_row   = becn_qp[e][7:1];
        end
        if (credit_ready[e] && credit_qp[e][0] == h[0]) begin
          credit_found = 1'b1;
          credit_row   = credit_qp[e][7:1];
        end
        if (becn_keep[e] && becn_qp[e][0] == h[0]) begin
          becn_any     = 1'b1;
          becn_any_row = becn_qp[e][7:1];
        end
        if (credit_keep[e] && credit_qp[e][0] == h[0]) begin
          credit_any     = 1'b1;
          credit_any_row = credit_qp[e][7:1];
        end
      end
      drain_valid[h] = credit_found || becn_found;
      if (becn_found && (becn_first || !credit_found)) begin
        drain_row[h] = becn_row;
      end else begin
        drain_row[h] = credit_row;
      end

      // the drain of a withheld slot, which passes over no QP
      waiting_valid[h] = credit_any || becn_any;
      if (becn_any && (becn_first || !credit_any)) begin
        waiting_row[h] = becn_any_row;
      end else begin
        waiting_row[h] = credit_any_row;
      end
    end

    used_count      = 0;
    becn_count_used = 0;
    for (int e = 0; e < 8; e++) begin
      used_count      = used_count + int'(credit_used[e]);
      becn_count_used = becn_count_used + int'(becn_used[e]);
    end
    table_high = used_count >= TABLE_HIGH || becn_count_used >= TABLE_HIGH;
  end

endmodule
