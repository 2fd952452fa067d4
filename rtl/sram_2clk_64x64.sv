module sram_2clk_64x64 #(
  parameter bit GATE_READ_CLOCK = 1'b1
) (
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        gate_open,
  input  logic        test_enable
);

  logic macro_read_clock;
  logic macro_write_clock;

  // each clock pin runs only on cycles with an access on it, and on every
  // cycle while the gates are held open (reset) or in scan shift
  if (GATE_READ_CLOCK) begin : g_read_gate
    macro_clock_gate u_read_gate (
      .clock       (read_clock),
      .enable      (read_enable || gate_open),
      .test_enable (test_enable),
      .gated_clock (macro_read_clock)
    );

    // The enables come from registers, so their value at the falling edge
    // is the one that the gate latches before the next rising edge.
    read_clock_gated : assert property (@(negedge read_clock) disable iff ($isunknown(gate_open))
                                         1'b1 |=> macro_read_clock == $past(read_enable || gate_open || test_enable));
  end else begin : g_read_free
    assign macro_read_clock = read_clock;
  end

  macro_clock_gate u_write_gate (
    .clock       (write_clock),
    .enable      (write_enable || gate_open),
    .test_enable (test_enable),
    .gated_clock (macro_write_clock)
  );

  write_clock_gated : assert property (@(negedge write_clock) disable iff ($isunknown(gate_open))
                                        1'b1 |=> macro_write_clock == $past(write_enable || gate_open || test_enable));

  fakeregfile_64x64 u_macro (
    .rclk      (macro_read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (macro_write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
