module macro_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Sized for a macro clock pin of 25 fF and up to 45 um of wire in the pin
  // channel: smaller gates leave the pin's slew above the clock slew limit
  // at SS or TT.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
