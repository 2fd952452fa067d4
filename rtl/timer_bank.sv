module timer_bank #(
  parameter int EXCLUDE = 11
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     init_active,
  input  logic [5:0]               init_word,

  input  logic                     reload_valid,
  input  logic [7:0]               reload_qp,
  input  logic [14:0]              reload_delay,

  input  logic                     enable_valid,
  input  logic [7:0]               enable_qp,
  output logic                     enable_done,

  input  logic [EXCLUDE-1:0]       exclude_valid,
  input  logic [EXCLUDE-1:0][7:0]  exclude_qp,

  input  logic                     capture_valid,
  input  logic [7:0]               capture_qp,
  output logic                     capture_done,
  output logic [31:0]              capture_data,

  output logic                     expire_valid,
  output logic [5:0]               expire_word,
  output logic [3:0]               expire_lanes
);

  logic [5:0]  pointer;
  logic [15:0] visit;
  logic        read_valid;
  logic [5:0]  read_word;
  logic [15:0] read_visit;
  logic [63:0] read_data;

  // scan, one word per cycle, one visit per pass
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      pointer    <= '0;
      visit      <= '0;
      read_valid <= 1'b0;
    end else begin
      pointer    <= pointer + 6'd1;
      read_valid <= 1'b1;
      if (pointer == 6'd63) begin
        visit <= visit + 16'd1;
      end
    end
    read_word  <= pointer;
    read_visit <= visit;
  end

  // write port: sweep, then the grant pipeline, then enables
  logic        write_enable;
  logic [5:0]  write_word;
  logic [1:0]  write_lane;
  logic [15:0] write_expiry;
  logic [63:0] write_mask;

  always_comb begin
    write_enable = init_active || reload_valid || enable_valid;
    enable_done  = enable_valid && !init_active && !reload_valid;
    if (init_active) begin
      write_word   = init_word;
      write_lane   = 2'd0;
      write_expiry = 16'd0;
    end else if (reload_valid) begin
      write_word   = reload_qp[7:2];
      write_lane   = reload_qp[1:0];
      write_expiry = visit + {1'b0, reload_delay};
    end else begin
      write_word   = enable_qp[7:2];
      write_lane   = enable_qp[1:0];
      write_expiry = visit;
    end
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[16*lane +: 16] = {16{init_active || write_lane == 2'(lane)}};
    end
  end

  // The read clock runs on every cycle, because the scan reads a word on
  // every cycle outside the reset sweep.
  sram_2clk_64x64 #(
    .GATE_READ_CLOCK (1'b0)
  ) u_ram (
    .read_clock    (clk),
    .read_enable   (!init_active),
    .read_address  (pointer),
    .read_data     (read_data),
    .write_clock   (clk),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    ({4{write_expiry}}),
    .write_mask    (write_mask),
    .gate_open     (rst),
    .test_enable   (scan_en)
  );

  // the word that arrives was read at the edge of the last write, so it
  // holds the lane from before that write
  logic       written;
  logic [5:0] written_word;
  logic [3:0] written_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= write_enable && !init_active;
    end
    written_word <= write_word;
    for (int lane = 0; lane < 4; lane++) begin
      written_lanes[lane] <= write_lane == 2'(lane);
    end
  end

  // expiry test in the cycle the word arrives
  always_comb begin
    logic [3:0] excluded;

    excluded = (written && written_word == read_word) ? written_lanes : 4'd0;
    for (int x = 0; x < EXCLUDE; x++) begin
      if (exclude_valid[x] && exclude_qp[x][7:2] == read_word) begin
        excluded[exclude_qp[x][1:0]] = 1'b1;
      end
    end

    expire_valid = read_valid && !init_active;
    expire_word  = read_word;
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] remaining;

      remaining          = read_data[16*lane +: 16] - read_visit;
      expire_lanes[lane] = (remaining[15] || remaining == 16'd0) && !excluded[lane];
    end
  end

  // register reads of a lane ride on the scan
  always_comb begin
    capture_done = capture_valid && read_valid && !init_active && read_word == capture_qp[7:2];
    capture_data = {visit, read_data[16*capture_qp[1:0] +: 16]};
  end

endmodule
