module bawku_tg #(
  parameter int NUM_BANKS = 2
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  output logic [127:0] east0_desc,
  output logic         east0_valid,
  input  logic         east0_stall,
  output logic [127:0] east1_desc,
  output logic         east1_valid,
  input  logic         east1_stall,

  input  logic [63:0]  west0_event,
  input  logic         west0_event_valid,
  output logic [95:0]  west0_blocks_sent,
  input  logic [63:0]  west1_event,
  input  logic         west1_event_valid,
  output logic [95:0]  west1_blocks_sent,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_strobe,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_strobe
);

  // clocks
  logic core_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .clock0 (core_clk),
    .clock1 (scan_clk),
    .select (test_mode),
    .clock  (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .clock0 (ring_clk),
    .clock1 (scan_clk),
    .select (test_mode),
    .clock  (ring_clock)
  );

  // each reset into both domains
  logic core_rst;
  logic core_rst_in_ring;
  logic ring_rst;
  logic ring_rst_in_core;
  logic core_side_rst;
  logic ring_side_rst;

  reset_sync u_core_reset_sync (
    .clock         (core_clock),
    .reset_n_async (core_rst_n),
    .reset         (core_rst)
  );

  reset_sync u_core_reset_sync_ring (
    .clock         (ring_clock),
    .reset_n_async (core_rst_n),
    .reset         (core_rst_in_ring)
  );

  reset_sync u_ring_reset_sync (
    .clock         (ring_clock),
    .reset_n_async (ring_rst_n),
    .reset         (ring_rst)
  );

  reset_sync u_ring_reset_sync_core (
    .clock         (core_clock),
    .reset_n_async (ring_rst_n),
    .reset         (ring_rst_in_core)
  );

  assign core_side_rst = core_rst || ring_rst_in_core;
  assign ring_side_rst = ring_rst || core_rst_in_ring;

  assign scan_out = '0;

  // register ring
  logic        core_ready;
  logic        command_valid;
  logic        command_write;
  logic [23:0] command_address;
  logic [63:0] command_data;
  logic        command_done;
  logic [1:0]  command_status;
  logic [63:0] command_read_data;

  ring_node #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ring_node (
    .ring_clk          (ring_clock),
    .ring_rst          (ring_rst),
    .ring_side_rst     (ring_side_rst),
    .core_clk          (core_clock),
    .core_side_rst     (core_side_rst),
    .ring_in_data      (ring_in_data),
    .ring_in_strobe    (ring_in_strobe),
    .ring_out_data     (ring_out_data),
    .ring_out_strobe   (ring_out_strobe),
    .core_ready        (core_ready),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_status    (command_status),
    .command_read_data (command_read_data)
  );

  logic                       init_active;
  logic [7:0]                 init_address;
  logic [1:0]                 port_enable;
  logic [1:0][7:0]            max_blocks;
  logic [1:0]                 holdoff_done;
  logic [1:0][15:0]           ccti_timer;
  logic [1:0][7:0]            ccti_increase;
  logic [1:0][8:0]            ccti_limit;
  logic [1:0][8:0]            ccti_min;
  logic [1:0]                 record_dropped;
  logic [1:0]                 unknown_record;
  logic                       length_error;
  logic                       credit_clipped;
  logic [NUM_BANKS-1:0]       bank_ring_valid;
  logic                       bank_ring_write;
  logic [1:0]                 bank_ring_register;
  logic [7:0]                 bank_ring_qp;
  logic [63:0]                bank_ring_data;
  logic [NUM_BANKS-1:0]       bank_ring_done;
  logic [NUM_BANKS-1:0][1:0]  bank_ring_status;
  logic [NUM_BANKS-1:0][63:0] bank_ring_read_data;
  logic [1:0]                 table_ring_valid;
  logic                       table_ring_write;
  logic [6:0]                 table_ring_word;
  logic [63:0]                table_ring_data;
  logic [1:0]                 table_ring_done;
  logic [1:0][63:0]           table_ring_read_data;
  logic [2:0]                 credit_read_vl;
  logic [1:0][63:0]           credit_read_word;

  config_decode #(
    .NUM_BANKS (NUM_BANKS)
  ) u_config (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_status    (command_status),
    .command_read_data (command_read_data),
    .init_active       (init_active),
    .init_address      (init_address),
    .core_ready        (core_ready),
    .port_enable       (port_enable),
    .max_blocks        (max_blocks),
    .holdoff_done      (holdoff_done),
    .ccti_timer        (ccti_timer),
    .ccti_increase     (ccti_increase),
    .ccti_limit        (ccti_limit),
    .ccti_min          (ccti_min),
    .record_dropped    (record_dropped),
    .unknown_record    (unknown_record),
    .length_error      (length_error),
    .credit_clipped    (credit_clipped),
    .bank_valid        (bank_ring_valid),
    .bank_write        (bank_ring_write),
    .bank_register     (bank_ring_register),
    .bank_qp           (bank_ring_qp),
    .bank_data         (bank_ring_data),
    .bank_done         (bank_ring_done),
    .bank_status       (bank_ring_status),
    .bank_read_data    (bank_ring_read_data),
    .table_valid       (table_ring_valid),
    .table_write       (table_ring_write),
    .table_word        (table_ring_word),
    .table_data        (table_ring_data),
    .table_done        (table_ring_done),
    .table_read_data   (table_ring_read_data),
    .credit_vl         (credit_read_vl),
    .credit_read_data  (credit_read_word)
  );

  // grant register
  logic        grant_q_valid;
  logic        grant_q_reload;
  logic [NUM_BANKS-1:0] grant_q_hit;
  logic [NUM_BANKS-1:0][15:0] grant_q_high;
  logic [NUM_BANKS-1:0][15:0] grant_q_low;
  logic [7:0]  grant_q_qp;
  logic [3:0]  grant_q_class;
  logic [15:0] class_ok;
  logic [15:0] class_ok_next;
  logic [1:0]  port_hold;

  // per port
  logic [1:0]        credit_valid;
  logic [1:0][2:0]   credit_vl;
  logic [1:0][11:0]  credit_fccl;
  logic [1:0]        record_valid;
  logic [1:0]        record_becn;
  logic [1:0][11:0]  record_qp;
  logic [1:0][15:0]  record_credit;
  logic [1:0]        early_valid;
  logic [1:0]        early_becn;
  logic [1:0][11:0]  early_qp;
  logic [1:0][95:0]  blocks_sent_next;
  logic [1:0][95:0]  blocks_sent;
  logic [1:0][14:0]  delay;
  logic [1:0][9:0]   first_nonzero;
  logic [1:0]        zero_delay_clear;
  logic [1:0]        sweep_start;
  logic [1:0][6:0]   free_entries;
  logic [1:0]        accepted_valid;
  logic [1:0][2:0]   accepted_vl;
  logic [1:0][7:0]   accepted_blocks;
  logic [1:0][127:0] east_desc;
  logic [1:0]        east_valid;
  logic [1:0]        east_stall;
  logic [1:0][63:0]  west_event;
  logic [1:0]        west_event_valid;

  assign east_stall       = {east1_stall, east0_stall};
  assign west_event       = {west1_event, west0_event};
  assign west_event_valid = {west1_event_valid, west0_event_valid};
  assign east0_desc        = east_desc[0];
  assign east0_valid       = east_valid[0];
  assign east1_desc        = east_desc[1];
  assign east1_valid       = east_valid[1];
  assign west0_blocks_sent = blocks_sent[0];
  assign west1_blocks_sent = blocks_sent[1];

  // G3 collection and G4 descriptor
  logic [1:0]  table_read;
  logic [8:0]  table_index;
  logic        commit_valid;
  logic [3:0]  commit_class;
  logic [7:0]  commit_blocks;
  logic [7:0]  commit_release;
  logic [1:0]  write_valid;
  logic [63:0] write_template;
  logic [23:0] write_psn;
  logic [12:0] write_length;
  logic [11:0] write_qp;
  logic [2:0]  write_vl;

  for (genvar p = 0; p < 2; p++) begin : g_port
    event_receiver u_event (
      .clk              (core_clock),
      .rst              (core_rst),
      .accept           (core_ready),
      .west_event       (west_event[p]),
      .west_event_valid (west_event_valid[p]),
      .credit_valid     (credit_valid[p]),
      .credit_vl        (credit_vl[p]),
      .credit_fccl      (credit_fccl[p]),
      .qp_valid         (record_valid[p]),
      .qp_becn          (record_becn[p]),
      .qp_number        (record_qp[p]),
      .qp_credit        (record_credit[p]),
      .unknown_record   (unknown_record[p]),
      .early_valid      (early_valid[p]),
      .early_becn       (early_becn[p]),
      .early_qp         (early_qp[p]),
      .blocks_sent_next (blocks_sent_next[p]),
      .west_blocks_sent (blocks_sent[p])
    );

    link_credit #(
      .PORT (p)
    ) u_link_credit (
      .clk              (core_clock),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .holdoff_done     (holdoff_done[p]),
      .credit_valid     (credit_valid[p]),
      .credit_vl        (credit_vl[p]),
      .credit_fccl      (credit_fccl[p]),
      .grant_valid      (grant_q_valid && !grant_q_reload),
      .grant_class      (grant_q_class),
      .commit_valid     (commit_valid),
      .commit_class     (commit_class),
      .commit_blocks    (commit_blocks),
      .commit_release   (commit_release),
      .accepted_valid   (accepted_valid[p]),
      .accepted_vl      (accepted_vl[p]),
      .accepted_blocks  (accepted_blocks[p]),
      .port_enable      (port_enable[p]),
      .max_blocks       (max_blocks[p]),
      .free_entries     (free_entries[p]),
      .class_ok         (class_ok[8*p +: 8]),
      .class_ok_next    (class_ok_next[8*p +: 8]),
      .blocks_sent_next (blocks_sent_next[p]),
      .read_vl          (credit_read_vl),
      .read_word        (credit_read_word[p])
    );

    congestion_unit u_congestion (
      .clk              (core_clock),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .init_active      (init_active),
      .init_word        (init_address[6:0]),
      .read_valid       (table_read[p]),
      .read_index       (table_index),
      .delay            (delay[p]),
      .ccti_timer       (ccti_timer[p]),
      .sweep_start      (sweep_start[p]),
      .ring_valid       (table_ring_valid[p]),
      .ring_write       (table_ring_write),
      .ring_word        (table_ring_word),
      .ring_data        (table_ring_data),
      .ring_done        (table_ring_done[p]),
      .ring_read_data   (table_ring_read_data[p]),
      .port_hold        (port_hold[p]),
      .first_nonzero    (first_nonzero[p]),
      .zero_delay_clear (zero_delay_clear[p])
    );

    descriptor_builder u_descriptor (
      .clk             (core_clock),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .write_valid     (write_valid[p]),
      .write_template  (write_template),
      .write_psn       (write_psn),
      .write_length    (write_length),
      .write_qp        (write_qp),
      .write_vl        (write_vl),
      .free_entries    (free_entries[p]),
      .accepted_valid  (accepted_valid[p]),
      .accepted_vl     (accepted_vl[p]),
      .accepted_blocks (accepted_blocks[p]),
      .east_desc       (east_desc[p]),
      .east_valid      (east_valid[p]),
      .east_stall      (east_stall[p])
    );
  end

  // banks
  logic [NUM_BANKS-1:0]        cand_first_valid;
  logic [NUM_BANKS-1:0][7:0]   cand_first_qp;
  logic [NUM_BANKS-1:0][3:0]   cand_first_class;
  logic [NUM_BANKS-1:0]        cand_first_stays;
  logic [NUM_BANKS-1:0]        cand_second_valid;
  logic [NUM_BANKS-1:0][7:0]   cand_second_qp;
  logic [NUM_BANKS-1:0][3:0]   cand_second_class;
  logic [NUM_BANKS-1:0]        cand_second_stays;
  logic [NUM_BANKS-1:0]        reload_valid;
  logic [NUM_BANKS-1:0][7:0]   reload_qp;
  logic [NUM_BANKS-1:0][3:0]   reload_class;
  logic [NUM_BANKS-1:0]        g3_valid;
  logic [NUM_BANKS-1:0]        g3_descriptor;
  logic [NUM_BANKS-1:0][3:0]   g3_class;
  logic [NUM_BANKS-1:0][8:0]   g3_cct_index;
  logic [NUM_BANKS-1:0][11:0]  g3_qp;
  logic [NUM_BANKS-1:0][63:0]  g3_template;
  logic [NUM_BANKS-1:0][23:0]  g3_psn;
  logic [NUM_BANKS-1:0][12:0]  g3_length;
  logic [NUM_BANKS-1:0]        g3_commit;
  logic [NUM_BANKS-1:0][7:0]   g3_blocks;
  logic [NUM_BANKS-1:0][7:0]   g3_release;
  logic [NUM_BANKS-1:0]        bank_length_error;
  logic [NUM_BANKS-1:0][1:0]   bank_record_dropped;
  logic [NUM_BANKS-1:0]        bank_credit_clipped;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bank #(
      .BANK (b)
    ) u_bank (
      .clk               (core_clock),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .init_sweep         (init_active),
      .init_sweep_address (init_address),
      .grant_q_hit       (grant_q_hit[b]),
      .grant_q_high      (grant_q_high[b]),
      .grant_q_low       (grant_q_low[b]),
      .grant_q_reload    (grant_q_reload),
      .grant_q_qp        (grant_q_qp),
      .grant_q_class     (grant_q_class),
      .class_ok          (class_ok),
      .max_blocks        (max_blocks),
      .ccti_increase     (ccti_increase),
      .ccti_limit        (ccti_limit),
      .ccti_min          (ccti_min),
      .first_nonzero     (first_nonzero),
      .zero_delay_clear  (zero_delay_clear),
      .sweep_start       (sweep_start),
      .record_valid      (record_valid),
      .record_becn       (record_becn),
      .record_qp         (record_qp),
      .record_credit     (record_credit),
      .early_valid       (early_valid),
      .early_becn        (early_becn),
      .early_qp          (early_qp),
      .delay             (delay),
      .ring_valid        (bank_ring_valid[b]),
      .ring_write        (bank_ring_write),
      .ring_register     (bank_ring_register),
      .ring_qp           (bank_ring_qp),
      .ring_data         (bank_ring_data),
      .ring_done         (bank_ring_done[b]),
      .ring_status       (bank_ring_status[b]),
      .ring_read_data    (bank_ring_read_data[b]),
      .cand_first_valid  (cand_first_valid[b]),
      .cand_first_qp     (cand_first_qp[b]),
      .cand_first_class  (cand_first_class[b]),
      .cand_first_stays  (cand_first_stays[b]),
      .cand_second_valid (cand_second_valid[b]),
      .cand_second_qp    (cand_second_qp[b]),
      .cand_second_class (cand_second_class[b]),
      .cand_second_stays (cand_second_stays[b]),
      .reload_valid      (reload_valid[b]),
      .reload_qp         (reload_qp[b]),
      .reload_class      (reload_class[b]),
      .g3_valid          (g3_valid[b]),
      .g3_descriptor     (g3_descriptor[b]),
      .g3_class          (g3_class[b]),
      .g3_cct_index      (g3_cct_index[b]),
      .g3_qp             (g3_qp[b]),
      .g3_template       (g3_template[b]),
      .g3_psn            (g3_psn[b]),
      .g3_length         (g3_length[b]),
      .g3_commit         (g3_commit[b]),
      .g3_blocks         (g3_blocks[b]),
      .g3_release        (g3_release[b]),
      .length_error      (bank_length_error[b]),
      .record_dropped    (bank_record_dropped[b]),
      .credit_clipped    (bank_credit_clipped[b])
    );
  end

  always_comb begin
    length_error   = |bank_length_error;
    credit_clipped = |bank_credit_clipped;
    record_dropped = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      record_dropped = record_dropped | bank_record_dropped[b];
    end
  end

  grant_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_grant_arbiter (
    .clk               (core_clock),
    .rst               (core_rst),
    .cand_first_valid  (cand_first_valid),
    .cand_first_qp     (cand_first_qp),
    .cand_first_class  (cand_first_class),
    .cand_first_stays  (cand_first_stays),
    .cand_second_valid (cand_second_valid),
    .cand_second_qp    (cand_second_qp),
    .cand_second_class (cand_second_class),
    .cand_second_stays (cand_second_stays),
    .reload_valid      (reload_valid),
    .reload_qp         (reload_qp),
    .reload_class      (reload_class),
    .class_ok          (class_ok),
    .class_ok_next     (class_ok_next),
    .port_hold         (port_hold),
    .grant_q_valid     (grant_q_valid),
    .grant_q_reload    (grant_q_reload),
    .grant_q_hit       (grant_q_hit),
    .grant_q_high      (grant_q_high),
    .grant_q_low       (grant_q_low),
    .grant_q_qp        (grant_q_qp),
    .grant_q_class     (grant_q_class)
  );

  grant_collect #(
    .NUM_BANKS (NUM_BANKS)
  ) u_grant_collect (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .g3_valid       (g3_valid),
    .g3_descriptor  (g3_descriptor),
    .g3_commit      (g3_commit),
    .g3_class       (g3_class),
    .g3_cct_index   (g3_cct_index),
    .g3_qp          (g3_qp),
    .g3_template    (g3_template),
    .g3_psn         (g3_psn),
    .g3_length      (g3_length),
    .g3_blocks      (g3_blocks),
    .g3_release     (g3_release),
    .table_read     (table_read),
    .table_index    (table_index),
    .commit_valid   (commit_valid),
    .commit_class   (commit_class),
    .commit_blocks  (commit_blocks),
    .commit_release (commit_release),
    .write_valid    (write_valid),
    .write_template (write_template),
    .write_psn      (write_psn),
    .write_length   (write_length),
    .write_qp       (write_qp),
    .write_vl       (write_vl)
  );

endmodule
