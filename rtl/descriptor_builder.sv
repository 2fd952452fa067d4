module descriptor_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [63:0]  write_template,
  input  logic [23:0]  write_psn,
  input  logic [12:0]  write_length,
  input  logic [11:0]  write_qp,
  input  logic [2:0]   write_vl,
  output logic [6:0]   free_entries,
  output logic         accepted_valid,
  output logic [2:0]   accepted_vl,
  output logic [7:0]   accepted_blocks,
  output logic [127:0] east_desc,
  output logic         east_valid,
  input  logic         east_stall
);

  localparam int DEPTH = 64;

  logic         merge_clock;
  logic         merge_valid;
  logic [7:0]   merge_blocks;
  logic [123:0] merge_desc;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         east_stall_q;
  logic         read_fire;
  logic         read_valid;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic [127:0] read_desc;
  logic         east_clock;

  // merge stage
  assign merge_blocks = 8'(({1'b0, write_length} + 14'd63) >> 6);

  clock_gate u_merge_gate (
    .clock       (clk),
    .enable      (write_valid | rst),
    .test_enable (scan_en),
    .gated_clock (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_desc <= {merge_blocks, write_vl, write_qp, write_length, write_psn, write_template};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= write_valid;
    end
  end

  // skid buffer
  sram_2clk_64x64 u_skid_low (
    .read_clock    (clk),
    .read_enable   (read_fire),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_low),
    .write_clock   (clk),
    .write_enable  (merge_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (merge_desc[63:0]),
    .write_mask    ({64{1'b1}}),
    .gate_open     (rst),
    .test_enable   (scan_en)
  );

  sram_2clk_64x64 u_skid_high (
    .read_clock    (clk),
    .read_enable   (read_fire),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_high),
    .write_clock   (clk),
    .write_enable  (merge_valid),
    .write_address (write_pointer[5:0]),
    .write_data    ({4'b0, merge_desc[123:64]}),
    .write_mask    ({64{1'b1}}),
    .gate_open     (rst),
    .test_enable   (scan_en)
  );

  assign read_desc = {read_high, read_low};

  // pointers carry a wrap bit, so equal pointers mean an empty buffer
  assign read_fire = (write_pointer != read_pointer) & ~east_stall_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      east_stall_q  <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(merge_valid);
      read_pointer  <= read_pointer + 7'(read_fire);
      east_stall_q  <= east_stall;
      read_valid    <= read_fire;
    end
  end

  // free entries count a descriptor from its write_valid cycle, so the
  // merge register's entry is already taken when the core sees the count
  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= 7'(DEPTH);
    end else begin
      free_entries <= free_entries - 7'(write_valid) + 7'(read_fire);
    end
  end

  // east port
  clock_gate u_east_gate (
    .clock       (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gated_clock (east_clock)
  );

  always_ff @(posedge east_clock) begin
    if (rst) begin
      east_desc       <= '0;
      accepted_vl     <= '0;
      accepted_blocks <= '0;
    end else begin
      east_desc       <= read_desc;
      accepted_vl     <= read_desc[115:113];
      accepted_blocks <= read_desc[123:116];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid     <= 1'b0;
      accepted_valid <= 1'b0;
    end else begin
      east_valid     <= read_valid;
      accepted_valid <= read_valid;
    end
  end

  // the core masks the port early enough that no write meets a full buffer;
  // off while rst is unknown, before the reset synchronizer has filled
  skid_no_overflow : assert property (@(posedge clk) disable iff (rst || $isunknown(rst))
                                      !(write_valid && free_entries == 7'd0));

endmodule
