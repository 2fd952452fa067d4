module bank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             init_sweep,
  input  logic [7:0]       init_sweep_address,

  input  logic             grant_q_hit,
  input  logic [15:0]      grant_q_high,
  input  logic [15:0]      grant_q_low,
  input  logic             grant_q_reload,
  input  logic [7:0]       grant_q_qp,
  input  logic [3:0]       grant_q_class,

  input  logic [15:0]      class_ok,

  input  logic [1:0][7:0]  max_blocks,
  input  logic [1:0][7:0]  ccti_increase,
  input  logic [1:0][8:0]  ccti_limit,
  input  logic [1:0][8:0]  ccti_min,
  input  logic [1:0][9:0]  first_nonzero,
  input  logic [1:0]       zero_delay_clear,
  input  logic [1:0]       sweep_start,

  input  logic [1:0]       record_valid,
  input  logic [1:0]       record_becn,
  input  logic [1:0][11:0] record_qp,
  input  logic [1:0][15:0] record_credit,
  input  logic [1:0]       early_valid,
  input  logic [1:0]       early_becn,
  input  logic [1:0][11:0] early_qp,

  input  logic [1:0][14:0] delay,

  input  logic             ring_valid,
  input  logic             ring_write,
  input  logic [1:0]       ring_register,
  input  logic [7:0]       ring_qp,
  input  logic [63:0]      ring_data,
  output logic             ring_done,
  output logic [1:0]       ring_status,
  output logic [63:0]      ring_read_data,

  output logic             cand_first_valid,
  output logic [7:0]       cand_first_qp,
  output logic [3:0]       cand_first_class,
  output logic             cand_first_stays,
  output logic             cand_second_valid,
  output logic [7:0]       cand_second_qp,
  output logic [3:0]       cand_second_class,
  output logic             cand_second_stays,

  output logic             reload_valid,
  output logic [7:0]       reload_qp,
  output logic [3:0]       reload_class,

  output logic             g3_valid,
  output logic             g3_descriptor,
  output logic [3:0]       g3_class,
  output logic [8:0]       g3_cct_index,
  output logic [11:0]      g3_qp,
  output logic [63:0]      g3_template,
  output logic [23:0]      g3_psn,
  output logic [12:0]      g3_length,
  output logic             g3_commit,
  output logic [7:0]       g3_blocks,
  output logic [7:0]       g3_release,

  output logic             length_error,
  output logic [1:0]       record_dropped,
  output logic             credit_clipped
);

  localparam logic [2:0] KIND_GRANT  = 3'd0;
  localparam logic [2:0] KIND_RELOAD = 3'd1;
  localparam logic [2:0] KIND_DRAIN  = 3'd2;
  localparam logic [2:0] KIND_SWEEP  = 3'd3;
  localparam logic [2:0] KIND_READ   = 3'd4;
  localparam logic [2:0] KIND_WRITE  = 3'd5;
  localparam logic [2:0] KIND_PORT   = 3'd6;

  localparam logic [1:0] REGISTER_CONTROL  = 2'd0;
  localparam logic [1:0] REGISTER_STATE    = 2'd1;
  localparam logic [1:0] REGISTER_TEMPLATE = 2'd2;
  localparam logic [1:0] REGISTER_TIMER    = 2'd3;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  localparam int RELOAD_DEPTH = 4;
  localparam int WAIT_LIMIT   = 4;

  // the reset sweep, a cycle behind the central counter in every bank
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
    end else begin
      init_active <= init_sweep;
    end
    init_address <= init_sweep_address;
  end

  // grant pipeline of this bank, G0 to G7
  logic       g0_valid;
  logic       g0_grant;
  logic [7:1] stage_valid;
  logic [3:1] stage_reload;
  logic [7:1][7:0] stage_qp;
  logic [7:1][3:0] stage_class;

  assign g0_valid = grant_q_hit;
  assign g0_grant = g0_valid && !grant_q_reload;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], g0_valid};
    end
    stage_reload <= {stage_reload[2:1], grant_q_reload};
    stage_qp     <= {stage_qp[6:1], grant_q_qp};
    stage_class  <= {stage_class[6:1], grant_q_class};
  end

  // records of this bank, registered on arrival from the west edge
  logic [1:0]       local_valid;
  logic [1:0]       local_becn;
  logic [1:0][7:0]  local_qp;
  logic [1:0][15:0] local_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        local_valid[p] <= record_valid[p] && record_qp[p][11:8] == 4'(BANK);
      end
    end
    local_becn   <= record_becn;
    local_credit <= record_credit;
    for (int p = 0; p < 2; p++) begin
      local_qp[p] <= record_qp[p][7:0];
    end
  end

  // ring command held for this bank
  logic        ring_busy;
  logic        ring_write_held;
  logic [1:0]  ring_register_held;
  logic [7:0]  ring_qp_held;
  logic [63:0] ring_data_held;
  logic        ring_enable_pending;
  logic        ring_finish;
  logic [1:0]  ring_finish_status;
  logic [63:0] ring_finish_data;
  logic        ring_state_issued;
  logic        ring_template_issued;
  logic        ring_port_update;
  logic        ring_enabled;
  logic [7:0]  ring_read_qp;
  logic [11:0] control_seen;
  logic        ring_settled;

  // pick unit wiring
  logic [1:0]       becn_in_flight;
  logic             withhold_even;
  logic             withhold_odd;
  logic             expire_valid;
  logic [5:0]       expire_word;
  logic [3:0]       expire_lanes;
  logic             wait_valid;
  logic [15:0]      clear_high;
  logic [15:0]      clear_low;
  logic [1:0]       refresh_valid;
  logic [1:0][6:0]  refresh_row;
  logic [1:0][2:0]  refresh_level;
  logic [1:0]       refresh_zero_delay;
  logic             control_write;
  logic [7:0]       control_qp;
  logic             control_enable;
  logic [3:0]       control_class;
  logic [11:0]      read_control;

  bank_pick u_pick (
    .clk                (clk),
    .rst                (rst),
    .class_ok           (class_ok),
    .grant_hit          (g0_grant),
    .grant_qp           (grant_q_qp),
    .grant_high         (grant_q_high),
    .grant_low          (grant_q_low),
    .withhold_even      (withhold_even),
    .withhold_odd       (withhold_odd),
    .expire_valid       (expire_valid),
    .expire_word        (expire_word),
    .expire_lanes       (expire_lanes),
    .clear_high         (clear_high),
    .clear_low          (clear_low),
    .refresh_valid      (refresh_valid),
    .refresh_row        (refresh_row),
    .refresh_level      (refresh_level),
    .refresh_zero_delay (refresh_zero_delay),
    .becn_valid         (local_valid & local_becn),
    .becn_in_flight     (becn_in_flight),
    .becn_qp            (local_qp),
    .zero_delay_clear   (zero_delay_clear),
    .control_write      (control_write),
    .control_qp         (control_qp),
    .control_enable     (control_enable),
    .control_class      (control_class),
    .read_qp            (ring_read_qp),
    .read_control       (read_control),
    .cand_first_valid   (cand_first_valid),
    .cand_first_qp      (cand_first_qp),
    .cand_first_class   (cand_first_class),
    .cand_first_stays   (cand_first_stays),
    .cand_second_valid  (cand_second_valid),
    .cand_second_qp     (cand_second_qp),
    .cand_second_class  (cand_second_class),
    .cand_second_stays  (cand_second_stays)
  );


  // reload queue, oldest first
  logic [RELOAD_DEPTH-1:0]       queue_valid;
  logic [RELOAD_DEPTH-1:0]       queue_frozen;
  logic [RELOAD_DEPTH-1:0][7:0]  queue_qp;
  logic [RELOAD_DEPTH-1:0][3:0]  queue_class;

  // state accesses per half at G1
  logic [1:0]       access_valid;
  logic [1:0][6:0]  access_row;
  logic [1:0][2:0]  access_kind;
  logic [1:0]       op_issue;
  logic [1:0][2:0]  op_kind;
  logic [1:0][6:0]  op_row;
  logic [1:0]       op_wanted;

  // sweeps per half
  logic [1:0][6:0]  sweep_pointer;
  logic [1:0][1:0]  sweep_running;
  logic [1:0][1:0][8:0] sweep_pending;
  logic [1:0][1:0][8:0] sweep_amount;
  logic [1:0][1:0][6:0] sweep_first;

  // records judged against the tables
  logic [1:0]       early_here;
  logic [1:0]       record_here;
  logic [1:0]       early_pending;
  logic [1:0]       record_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      early_here[p]  = early_valid[p] && early_qp[p][11:8] == 4'(BANK);
      record_here[p] = record_valid[p] && record_qp[p][11:8] == 4'(BANK);
    end
  end

  // drains
  logic [1:0]       drain_valid;
  logic [1:0][6:0]  drain_row;
  logic [1:0]       waiting_valid;
  logic [1:0][6:0]  waiting_row;
  logic [1:0]       slot_withheld;
  logic             table_high;

  // state accesses wait for the control word of the held QP, which the
  // enable of a ring write needs at G2
  logic ring_state_wanted;
  assign ring_state_wanted = ring_settled && (ring_register_held == REGISTER_STATE || ring_port_update) && !ring_state_issued;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic grant_here;
      grant_here = stage_valid[1] && stage_qp[1][0] == h[0];

      op_kind[h] = KIND_SWEEP;
      op_row[h]  = sweep_pointer[h];
      if (ring_state_wanted && ring_qp_held[0] == h[0]) begin
        op_kind[h] = ring_port_update ? KIND_PORT : (ring_write_held ? KIND_WRITE : KIND_READ);
        op_row[h]  = ring_qp_held[7:1];
      end else if (drain_valid[h]) begin
        op_kind[h] = KIND_DRAIN;
        op_row[h]  = drain_row[h];
      end
      op_wanted[h] = (ring_state_wanted && ring_qp_held[0] == h[0]) || drain_valid[h] || sweep_running[h] != 2'd0;
      op_issue[h]  = op_wanted[h] && !grant_here && !init_active;

      access_valid[h] = (stage_valid[1] && stage_qp[1][0] == h[0]) || op_issue[h];
      access_row[h]   = grant_here ? stage_qp[1][7:1] : op_row[h];
      access_kind[h]  = grant_here ? (stage_reload[1] ? KIND_RELOAD : KIND_GRANT) : op_kind[h];
    end
  end

  // sweep ports, tick counts and floors travel with the access to G2
  logic [1:0][1:0]       g2_sweep;
  logic [1:0][1:0][8:0]  g2_sweep_amount;
  logic [1:0][1:0][9:0]  g2_sweep_floor;

  always_ff @(posedge clk) begin
    g2_sweep        <= sweep_running;
    g2_sweep_amount <= sweep_amount;
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 2; p++) begin
        g2_sweep_floor[h][p] <= {1'b0, ccti_min[p]} + {1'b0, sweep_amount[h][p]};
      end
    end
  end

  // sweep pointers
  // A sweep lowers every index by the ticks counted before it began. Ticks
  // during a sweep are counted for the next one, which begins where it ends,
  // so no tick is lost however long a sweep waits for slots. A count of 511
  // takes any index to ccti_min, so the count saturates there.
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      sweep_pointer <= '0;
      sweep_running <= '0;
      sweep_pending <= '0;
      sweep_amount  <= '0;
      sweep_first   <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        logic [6:0] next_pointer;
        logic       stepped;

        stepped      = op_issue[h] && op_kind[h] == KIND_SWEEP;
        next_pointer = sweep_pointer[h] + 7'd1;
        if (stepped) begin
          sweep_pointer[h] <= next_pointer;
        end
        for (int p = 0; p < 2; p++) begin
          logic [9:0] counted;

          counted = {1'b0, sweep_pending[h][p]} + {9'd0, sweep_start[p]};
          if (stepped && sweep_running[h][p] && next_pointer == sweep_first[h][p]) begin
            sweep_running[h][p] <= counted != 10'd0;
            sweep_amount[h][p]  <= counted[9] ? 9'd511 : counted[8:0];
            sweep_pending[h][p] <= '0;
          end else if (sweep_start[p]) begin
            if (sweep_running[h][p]) begin
              sweep_pending[h][p] <= counted[9] ? 9'd511 : counted[8:0];
            end else begin
              sweep_running[h][p] <= 1'b1;
              sweep_amount[h][p]  <= 9'd1;
              sweep_first[h][p]   <= stepped ? next_pointer : sweep_pointer[h];
            end
          end
        end
      end
    end
  end

  // QP state
  logic             grant_result_oversize;
  logic [23:0]      grant_result_psn;
  logic [12:0]      grant_result_length;
  logic [7:0]       grant_result_blocks;
  logic [7:0]       grant_result_release;
  logic [8:0]       grant_result_cct_index;
  logic             ring_result_valid;
  logic [63:0]      ring_result_word;

  qp_state u_state (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .init_active            (init_active),
    .init_row               (init_address[6:0]),
    .access_valid           (access_valid),
    .access_row             (access_row),
    .access_kind            (access_kind),
    .access_data            (ring_data_held[61:0]),
    .grant_hit              (g0_grant),
    .grant_qp               (grant_q_qp),
    .grant_port             (stage_class[2][3]),
    .ring_enabled           (ring_enabled),
    .sweep_active           (g2_sweep),
    .sweep_amount           (g2_sweep_amount),
    .sweep_floor            (g2_sweep_floor),
    .max_blocks             (max_blocks),
    .ccti_increase          (ccti_increase),
    .ccti_limit             (ccti_limit),
    .ccti_min               (ccti_min),
    .first_nonzero          (first_nonzero),
    .record_valid           (local_valid),
    .record_becn            (local_becn),
    .record_qp              (local_qp),
    .record_credit          (local_credit),
    .record_dropped         (record_dropped),
    .early_valid            (early_here),
    .early_becn             (early_becn),
    .early_qp               ({early_qp[1][7:0], early_qp[0][7:0]}),
    .early_pending          (early_pending),
    .incoming_valid         (record_here),
    .incoming_becn          (record_becn),
    .incoming_qp            ({record_qp[1][7:0], record_qp[0][7:0]}),
    .incoming_entry         (record_entry),
    .credit_clipped         (credit_clipped),
    .drain_valid            (drain_valid),
    .drain_row              (drain_row),
    .waiting_valid          (waiting_valid),
    .waiting_row            (waiting_row),
    .slot_withheld          (slot_withheld),
    .table_high             (table_high),
    .zero_delay_clear       (zero_delay_clear),
    .result_valid           (refresh_valid),
    .result_row             (refresh_row),
    .result_level           (refresh_level),
    .result_zero_delay      (refresh_zero_delay),
    .grant_result_oversize  (grant_result_oversize),
    .grant_result_psn       (grant_result_psn),
    .grant_result_length    (grant_result_length),
    .grant_result_blocks    (grant_result_blocks),
    .grant_result_release   (grant_result_release),
    .grant_result_cct_index (grant_result_cct_index),
    .ring_result_valid      (ring_result_valid),
    .ring_result_word       (ring_result_word)
  );

  // templates
  logic [63:0] template_data;
  logic        ring_template_wanted;
  logic        ring_template_taken;
  logic        ring_template_done;
  logic [63:0] ring_template_data;

  assign ring_template_wanted = ring_busy && ring_register_held == REGISTER_TEMPLATE && !ring_template_issued;

  template_store u_template (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_active    (init_active),
    .init_qp        (init_address),
    .grant_valid    (stage_valid[1] && !stage_reload[1]),
    .grant_qp       (stage_qp[1]),
    .grant_template (template_data),
    .ring_valid     (ring_template_wanted),
    .ring_write     (ring_write_held),
    .ring_qp        (ring_qp_held),
    .ring_data      (ring_data_held),
    .ring_taken     (ring_template_taken),
    .ring_done      (ring_template_done),
    .ring_read_data (ring_template_data)
  );

  // timers
  logic                 timer_write;
  logic [14:0]          timer_delay;
  logic                 enable_done;
  logic                 capture_done;
  logic [31:0]          capture_data;
  logic [9:0]           exclude_valid;
  logic [9:0][7:0]      exclude_qp;

  // grants in G0 to G5 and reloads waiting; the lane written last is the
  // timer's own exclusion
  always_comb begin
    exclude_valid[0] = g0_valid;
    exclude_qp[0]    = grant_q_qp;
    for (int s = 1; s <= 5; s++) begin
      exclude_valid[s] = stage_valid[s];
      exclude_qp[s]    = stage_qp[s];
    end
    for (int q = 0; q < RELOAD_DEPTH; q++) begin
      exclude_valid[6 + q] = queue_valid[q];
      exclude_qp[6 + q]    = queue_qp[q];
    end
  end

  timer_bank #(
    .EXCLUDE (10)
  ) u_timer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_word     (init_address[5:0]),
    .reload_valid  (timer_write),
    .reload_qp     (stage_qp[5]),
    .reload_delay  (timer_delay),
    .enable_valid  (ring_enable_pending),
    .enable_qp     (ring_qp_held),
    .enable_done   (enable_done),
    .exclude_valid (exclude_valid),
    .exclude_qp    (exclude_qp),
    .capture_valid (ring_busy && ring_register_held == REGISTER_TIMER && !ring_write_held),
    .capture_qp    (ring_qp_held),
    .capture_done  (capture_done),
    .capture_data  (capture_data),
    .expire_valid  (expire_valid),
    .expire_word   (expire_word),
    .expire_lanes  (expire_lanes)
  );

  // G4 delay registered at G5, then written with expiry = visit + delay
  // the nonzero test is registered with the delay, since the clear of tz
  // it gives is decoded for every QP of the pick
  always_ff @(posedge clk) begin
    if (rst) begin
      timer_write <= 1'b0;
      wait_valid  <= 1'b0;
    end else begin
      timer_write <= stage_valid[4];
      wait_valid  <= stage_valid[4] && delay[stage_class[4][3]] != 15'd0;
    end
    timer_delay <= delay[stage_class[4][3]];
  end

  always_ff @(posedge clk) begin
    ring_enabled <= control_seen[0];
  end

  // G3 to the centre
  logic        g3_gate_enable;
  logic        g3_clock;

  assign g3_gate_enable = rst || (stage_valid[2] && !stage_reload[2]);

  clock_gate u_g3_gate (
    .clock       (clk),
    .enable      (g3_gate_enable),
    .test_enable (scan_en),
    .gated_clock (g3_clock)
  );

  always_ff @(posedge g3_clock) begin
    g3_template <= template_data;
  end

  always_comb begin
    g3_valid      = stage_valid[3];
    g3_descriptor = stage_valid[3] && !stage_reload[3] && !grant_result_oversize;
    g3_commit     = stage_valid[3] && !stage_reload[3];
    g3_class      = stage_class[3];
    g3_cct_index  = grant_result_cct_index;
    g3_qp         = {BANK[3:0], stage_qp[3]};
    g3_psn        = grant_result_psn;
    g3_length     = grant_result_length;
    g3_blocks     = grant_result_blocks;
    g3_release    = grant_result_release;
    length_error  = stage_valid[3] && !stage_reload[3] && grant_result_oversize;
  end

  // withholding: one cycle in eleven per half, and on demand
  logic [3:0]      withhold_phase;
  logic [1:0][2:0] op_waited;
  logic [2:0]      shared_waited;
  logic            shared_wanted;

  // Every record that will take a new entry withholds one grant cycle of its
  // QP's half, from the cycle after the west input register, so that its
  // drain finds a free slot by the time its entry is written. Records beyond
  // one a cycle are booked in the cycles that follow. A record books nothing
  // when its QP's entry of its kind is sure to be held when the record is
  // written: a table entry or the record two ahead that no access of this
  // cycle clears, or the record one ahead, no grant of the QP in grant_q, and
  // no withheld slot next cycle, whose drain passes over no QP. A sweep step
  // or ring access issued next cycle can still clear that entry, so the
  // record is judged again one cycle later, from the tables as the record
  // will find them, and books then if it was passed over. A booked cycle
  // whose slot makes no drain while the half holds an entry is booked again.
  logic [1:0]      early_new;
  logic [1:0]      early_booked;
  logic [1:0]      record_new;
  logic [1:0][3:0] slots_booked;
  logic [1:0][4:0] slots_wanted;
  logic [1:0]      withhold_record;
  logic [1:0][3:0] booked_slot;
  logic [1:0][3:0] withheld_slot;
  logic [1:0]      slot_missed;

  // Accesses of this cycle that clear a QP's entries, from registers where
  // the access mux would be too slow: a record's own QP is passed over by
  // the drain outside a withheld slot, so only the drain of a withheld slot
  // can clear it, and a running sweep is taken to step at its pointer.
  logic [1:0] slot_granted;
  logic [1:0] slot_ring;
  logic [1:0] slot_free;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      slot_granted[h] = stage_valid[1] && stage_qp[1][0] == h[0];
      slot_ring[h]    = ring_state_wanted && ring_qp_held[0] == h[0];
      slot_free[h]    = !slot_granted[h] && !init_active;
    end
  end

  function automatic logic access_clears(input logic [7:0] qp, input logic becn);
    logic h;
    h = qp[0];
    return (slot_granted[h] && stage_qp[1][7:1] == qp[7:1])
           || (slot_free[h] && slot_ring[h] && ring_qp_held[7:1] == qp[7:1])
           || (slot_free[h] && !slot_ring[h] && slot_withheld[h] && waiting_valid[h] && waiting_row[h] == qp[7:1])
           || (slot_free[h] && !slot_ring[h] && !becn && sweep_running[h] != 2'd0 && sweep_pointer[h] == qp[7:1]);
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic held;
      logic ahead;

      held = early_pending[p];
      for (int q = 0; q < 2; q++) begin
        if (local_valid[q] && local_becn[q] == early_becn[p] && local_qp[q] == early_qp[p][7:0]) begin
          held = 1'b1;
        end
      end
      ahead = held && !access_clears(early_qp[p][7:0], early_becn[p]);
      for (int q = 0; q < 2; q++) begin
        if (record_valid[q] && record_becn[q] == early_becn[p] && record_qp[q] == early_qp[p]) begin
          ahead = 1'b1;
        end
      end
      if ((g0_valid && grant_q_qp == early_qp[p][7:0]) || withheld_slot[early_qp[p][0]][2]) begin
        ahead = 1'b0;
      end
      if (p == 1 && early_valid[0] && early_becn[0] == early_becn[1] && early_qp[0] == early_qp[1]) begin
        ahead = 1'b1;
      end
      early_new[p] = early_here[p] && !ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_booked <= '0;
    end else begin
      early_booked <= early_new;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic merges;

      merges = record_entry[p] && !access_clears(record_qp[p][7:0], record_becn[p]);
      if (p == 1 && record_valid[0] && record_becn[0] == record_becn[1] && record_qp[0] == record_qp[1]) begin
        merges = 1'b1;
      end
      record_new[p] = record_here[p] && !early_booked[p] && !merges;
    end
  end

  // the slot of a withheld cycle is the G1 four cycles after its withhold

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      booked_slot   <= '0;
      withheld_slot <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        booked_slot[h]   <= {booked_slot[h][2:0], withhold_record[h]};
        withheld_slot[h] <= {withheld_slot[h][2:0], h == 0 ? withhold_even : withhold_odd};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      slot_withheld[h] = withheld_slot[h][3];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      slot_missed[h] = booked_slot[h][3] && waiting_valid[h] && (!slot_free[h] || slot_ring[h]);
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] arriving;
      logic [1:0] passed;

      for (int p = 0; p < 2; p++) begin
        arriving[p] = early_new[p] && early_qp[p][0] == h[0];
        passed[p]   = record_new[p] && record_qp[p][0] == h[0];
      end
      slots_wanted[h]    = {1'b0, slots_booked[h]} + {4'd0, arriving[0]} + {4'd0, arriving[1]} + {4'd0, passed[0]} + {4'd0, passed[1]}
                           + {4'd0, slot_missed[h]};
      withhold_record[h] = slots_wanted[h] != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      slots_booked <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (slots_wanted[h] > 5'd15) begin
          slots_booked[h] <= 4'd15;
        end else if (withhold_record[h]) begin
          slots_booked[h] <= 4'(slots_wanted[h] - 5'd1);
        end
      end
    end
  end

  assign shared_wanted = ring_template_wanted || ring_enable_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      withhold_phase <= '0;
      op_waited      <= '0;
      shared_waited  <= '0;
    end else begin
      withhold_phase <= (withhold_phase == 4'd10) ? 4'd0 : withhold_phase + 4'd1;
      for (int h = 0; h < 2; h++) begin
        if (!op_wanted[h] || op_issue[h]) begin
          op_waited[h] <= '0;
        end else if (op_waited[h] != 3'd7) begin
          op_waited[h] <= op_waited[h] + 3'd1;
        end
      end
      if (!shared_wanted || ring_template_taken || enable_done) begin
        shared_waited <= '0;
      end else if (shared_waited != 3'd7) begin
        shared_waited <= shared_waited + 3'd1;
      end
    end
  end

  // registered in the pick unit, so P1 starts from flops; a half's fixed
  // cycle gives way to a cycle that records book for the other half, so a
  // bank with ready QPs in both halves keeps one half to grant
  always_comb begin
    withhold_even = (withhold_phase == 4'd10 && !withhold_record[1]) || shared_waited >= 3'(WAIT_LIMIT) || op_waited[0] >= 3'(WAIT_LIMIT)
                    || (table_high && waiting_valid[0]) || withhold_record[0];
    withhold_odd  = (withhold_phase == 4'd4 && !withhold_record[0]) || shared_waited >= 3'(WAIT_LIMIT) || op_waited[1] >= 3'(WAIT_LIMIT)
                    || (table_high && waiting_valid[1]) || withhold_record[1];
  end

  // BECNs that find the QP's last grant past its table read
  logic [1:0] becn_late;
  logic [1:0][3:0] becn_late_class;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic newer;
      logic queued;

      newer  = g0_valid && grant_q_qp == local_qp[p];
      queued = 1'b0;
      becn_late[p]       = 1'b0;
      becn_late_class[p] = stage_class[3];
      if (stage_valid[1] && stage_qp[1] == local_qp[p]) begin
        newer = 1'b1;
      end
      for (int s = 7; s >= 2; s--) begin
        if (stage_valid[s] && stage_qp[s] == local_qp[p]) begin
          becn_late[p]       = 1'b1;
          becn_late_class[p] = stage_class[s];
        end
      end
      for (int q = 0; q < RELOAD_DEPTH; q++) begin
        if (queue_valid[q] && queue_qp[q] == local_qp[p]) begin
          queued = 1'b1;
        end
      end

      // any grant of the QP in G0 to G7 ends with the raised delay, so the pick holds the QP
      becn_in_flight[p] = becn_late[p] || newer;
      becn_late[p]      = becn_late[p] && local_valid[p] && local_becn[p] && !newer && !queued;
    end
  end

  // reload queue
  logic                         queue_pop;
  logic [RELOAD_DEPTH-1:0]      queue_valid_next;
  logic [RELOAD_DEPTH-1:0]      queue_frozen_next;
  logic [RELOAD_DEPTH-1:0][7:0] queue_qp_next;
  logic [RELOAD_DEPTH-1:0][3:0] queue_class_next;

  assign queue_pop = g0_valid && grant_q_reload;

  always_comb begin
    logic froze;

    queue_valid_next  = queue_valid;
    queue_frozen_next = queue_frozen;
    queue_qp_next     = queue_qp;
    queue_class_next  = queue_class;

    froze = 1'b0;
    for (int q = 0; q < RELOAD_DEPTH; q++) begin
      if (queue_valid_next[q] && !queue_frozen_next[q] && !froze && !wait_valid) begin
        froze                = 1'b1;
        queue_frozen_next[q] = 1'b1;
      end
    end

    if (queue_pop) begin
      for (int q = 0; q < RELOAD_DEPTH - 1; q++) begin
        queue_valid_next[q]  = queue_valid_next[q + 1];
        queue_frozen_next[q] = queue_frozen_next[q + 1];
        queue_qp_next[q]     = queue_qp_next[q + 1];
        queue_class_next[q]  = queue_class_next[q + 1];
      end
      queue_valid_next[RELOAD_DEPTH-1] = 1'b0;
    end

    for (int p = 0; p < 2; p++) begin
      logic placed;
      placed = 1'b0;
      if (becn_late[p] && !(p == 1 && becn_late[0] && local_qp[0] == local_qp[1])) begin
        for (int q = 0; q < RELOAD_DEPTH; q++) begin
          if (!queue_valid_next[q] && !placed) begin
            placed               = 1'b1;
            queue_valid_next[q]  = 1'b1;
            queue_frozen_next[q] = 1'b0;
            queue_qp_next[q]     = local_qp[p];
            queue_class_next[q]  = becn_late_class[p];
          end
        end
      end
    end

    if (rst || init_active) begin
      queue_valid_next  = '0;
      queue_frozen_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    queue_valid  <= queue_valid_next;
    queue_frozen <= queue_frozen_next;
    queue_qp     <= queue_qp_next;
    queue_class  <= queue_class_next;
  end

  // tz clears share one port: the G5 write first, then the oldest reload
  // not yet frozen. The QP of the next cycle's clear is predecoded into
  // registers here, so the pick masks it without a decoder on its path.
  always_ff @(posedge clk) begin
    logic       found;
    logic       clear_valid;
    logic [7:0] clear_qp;
    logic       wait_next;

    wait_next   = stage_valid[4] && delay[stage_class[4][3]] != 15'd0;
    found       = 1'b0;
    clear_valid = wait_next;
    clear_qp    = stage_qp[4];
    for (int q = 0; q < RELOAD_DEPTH; q++) begin
      if (queue_valid_next[q] && !queue_frozen_next[q] && !found && !wait_next) begin
        found       = 1'b1;
        clear_valid = 1'b1;
        clear_qp    = queue_qp_next[q];
      end
    end
    for (int k = 0; k < 16; k++) begin
      clear_high[k] <= (clear_valid && clear_qp[7:4] == 4'(k)) || rst;
      clear_low[k]  <= clear_qp[3:0] == 4'(k) || rst;
    end
  end

  always_comb begin
    reload_valid = queue_valid[0];
    reload_qp    = queue_qp[0];
    reload_class = queue_class[0];
  end

  // ring commands
  logic ring_control_write;
  logic ring_control_refused;
  logic ring_enabling;
  logic ring_port_change;
  logic ring_applied;

  // decisions on a control write use the control word read in the cycle before.
  // ring_settled falls with ring_finish, or the cycle after a command ends
  // would issue its state access or control write a second time
  always_ff @(posedge clk) begin
    control_seen <= read_control;
    ring_settled <= ring_busy && !ring_valid && !ring_finish;
  end

  always_comb begin
    logic [3:0] class_written;
    class_written        = {ring_data_held[1], ring_data_held[4:2]};
    ring_control_refused = control_seen[0] && class_written != {control_seen[1], control_seen[4:2]};
    ring_enabling        = !control_seen[0] && ring_data_held[0];
    ring_port_change     = control_seen[1] != ring_data_held[1];
    ring_control_write   = ring_settled && ring_register_held == REGISTER_CONTROL && ring_write_held
                           && !ring_applied && !length_error;

    control_write  = length_error || (ring_control_write && !ring_control_refused);
    control_qp     = length_error ? stage_qp[3] : ring_qp_held;
    control_enable = length_error ? 1'b0 : ring_data_held[0];
    control_class  = length_error ? stage_class[3] : class_written;
  end

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      ring_busy            <= 1'b0;
      ring_state_issued    <= 1'b0;
      ring_template_issued <= 1'b0;
      ring_enable_pending  <= 1'b0;
      ring_port_update     <= 1'b0;
      ring_applied         <= 1'b0;
      ring_finish          <= 1'b0;
      ring_done            <= 1'b0;
    end else begin
      ring_done <= 1'b0;
      if (ring_valid) begin
        ring_busy <= 1'b1;
      end

      if (ring_busy && !ring_finish) begin
        case (ring_register_held)
          // a port change is copied into the state word, then an enable loads the timer
          REGISTER_CONTROL: begin
            ring_finish_status <= STATUS_DONE;
            ring_finish_data   <= ring_data_held;
            if (!ring_write_held) begin
              ring_finish      <= ring_settled;
              ring_finish_data <= {52'd0, control_seen};
            end else if (ring_control_write) begin
              ring_applied <= 1'b1;
              if (ring_control_refused) begin
                ring_finish        <= 1'b1;
                ring_finish_status <= STATUS_REFUSED;
              end else begin
                ring_port_update    <= ring_port_change;
                ring_enable_pending <= ring_enabling;
                ring_finish         <= !ring_port_change && !ring_enabling;
              end
            end else if (ring_port_update) begin
              if (op_issue[ring_qp_held[0]] && ring_state_wanted) begin
                ring_state_issued <= 1'b1;
              end
              if (ring_state_issued && ring_result_valid) begin
                ring_port_update <= 1'b0;
                ring_finish      <= !ring_enable_pending;
              end
            end else if (ring_enable_pending && enable_done) begin
              ring_enable_pending <= 1'b0;
              ring_finish         <= 1'b1;
            end
          end
          REGISTER_STATE: begin
            if (op_issue[ring_qp_held[0]] && ring_state_wanted) begin
              ring_state_issued <= 1'b1;
            end
            if (ring_state_issued && ring_result_valid) begin
              ring_finish        <= 1'b1;
              ring_finish_status <= STATUS_DONE;
              ring_finish_data   <= ring_write_held ? ring_data_held : ring_result_word;
            end
          end
          REGISTER_TEMPLATE: begin
            if (ring_template_taken) begin
              ring_template_issued <= 1'b1;
            end
            if (ring_template_done) begin
              ring_finish        <= 1'b1;
              ring_finish_status <= STATUS_DONE;
              ring_finish_data   <= ring_template_data;
            end
          end
          default: begin
            if (ring_write_held) begin
              ring_finish        <= 1'b1;
              ring_finish_status <= STATUS_REFUSED;
              ring_finish_data   <= ring_data_held;
            end else if (capture_done) begin
              ring_finish        <= 1'b1;
              ring_finish_status <= STATUS_DONE;
              ring_finish_data   <= {32'd0, capture_data};
            end
          end
        endcase
      end

      if (ring_finish) begin
        ring_finish          <= 1'b0;
        ring_busy            <= 1'b0;
        ring_state_issued    <= 1'b0;
        ring_template_issued <= 1'b0;
        ring_applied         <= 1'b0;
        ring_done            <= 1'b1;
      end
    end
  end

  // the command as received and the answer, each clocked when loaded
  logic command_clock;
  logic answer_clock;

  clock_gate u_command_gate (
    .clock       (clk),
    .enable      (rst || (ring_valid && !init_active)),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  clock_gate u_answer_gate (
    .clock       (clk),
    .enable      (rst || ring_finish),
    .test_enable (scan_en),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge command_clock) begin
    ring_write_held    <= ring_write;
    ring_register_held <= ring_register;
    ring_qp_held       <= ring_qp;
    ring_read_qp       <= ring_qp;
    ring_data_held     <= ring_data;
  end

  always_ff @(posedge answer_clock) begin
    ring_status    <= ring_finish_status;
    ring_read_data <= ring_finish_data;
  end

endmodule
