module link_credit #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             holdoff_done,
  input  logic             credit_valid,
  input  logic [2:0]       credit_vl,
  input  logic [11:0]      credit_fccl,

  input  logic             grant_valid,
  input  logic [3:0]       grant_class,
  input  logic             commit_valid,
  input  logic [3:0]       commit_class,
  input  logic [7:0]       commit_blocks,
  input  logic [7:0]       commit_release,

  input  logic             accepted_valid,
  input  logic [2:0]       accepted_vl,
  input  logic [7:0]       accepted_blocks,

  input  logic             port_enable,
  input  logic [7:0]       max_blocks,
  input  logic [6:0]       free_entries,

  output logic [7:0]       class_ok,
  output logic [7:0]       class_ok_next,
  output logic [95:0]      blocks_sent_next,

  input  logic [2:0]       read_vl,
  output logic [63:0]      read_word
);

  // room for the grants in flight to land in the skid buffer
  localparam int SKID_MARGIN = 10;

  logic [7:0][11:0] fccl;
  logic [7:0][11:0] committed;
  logic [7:0][11:0] sent;
  logic [7:0][9:0]  reserved;
  logic [7:0][11:0] room;
  logic [7:0]       initialized;

  logic [11:0] max_once;
  logic [11:0] max_twice;
  logic [11:0] max_thrice;
  logic        port_open;

  always_comb begin
    max_once   = {4'd0, max_blocks};
    max_twice  = {3'd0, max_blocks, 1'b0};
    max_thrice = max_once + max_twice;
    port_open  = port_enable && free_entries >= 7'(SKID_MARGIN);
  end

  // a record changes FCCL when it arrives and the room one cycle later
  logic        arrived;
  logic [7:0]  arrive;
  logic        record_valid;
  logic [2:0]  record_vl;
  logic [11:0] record_change;

  always_comb begin
    arrived = credit_valid && holdoff_done;
    for (int v = 0; v < 8; v++) begin
      arrive[v] = arrived && credit_vl == 3'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= arrived;
    end
    record_vl     <= credit_vl;
    record_change <= credit_fccl - fccl[credit_vl];
  end

  // events of this port, at most one of each kind per cycle
  logic [7:0] record;
  logic [7:0] settle;
  logic [7:0] reserve;
  logic [7:0] accept;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      record[v]  = record_valid && record_vl == 3'(v);
      settle[v]  = commit_valid && commit_class == {PORT[0], v[2:0]};
      reserve[v] = grant_valid && grant_class == {PORT[0], v[2:0]};
      accept[v]  = accepted_valid && accepted_vl == 3'(v);
    end
  end

  // shared changes of room = FCCL - committed - reserved, modulo 4096
  logic [11:0] settle_change;
  logic [11:0] both_change;
  logic [11:0] committed_next;
  logic [11:0] sent_next;
  logic [9:0]  reserved_up;
  logic [9:0]  reserved_down;

  always_comb begin
    settle_change  = {4'd0, commit_release};
    both_change    = record_change + settle_change;
    committed_next = committed[commit_class[2:0]] + {4'd0, commit_blocks};
    sent_next      = sent[accepted_vl] + {4'd0, accepted_blocks};
    reserved_up    = reserved[grant_class[2:0]] + {2'd0, max_blocks};
    reserved_down  = reserved[commit_class[2:0]] - {2'd0, max_blocks};
  end

  // the grant in grant_q only picks among precomputed flags; of the spare
  // credit after two and three reservations only the sign is kept
  logic [7:0][11:0] room_next;
  logic [7:0]       ok_next;
  logic [7:0]       ok_after;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic [11:0] settled;
      logic [11:0] spare_once;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [11:0] spare_twice;
      logic [11:0] spare_thrice;
      /* verilator lint_on UNUSEDSIGNAL */
      logic        ready;

      case ({record[v], settle[v]})
        2'b10:   settled = room[v] + record_change;
        2'b01:   settled = room[v] + settle_change;
        2'b11:   settled = room[v] + both_change;
        default: settled = room[v];
      endcase
      spare_once   = settled - max_once;
      spare_twice  = settled - max_twice;
      spare_thrice = settled - max_thrice;

      ready        = port_open && (initialized[v] || record[v]);
      room_next[v] = reserve[v] ? spare_once : settled;
      ok_next[v]   = ready && !(reserve[v] ? spare_twice[11] : spare_once[11]);
      ok_after[v]  = ready && !(reserve[v] ? spare_thrice[11] : spare_twice[11]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      initialized   <= '0;
      class_ok      <= '0;
      class_ok_next <= '0;
    end else begin
      initialized   <= initialized | record;
      class_ok      <= ok_next;
      class_ok_next <= ok_after;
    end
  end

  // per-VL totals, each clocked only when it changes
  for (genvar v = 0; v < 8; v++) begin : g_vl
    logic        fccl_clock;
    logic        room_clock;
    logic        committed_clock;
    logic        sent_clock;
    logic        reserved_clock;
    logic [11:0] fccl_value;
    logic [11:0] room_value;
    logic [11:0] committed_value;
    logic [11:0] sent_value;
    logic [9:0]  reserved_value;

    clock_gate u_fccl_gate (
      .clock       (clk),
      .enable      (rst || arrive[v]),
      .test_enable (scan_en),
      .gated_clock (fccl_clock)
    );

    clock_gate u_room_gate (
      .clock       (clk),
      .enable      (rst || record[v] || settle[v] || reserve[v]),
      .test_enable (scan_en),
      .gated_clock (room_clock)
    );

    clock_gate u_committed_gate (
      .clock       (clk),
      .enable      (rst || settle[v]),
      .test_enable (scan_en),
      .gated_clock (committed_clock)
    );

    clock_gate u_sent_gate (
      .clock       (clk),
      .enable      (rst || accept[v]),
      .test_enable (scan_en),
      .gated_clock (sent_clock)
    );

    clock_gate u_reserved_gate (
      .clock       (clk),
      .enable      (rst || reserve[v] != settle[v]),
      .test_enable (scan_en),
      .gated_clock (reserved_clock)
    );

    always_ff @(posedge fccl_clock) begin
      fccl_value <= rst ? 12'd0 : credit_fccl;
    end

    always_ff @(posedge room_clock) begin
      room_value <= rst ? 12'd0 : room_next[v];
    end

    always_ff @(posedge committed_clock) begin
      committed_value <= rst ? 12'd0 : committed_next;
    end

    always_ff @(posedge sent_clock) begin
      sent_value <= rst ? 12'd0 : sent_next;
    end

    always_ff @(posedge reserved_clock) begin
      reserved_value <= rst ? 10'd0 : (reserve[v] ? reserved_up : reserved_down);
    end

    assign fccl[v]      = fccl_value;
    assign room[v]      = room_value;
    assign committed[v] = committed_value;
    assign sent[v]      = sent_value;
    assign reserved[v]  = reserved_value;
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      blocks_sent_next[12*v +: 12] = sent[v];
    end
    read_word = {initialized[read_vl], 3'd0, 2'd0, reserved[read_vl], 4'd0, sent[read_vl],
                 4'd0, committed[read_vl], 4'd0, fccl[read_vl]};
  end

endmodule
