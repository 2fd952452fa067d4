module template_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        init_active,
  input  logic [7:0]  init_qp,

  input  logic        grant_valid,
  input  logic [7:0]  grant_qp,
  output logic [63:0] grant_template,

  input  logic        ring_valid,
  input  logic        ring_write,
  input  logic [7:0]  ring_qp,
  input  logic [63:0] ring_data,
  output logic        ring_taken,
  output logic        ring_done,
  output logic [63:0] ring_read_data
);

  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic        ring_reading;

  // grants own the port, the ring takes idle cycles
  always_comb begin
    ring_taken   = ring_valid && !grant_valid && !init_active;
    enable       = init_active || grant_valid || ring_valid;
    write_enable = init_active || (ring_taken && ring_write);
    if (init_active) begin
      address    = init_qp;
      write_data = 64'd0;
    end else if (grant_valid) begin
      address    = grant_qp;
      write_data = ring_data;
    end else begin
      address    = ring_qp;
      write_data = ring_data;
    end
  end

  sram_1p_256x64 u_ram (
    .clock        (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (grant_template),
    .gate_open    (rst),
    .test_enable  (scan_en)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_done    <= 1'b0;
      ring_reading <= 1'b0;
    end else begin
      ring_done    <= ring_taken;
      ring_reading <= ring_taken && !ring_write;
    end
  end

  assign ring_read_data = ring_reading ? grant_template : ring_data;

endmodule
