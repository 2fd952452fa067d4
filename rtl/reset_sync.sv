module reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_synced;

  // no scan flop of the kit has an asynchronous reset, so the pin is sampled
  // like any other foreign signal and both edges arrive two clocks late
  sync_cell #(
    .STAGES (2)
  ) u_sync (
    .clock  (clock),
    .reset  (1'b0),
    .data   (reset_n_async),
    .synced (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
