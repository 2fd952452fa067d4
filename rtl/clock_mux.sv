module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  logic select_n;

  // kit cells instantiated so that synthesis keeps the clock path as drawn;
  // select is static within a mode, so no glitch-free switch is needed
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clock0),
    .A2 (select_n),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock)
  );

endmodule
