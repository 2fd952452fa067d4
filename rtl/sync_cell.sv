module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset,
  input  logic data,
  output logic synced
);

  logic              sync_first;
  logic [STAGES-1:1] sync_later;

  // sync_first is the only flop that sees the foreign signal
  always_ff @(posedge clock) begin
    if (reset) begin
      sync_first <= 1'b0;
      sync_later <= '0;
    end else begin
      sync_first    <= data;
      sync_later[1] <= sync_first;
      for (int stage = 2; stage < STAGES; stage++) begin
        sync_later[stage] <= sync_later[stage-1];
      end
    end
  end

  assign synced = sync_later[STAGES-1];

endmodule
