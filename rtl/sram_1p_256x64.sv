module sram_1p_256x64 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        gate_open,
  input  logic        test_enable
);

  logic macro_clock;

  // the clock pin runs only on cycles with an access, and on every cycle
  // while the gate is held open (reset) or in scan shift
  macro_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable || gate_open),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  // The enable comes from registers, so its value at the falling edge is the
  // one that the gate latches before the next rising edge.
  clock_gated : assert property (@(negedge clock) disable iff ($isunknown(gate_open))
                                  1'b1 |=> macro_clock == $past(enable || gate_open || test_enable));

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
