module config_decode #(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst,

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

  // registers
  logic [4:0] errors;
  logic       waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable       <= '0;
      max_blocks        <= {8'd66, 8'd66};
      holdoff           <= {16'd2048, 16'd2048};
      ccti_timer        <= '0;
      ccti_increase     <= {8'd1, 8'd1};
      ccti_limit        <= {9'd511, 9'd511};
      ccti_min          <= '0;
      errors            <= '0;
      waiting           <= 1'b0;
      command_done      <= 1'b0;
      bank_valid        <= '0;
      table_valid       <= '0;
    end else begin
      logic [4:0] errors_next;

      command_done <= 1'b0;
      bank_valid   <= '0;
      table_valid  <= '0;
      errors_next  = errors;

      if (command_valid) begin
        command_status    <= STATUS_DONE;
        command_read_data <= '0;
        bank_write        <= command_write;
        bank_register     <= command_address[1:0];
        bank_qp           <= command_address[11:4];
        bank_data         <= command_data;
        table_write       <= command_write;
        table_word        <= command_address[6:0];
        table_data        <= command_data;

        if (is_qp) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            bank_valid[b] <= qp_bank == 4'(b);
          end
          waiting <= 1'b1;
        end else if (is_table) begin
          table_valid[command_address[12]] <= 1'b1;
          waiting                          <= 1'b1;
        end else begin
          command_done <= 1'b1;
          if (is_errors) begin
            command_read_data <= {59'd0, errors};
            if (command_write) begin
              errors_next = errors & ~command_data[4:0];
            end
          end else if (is_port) begin
            command_read_data <= {48'd0, max_blocks[port], 7'd0, port_enable[port]};
            if (command_write) begin
              if (port_enable[port] && command_data[15:8] != max_blocks[port]) begin
                command_status <= STATUS_REFUSED;
              end else begin
                port_enable[port] <= command_data[0];
                max_blocks[port]  <= command_data[15:8];
              end
            end
          end else if (is_holdoff) begin
            command_read_data <= {48'd0, holdoff[port]};
            if (command_write) begin
              holdoff[port] <= command_data[15:0];
            end
          end else if (is_congestion) begin
            command_read_data <= {7'd0, ccti_min[port], 7'd0, ccti_limit[port], 8'd0, ccti_increase[port], ccti_timer[port]};
            if (command_write) begin
              ccti_timer[port]    <= command_data[15:0];
              ccti_increase[port] <= command_data[23:16];
              ccti_limit[port]    <= command_data[40:32];
              ccti_min[port]      <= command_data[56:48];
            end
          end else if (is_credit && !command_write) begin
            command_read_data <= credit_read_data[command_address[3]];
          end else begin
            command_status <= STATUS_REFUSED;
          end
        end
      end

      // answers of the banks and tables
      if (waiting && (bank_done != '0 || table_done != '0)) begin
        waiting      <= 1'b0;
        command_done <= 1'b1;
        command_status    <= STATUS_DONE;
        command_read_data <= '0;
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
      end

      // sticky errors, a new error wins over a clear
      errors <= errors_next | {length_error, unknown_record, record_dropped};
    end
  end

endmodule
