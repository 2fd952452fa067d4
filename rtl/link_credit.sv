module link_credit #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             holdoff_done,
  input  logic             credit_valid,
  input  logic [2:0]       credit_vl,
  input  logic [11:0]      credit_fccl,

  input  logic             grant_valid,
  input  logic [3:0]       grant_class,
  input  logic             commit_valid,
  input  logic [3:0]       commit_class,
  input  logic [7:0]       commit_blocks,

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

  // room = FCCL - committed - reserved, modulo 4096
  always_ff @(posedge clk) begin
    if (rst) begin
      fccl          <= '0;
      committed     <= '0;
      sent          <= '0;
      reserved      <= '0;
      room          <= '0;
      initialized   <= '0;
      class_ok      <= '0;
      class_ok_next <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        logic        reserve;
        logic        settle;
        logic        record;
        logic [11:0] settled;
        logic [11:0] after_grant;
        logic        ready;
        // only the sign of the spare credit is kept
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] spare_now;
        logic [11:0] spare_next;
        /* verilator lint_on UNUSEDSIGNAL */

        reserve = grant_valid && grant_class == {PORT[0], v[2:0]};
        settle = commit_valid && commit_class == {PORT[0], v[2:0]};
        record  = credit_valid && holdoff_done && credit_vl == 3'(v);

        settled = room[v];
        if (record) begin
          settled = settled + credit_fccl - fccl[v];
          fccl[v] <= credit_fccl;
          initialized[v] <= 1'b1;
        end
        if (settle) begin
          settled      = settled + max_once - {4'd0, commit_blocks};
          committed[v] <= committed[v] + {4'd0, commit_blocks};
        end
        after_grant = settled - max_once;

        case ({reserve, settle})
          2'b10:   reserved[v] <= reserved[v] + {2'd0, max_blocks};
          2'b01:   reserved[v] <= reserved[v] - {2'd0, max_blocks};
          default: reserved[v] <= reserved[v];
        endcase
        room[v] <= reserve ? after_grant : settled;

        // the grant in grant_q only picks among precomputed flags
        ready            = port_open && (initialized[v] || record);
        spare_now        = reserve ? settled - max_twice : settled - max_once;
        spare_next       = reserve ? settled - max_thrice : settled - max_twice;
        class_ok[v]      <= ready && !spare_now[11];
        class_ok_next[v] <= ready && !spare_next[11];

        if (accepted_valid && accepted_vl == 3'(v)) begin
          sent[v] <= sent[v] + {4'd0, accepted_blocks};
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      blocks_sent_next[12*v +: 12] = sent[v];
    end
    read_word = {initialized[read_vl], 3'd0, 2'd0, reserved[read_vl], 4'd0, sent[read_vl],
                 4'd0, committed[read_vl], 4'd0, fccl[read_vl]};
  end

endmodule
