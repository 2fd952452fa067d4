module congestion_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        init_active,
  input  logic [6:0]  init_word,

  input  logic        read_valid,
  input  logic [8:0]  read_index,
  output logic [14:0] delay,

  input  logic [15:0] ccti_timer,
  output logic        sweep_start,

  input  logic        ring_valid,
  input  logic        ring_write,
  input  logic [6:0]  ring_word,
  input  logic [63:0] ring_data,
  output logic        ring_done,
  output logic [63:0] ring_read_data,
  output logic        port_hold,

  output logic [9:0]  first_nonzero,
  output logic        zero_delay_clear
);

  localparam int WAIT_LIMIT = 4;

  logic        ring_busy;
  logic        ring_write_held;
  logic [6:0]  ring_word_held;
  logic [63:0] ring_data_held;
  logic        ring_taken;
  logic        ring_reading;
  logic [2:0]  ring_waited;
  logic [1:0]  lane;
  logic [63:0] table_data;

  // grant reads own the port, the ring takes idle cycles
  assign ring_taken = ring_busy && !read_valid && !init_active;

  sram_1p_128x64 u_cct_ram (
    .clock        (clk),
    .enable       (init_active || read_valid || ring_taken),
    .write_enable (init_active || (ring_taken && ring_write_held)),
    .address      (init_active ? init_word : (read_valid ? read_index[8:2] : ring_word_held)),
    .write_data   (init_active ? 64'd0 : ring_data_held),
    .read_data    (table_data),
    .gate_open    (rst),
    .test_enable  (scan_en)
  );

  always_ff @(posedge clk) begin
    lane <= read_index[1:0];
  end

  assign delay = table_data[16*lane +: 15];

  // ring accesses
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      ring_busy    <= 1'b0;
      ring_reading <= 1'b0;
      ring_done    <= 1'b0;
      ring_waited  <= '0;
    end else begin
      ring_done    <= ring_taken;
      ring_reading <= ring_taken && !ring_write_held;
      if (ring_valid) begin
        ring_busy <= 1'b1;
      end else if (ring_taken) begin
        ring_busy <= 1'b0;
      end
      if (!ring_busy || ring_taken) begin
        ring_waited <= '0;
      end else if (ring_waited != 3'd7) begin
        ring_waited <= ring_waited + 3'd1;
      end
    end
  end

  // the command as received, clocked when loaded
  logic command_clock;

  clock_gate u_command_gate (
    .clock       (clk),
    .enable      (rst || (ring_valid && !init_active)),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    ring_write_held <= ring_write;
    ring_word_held  <= ring_word;
    ring_data_held  <= ring_data;
  end

  assign port_hold      = ring_waited >= 3'(WAIT_LIMIT);
  assign ring_read_data = ring_reading ? table_data : ring_data_held;

  // first nonzero delay, tracked per word on every write and found in two
  // registered steps; the zero-delay clear covers both steps
  logic [127:0]      word_nonzero;
  logic [127:0][1:0] word_first;
  logic [15:0]       group_nonzero;
  logic [15:0][4:0]  group_first;
  logic              written;

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      word_nonzero     <= '0;
      written          <= 1'b0;
      zero_delay_clear <= 1'b0;
    end else begin
      written          <= ring_taken && ring_write_held;
      zero_delay_clear <= (ring_taken && ring_write_held) || written;
      if (ring_taken && ring_write_held) begin
        logic [1:0] first;
        logic       any;
        any   = 1'b0;
        first = 2'd0;
        for (int k = 3; k >= 0; k--) begin
          if (ring_data_held[16*k +: 15] != 15'd0) begin
            any   = 1'b1;
            first = k[1:0];
          end
        end
        word_nonzero[ring_word_held] <= any;
        word_first[ring_word_held]   <= first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      group_nonzero <= '0;
      first_nonzero <= 10'd512;
    end else begin
      for (int g = 0; g < 16; g++) begin
        logic [4:0] first;
        first = '0;
        for (int w = 7; w >= 0; w--) begin
          if (word_nonzero[8*g + w]) begin
            first = {w[2:0], word_first[8*g + w]};
          end
        end
        group_nonzero[g] <= word_nonzero[8*g +: 8] != 8'd0;
        group_first[g]   <= first;
      end
      first_nonzero <= 10'd512;
      for (int g = 15; g >= 0; g--) begin
        if (group_nonzero[g]) begin
          first_nonzero <= {1'b0, g[3:0], group_first[g]};
        end
      end
    end
  end

  // table index timer, counted in visits
  logic [5:0]  visit_phase;
  logic [15:0] visits;

  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      visit_phase <= '0;
      visits      <= '0;
      sweep_start <= 1'b0;
    end else begin
      visit_phase <= visit_phase + 6'd1;
      sweep_start <= 1'b0;
      if (ccti_timer == 16'd0) begin
        visits <= '0;
      end else if (visit_phase == 6'd63) begin
        if (visits + 16'd1 >= ccti_timer) begin
          visits      <= '0;
          sweep_start <= 1'b1;
        end else begin
          visits <= visits + 16'd1;
        end
      end
    end
  end

endmodule
