module event_receiver (
  input  logic        clk,
  input  logic        rst,
  input  logic        accept,
  // bits that no record uses are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] west_event,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        west_event_valid,
  output logic        credit_valid,
  output logic [2:0]  credit_vl,
  output logic [11:0] credit_fccl,
  output logic        qp_valid,
  output logic        qp_becn,
  output logic [11:0] qp_number,
  output logic [15:0] qp_credit,
  output logic        unknown_record,
  output logic        early_valid,
  output logic        early_becn,
  output logic [11:0] early_qp,
  input  logic [95:0] blocks_sent_next,
  output logic [95:0] west_blocks_sent
);

  localparam logic [3:0] TYPE_LINK_CREDIT = 4'd1;
  localparam logic [3:0] TYPE_QP_CREDIT   = 4'd2;
  localparam logic [3:0] TYPE_BECN        = 4'd3;

  logic        west_event_valid_q;
  logic [3:0]  west_type;
  logic [2:0]  west_vl;
  logic [11:0] west_qp;
  logic [15:0] west_value;
  logic [3:0]  record_type;
  logic        take;
  logic        take_link;
  logic        take_qp_credit;
  logic        take_becn;

  // west input register
  always_ff @(posedge clk) begin
    if (rst) begin
      west_event_valid_q <= 1'b0;
    end else begin
      west_event_valid_q <= west_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_type  <= west_event[63:60];
    west_vl    <= west_event[58:56];
    west_qp    <= west_event[43:32];
    west_value <= west_event[15:0];
  end

  // decode
  assign record_type    = west_type;
  assign take           = west_event_valid_q & accept;
  assign take_link      = take & (record_type == TYPE_LINK_CREDIT);
  assign take_qp_credit = take & (record_type == TYPE_QP_CREDIT);
  assign take_becn      = take & (record_type == TYPE_BECN);

  // the banks book a drain slot for each QP record a cycle before it is decoded
  assign early_valid = take_qp_credit | take_becn;
  assign early_becn  = take_becn;
  assign early_qp    = west_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid   <= 1'b0;
      qp_valid       <= 1'b0;
      unknown_record <= 1'b0;
    end else begin
      credit_valid   <= take_link;
      qp_valid       <= take_qp_credit | take_becn;
      unknown_record <= take & ~take_link & ~take_qp_credit & ~take_becn;
    end
  end

  // fields change only with a taken record
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_vl   <= '0;
      credit_fccl <= '0;
    end else if (take_link) begin
      credit_vl   <= west_vl;
      credit_fccl <= west_value[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qp_becn   <= 1'b0;
      qp_number <= '0;
      qp_credit <= '0;
    end else if (take_qp_credit | take_becn) begin
      qp_becn   <= take_becn;
      qp_number <= west_qp;
      qp_credit <= take_qp_credit ? west_value : 16'd0;
    end
  end

  // blocks-sent totals at the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      west_blocks_sent <= '0;
    end else begin
      west_blocks_sent <= blocks_sent_next;
    end
  end

endmodule
