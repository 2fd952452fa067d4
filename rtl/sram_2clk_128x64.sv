module sram_2clk_128x64 (
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        gate_open,
  input  logic        test_enable
);

  logic macro_write_clock;

  // The read clock runs on every cycle. It carries the state_read offset
  // into the QP-state loop, and a gate's delay in that chain costs the loop
  // more than the idle read cycles save.

  // the write clock runs only on cycles with a write, and on every cycle
  // while the gate is held open (reset) or in scan shift
  macro_clock_gate u_write_gate (
    .clock       (write_clock),
    .enable      (write_enable || gate_open),
    .test_enable (test_enable),
    .gated_clock (macro_write_clock)
  );

  // The enable comes from registers, so its value at the falling edge is the
  // one that the gate latches before the next rising edge.
  write_clock_gated : assert property (@(negedge write_clock) disable iff ($isunknown(gate_open))
                                       1'b1 |=> macro_write_clock == $past(write_enable || gate_open || test_enable));

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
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
