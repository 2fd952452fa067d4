module grant_arbiter #(
  parameter int NUM_BANKS = 8
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic [NUM_BANKS-1:0]           cand_first_valid,
  input  logic [NUM_BANKS-1:0][7:0]      cand_first_qp,
  input  logic [NUM_BANKS-1:0][3:0]      cand_first_class,
  input  logic [NUM_BANKS-1:0]           cand_first_stays,
  input  logic [NUM_BANKS-1:0]           cand_second_valid,
  input  logic [NUM_BANKS-1:0][7:0]      cand_second_qp,
  input  logic [NUM_BANKS-1:0][3:0]      cand_second_class,
  input  logic [NUM_BANKS-1:0]           cand_second_stays,

  input  logic [NUM_BANKS-1:0]           reload_valid,
  input  logic [NUM_BANKS-1:0][7:0]      reload_qp,
  input  logic [NUM_BANKS-1:0][3:0]      reload_class,

  input  logic [15:0]                    class_ok,
  input  logic [15:0]                    class_ok_next,
  input  logic [1:0]                     port_hold,

  output logic                           grant_q_valid,
  output logic                           grant_q_reload,
  output logic [NUM_BANKS-1:0]           grant_q_hit,
  output logic [NUM_BANKS-1:0][15:0]     grant_q_high,
  output logic [NUM_BANKS-1:0][15:0]     grant_q_low,
  output logic [7:0]                     grant_q_qp,
  output logic [3:0]                     grant_q_class
);

  // class flags after the reservation of grant_q
  logic [15:0] ok_now;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ok_now[c] = ((grant_q_valid && !grant_q_reload && grant_q_class == 4'(c)) ? class_ok_next[c] : class_ok[c])
                  && !port_hold[c / 8];
    end
  end

  // per bank: first candidate, else second; the QP in grant_q only if it
  // stays. Each bank also gets the grant predecoded in its own registers, so
  // that no grant_q flop drives all the QPs of a bank
  logic [NUM_BANKS-1:0]       request;
  logic [NUM_BANKS-1:0][7:0]  choice_qp;
  logic [NUM_BANKS-1:0][3:0]  choice_class;
  logic [NUM_BANKS-1:0]       reload_request;
  logic [NUM_BANKS-1:0][15:0] choice_high;
  logic [NUM_BANKS-1:0][15:0] choice_low;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic in_grant;
      logic first_ok;
      logic second_ok;

      in_grant  = grant_q_hit[b] && !grant_q_reload;
      first_ok  = cand_first_valid[b] && ok_now[cand_first_class[b]]
                  && (cand_first_stays[b] || !(in_grant && grant_q_qp == cand_first_qp[b]));
      second_ok = cand_second_valid[b] && ok_now[cand_second_class[b]]
                  && (cand_second_stays[b] || !(in_grant && grant_q_qp == cand_second_qp[b]));

      request[b]      = first_ok || second_ok;
      choice_qp[b]    = first_ok ? cand_first_qp[b] : cand_second_qp[b];
      choice_class[b] = first_ok ? cand_first_class[b] : cand_second_class[b];
      for (int k = 0; k < 16; k++) begin
        choice_high[b][k] = choice_qp[b][7:4] == 4'(k);
        choice_low[b][k]  = choice_qp[b][3:0] == 4'(k);
      end

      // a reload already in grant_q is still shown by its bank for this cycle
      reload_request[b] = reload_valid[b] && !port_hold[reload_class[b][3]]
                          && !(grant_q_hit[b] && grant_q_reload);
    end
  end

  // round robin among banks from a one-hot pointer, reloads first by bank
  logic [NUM_BANKS-1:0] bank_pointer;
  logic [NUM_BANKS-1:0] winner;
  logic                 next_valid;
  logic                 next_reload;
  logic [7:0]           next_qp;
  logic [3:0]           next_class;

  always_comb begin
    logic [NUM_BANKS-1:0] at_or_after;
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] listed;
    logic                 seen;
    logic                 taken;
    logic                 upper_any;
    logic                 reload_any;

    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      seen           = seen || bank_pointer[b];
      at_or_after[b] = seen;
    end
    upper     = request & at_or_after;
    upper_any = upper != '0;
    listed    = upper_any ? upper : request;

    // lowest listed bank
    taken  = 1'b0;
    winner = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      winner[b] = listed[b] && !taken;
      taken     = taken || listed[b];
    end

    reload_any  = reload_request != '0;
    next_valid  = request != '0 || reload_any;
    next_reload = reload_any;
    next_qp     = '0;
    next_class  = '0;
    if (reload_any) begin
      winner = '0;
      for (int b = NUM_BANKS - 1; b >= 0; b--) begin
        if (reload_request[b]) begin
          winner     = '0;
          winner[b]  = 1'b1;
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (winner[b]) begin
        next_qp    = next_qp | (reload_any ? reload_qp[b] : choice_qp[b]);
        next_class = next_class | (reload_any ? reload_class[b] : choice_class[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q_valid  <= 1'b0;
      grant_q_reload <= 1'b0;
      grant_q_hit    <= '0;
      grant_q_high   <= '0;
      bank_pointer   <= NUM_BANKS'(1);
    end else begin
      grant_q_valid  <= next_valid;
      grant_q_reload <= next_reload;
      grant_q_hit    <= winner;
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_q_high[b] <= choice_high[b] & {16{winner[b] && !next_reload}};
      end
      if (next_valid && !next_reload) begin
        bank_pointer <= {winner[NUM_BANKS-2:0], winner[NUM_BANKS-1]};
      end
    end
    grant_q_qp    <= next_qp;
    grant_q_class <= next_class;
    grant_q_low   <= choice_low;
  end

endmodule
