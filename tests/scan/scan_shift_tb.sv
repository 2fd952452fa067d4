`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LONGEST_CHAIN, CHAIN_LENGTH and CHAIN_INVERTED, traced from the netlist
  `include "scan_chains.svh"

  localparam real SCAN_HALF = 5.0;
  localparam int WALKING_CYCLES = 256;
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + WALKING_CYCLES;
  localparam int REPORT_LIMIT = 4;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         east0_stall = 1'b0;
  logic         east1_stall = 1'b0;
  logic [63:0]  west0_event = '0;
  logic         west0_event_valid = 1'b0;
  logic [63:0]  west1_event = '0;
  logic         west1_event_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_strobe = 1'b0;

  logic [15:0]  scan_out;
  logic [127:0] east0_desc;
  logic         east0_valid;
  logic [127:0] east1_desc;
  logic         east1_valid;
  logic [95:0]  west0_blocks_sent;
  logic [95:0]  west1_blocks_sent;
  logic [7:0]   ring_out_data;
  logic         ring_out_strobe;

  bawku_tg dut (.*);

  // stimulus, a one walking across the chains and then xorshift words
  logic [15:0] stream [SHIFT_CYCLES];
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [15:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:32];
  endfunction

  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      stream[cycle] = cycle < WALKING_CYCLES ? 16'(1) << (cycle % CHAINS) : next_random();
    end
  end

  // results per chain
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    foreach (wrong[chain]) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
  end

  // scan_out is compared at each falling edge, before the next bit goes in
  initial begin
    string failing;
    int reports;
    logic expected;

    reports = 0;
    #(SCAN_HALF);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < CHAIN_LENGTH[chain]) continue;
        expected = stream[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          if (reports < REPORT_LIMIT) begin
            $display("scan: chain %0d at shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            reports++;
          end
        end
      end
      scan_in = stream[cycle];
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end

    failing = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d, %4d flops, %s, %4d bits compared, %4d wrong%s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverting    " : "non-inverting", compared[chain], wrong[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(", first at shift %0d", first_wrong[chain]));
      if (wrong[chain] > 0 || compared[chain] < LONGEST_CHAIN) failing = {failing, $sformatf(" %0d", chain)};
    end
    if (failing == "") begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, SHIFT_CYCLES);
    end else begin
      $display("SCAN FAIL chains%s of %0d", failing, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
