module bawku_tg (core_clk, scan_in, scan_out, east0_valid);
  input core_clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output east0_valid;
  fakeregfile_64x64 \g_bank[0].u_bank.u_timer.u_ram.u_macro  (
  );
  DFFHQNx1_ASAP7_75t_L \g_bank[0].u_bank.u_pick.cand_first[0]  (
    .CLK(core_clk),
    .D(scan_in[0]),
    .QN(east0_valid)
  );
endmodule
