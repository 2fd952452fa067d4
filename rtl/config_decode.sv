module config_decode #(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        command_valid,
  input  logic                        command_write,
  input  logic [23:0]                 command_address,
  input  logic [63:0]                 command_data,
  output logic                        command_done,
  output logic [1:0]                  command_status,
  output logic [63:0]                 command_read_data,

  output logic                        init_active,
  output logic [7:0]                  init_address,
  output logic                        core_ready,

  output logic [1:0]                  port_enable,
  output logic [1:0][7:0]             max_blocks,
  output logic [1:0]                  holdoff_done,
  output logic [1:0][15:0]            ccti_timer,
  output logic [1:0][7:0]             ccti_increase,
  output logic [1:0][8:0]             ccti_limit,
  output logic [1:0][8:0]             ccti_min,

  input  logic [1:0]                  record_dropped,
  input  logic [1:0]                  unknown_record,
  input  logic                        length_error,
  input  logic                        credit_clipped,

  output logic [NUM_BANKS-1:0]        bank_valid,
  output logic                        bank_write,
  output logic [1:0]                  bank_register,
  output logic [7:0]                  bank_qp,
  output logic [63:0]                 bank_data,
  input  logic [NUM_BANKS-1:0]        bank_done,
  input  logic [NUM_BANKS-1:0][1:0]   bank_status,
  input  logic [NUM_BANKS-1:0][63:0]  bank_read_data,

  output logic [1:0]                  table_valid,
  output logic                        table_write,
  output logic [6:0]                  table_word,
  output logic [63:0]                 table_data,
  input  logic [1:0]                  table_done,
  input  logic [1:0][63:0]            table_read_data,

  output logic [2:0]                  credit_vl,
  input  logic [1:0][63:0]            credit_read_data
);

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // memory clearing after reset
  logic [8:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (!init_count[8]) begin
        init_count <= init_count + 9'd1;
      end
      core_ready <= init_count[8];
    end
  end

  assign init_active  = !init_count[8];
  assign init_address = init_count[7:0];

  // link-credit hold-off, counted from the end of reset
  logic [15:0]      since_reset;
  logic [1:0][15:0] holdoff;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= '0;
    end else if (since_reset != 16'hffff) begin
      since_reset <= since_reset + 16'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      holdoff_done[p] = since_reset >= holdoff[p];
    end
  end

  // address decode
  logic        is_errors;
  logic        is_port;
  logic        is_holdoff;
  logic        is_congestion;
  logic        is_credit;
  logic        is_qp;
  logic        is_table;
  logic        port;
  logic [3:0]  qp_bank;

  always_comb begin
    port          = command_address[0];
    qp_bank       = command_address[15:12];
    is_errors     = command_address == 24'h000002;
    is_port       = command_address[23:1] == 23'h000008;
    is_holdoff    = command_address[23:1] == 23'h00000c;
    is_congestion = command_address[23:1] == 23'h000010;
    is_credit     = command_address[23:4] == 20'h00003;
    is_qp         = command_address[23:16] == 8'h10 && command_address[3:2] == 2'd0 && {28'd0, qp_bank} < NUM_BANKS;
    is_table      = command_address[23:16] == 8'h20 && command_address[15:13] == 3'd0 && command_address[11:7] == 5'd0;
  end

  assign credit_vl = command_address[2:0];

  // control
  logic [5:0] errors;
  logic       waiting;
  logic       answered;
  logic       local_command;
  logic       port_write;
  logic       holdoff_write;
  logic       congestion_write;

  always_comb begin
    answered         = waiting && (bank_done != '0 || table_done != '0);
    local_command    = command_valid && !is_qp && !is_table;
    port_write       = local_command && is_port && command_write
                       && !(port_enable[port] && command_data[15:8] != max_blocks[port]);
    holdoff_write    = local_command && is_holdoff && command_write;
    congestion_write = local_command && is_congestion && command_write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      errors       <= '0;
      waiting      <= 1'b0;
      command_done <= 1'b0;
      bank_valid   <= '0;
      table_valid  <= '0;
    end else begin
      logic [5:0] errors_next;

      errors_next = errors;
      if (local_command && is_errors && command_write) begin
        errors_next = errors & ~command_data[5:0];
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_valid[b] <= command_valid && is_qp && qp_bank == 4'(b);
      end
      for (int p = 0; p < 2; p++) begin
        table_valid[p] <= command_valid && !is_qp && is_table && command_address[12] == p[0];
      end
      command_done <= local_command || answered;
      if (command_valid && (is_qp || is_table)) begin
        waiting <= 1'b1;
      end else if (answered) begin
        waiting <= 1'b0;
      end

      // sticky errors, a new error wins over a clear
      errors <= errors_next | {credit_clipped, length_error, unknown_record, record_dropped};
    end
  end

  // the command held for the banks and tables
  logic command_clock;

  clock_gate u_command_gate (
    .clock       (clk),
    .enable      (rst || command_valid),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    bank_write    <= command_write;
    bank_register <= command_address[1:0];
    bank_qp       <= command_address[11:4];
    bank_data     <= command_data;
    table_word    <= command_address[6:0];
  end

  assign table_write = bank_write;
  assign table_data  = bank_data;

  // the answer
  logic answer_clock;

  clock_gate u_answer_gate (
    .clock       (clk),
    .enable      (rst || command_valid || answered),
    .test_enable (scan_en),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    command_status    <= STATUS_DONE;
    command_read_data <= '0;
    if (!command_valid) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_done[b]) begin
          command_status    <= bank_status[b];
          command_read_data <= bank_read_data[b];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (table_done[p]) begin
          command_read_data <= table_read_data[p];
        end
      end
    end else if (is_errors) begin
      command_read_data <= {58'd0, errors};
    end else if (is_port) begin
      command_read_data <= {48'd0, max_blocks[port], 7'd0, port_enable[port]};
      if (command_write && port_enable[port] && command_data[15:8] != max_blocks[port]) begin
        command_status <= STATUS_REFUSED;
      end
    end else if (is_holdoff) begin
      command_read_data <= {48'd0, holdoff[port]};
    end else if (is_congestion) begin
      command_read_data <= {7'd0, ccti_min[port], 7'd0, ccti_limit[port], 8'd0, ccti_increase[port], ccti_timer[port]};
    end else if (is_credit && !command_write) begin
      command_read_data <= credit_read_data[command_address[3]];
    end else if (!is_qp && !is_table) begin
      command_status <= STATUS_REFUSED;
    end
  end

  // port registers, each port's group clocked by its writes
  for (genvar p = 0; p < 2; p++) begin : g_port_config
    logic port_clock;
    logic holdoff_clock;
    logic congestion_clock;

    clock_gate u_port_gate (
      .clock       (clk),
      .enable      (rst || (port_write && port == p[0])),
      .test_enable (scan_en),
      .gated_clock (port_clock)
    );

    clock_gate u_holdoff_gate (
      .clock       (clk),
      .enable      (rst || (holdoff_write && port == p[0])),
      .test_enable (scan_en),
      .gated_clock (holdoff_clock)
    );

    clock_gate u_congestion_gate (
      .clock       (clk),
      .enable      (rst || (congestion_write && port == p[0])),
      .test_enable (scan_en),
      .gated_clock (congestion_clock)
    );

    logic        enable_value;
    logic [7:0]  max_value;
    logic [15:0] holdoff_value;
    logic [15:0] timer_value;
    logic [7:0]  increase_value;
    logic [8:0]  limit_value;
    logic [8:0]  min_value;

    always_ff @(posedge port_clock) begin
      enable_value <= !rst && command_data[0];
      max_value    <= rst ? 8'd66 : command_data[15:8];
    end

    always_ff @(posedge holdoff_clock) begin
      holdoff_value <= rst ? 16'd2048 : command_data[15:0];
    end

    always_ff @(posedge congestion_clock) begin
      timer_value    <= rst ? 16'd0 : command_data[15:0];
      increase_value <= rst ? 8'd1 : command_data[23:16];
      limit_value    <= rst ? 9'd511 : command_data[40:32];
      min_value      <= rst ? 9'd0 : command_data[56:48];
    end

    assign port_enable[p]   = enable_value;
    assign max_blocks[p]    = max_value;
    assign holdoff[p]       = holdoff_value;
    assign ccti_timer[p]    = timer_value;
    assign ccti_increase[p] = increase_value;
    assign ccti_limit[p]    = limit_value;
    assign ccti_min[p]      = min_value;
  end

  // a clip wins over a clear of bit 5 in the same cycle
  clip_wins_clear : assert property (@(posedge clk) disable iff (rst || $isunknown(rst))
                                     credit_clipped |=> errors[5]);

endmodule
