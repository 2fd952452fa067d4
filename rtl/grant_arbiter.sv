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
  output logic [3:0]                     grant_q_bank,
  output logic [7:0]                     grant_q_qp,
  output logic [3:0]                     grant_q_class
);

  logic [15:0]                ok_now;
  logic [NUM_BANKS-1:0]       request;
  logic [NUM_BANKS-1:0][7:0]  choice_qp;
  logic [NUM_BANKS-1:0][3:0]  choice_class;
  logic [NUM_BANKS-1:0]       reload_request;
  logic [3:0]                 bank_pointer;

  // class flags after the reservation of grant_q
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ok_now[c] = (grant_q_valid && !grant_q_reload && grant_q_class == 4'(c)) ? class_ok_next[c] : class_ok[c];
    end
  end

  // per bank: first candidate, else second
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic in_grant;
      logic first_ok;
      logic second_ok;

      in_grant  = grant_q_valid && !grant_q_reload && grant_q_bank == 4'(b);
      first_ok  = cand_first_valid[b] && (!(in_grant && grant_q_qp == cand_first_qp[b]) || cand_first_stays[b])
                  && ok_now[cand_first_class[b]] && !port_hold[cand_first_class[b][3]];
      second_ok = cand_second_valid[b] && (!(in_grant && grant_q_qp == cand_second_qp[b]) || cand_second_stays[b])
                  && ok_now[cand_second_class[b]] && !port_hold[cand_second_class[b][3]];

      request[b]      = first_ok || second_ok;
      choice_qp[b]    = first_ok ? cand_first_qp[b] : cand_second_qp[b];
      choice_class[b] = first_ok ? cand_first_class[b] : cand_second_class[b];

      // a reload already in grant_q is still shown by its bank for this cycle
      reload_request[b] = reload_valid[b] && !port_hold[reload_class[b][3]]
                          && !(grant_q_valid && grant_q_reload && grant_q_bank == 4'(b));
    end
  end

  // round robin among banks, reloads first
  logic       next_valid;
  logic       next_reload;
  logic [3:0] next_bank;
  logic [7:0] next_qp;
  logic [3:0] next_class;

  always_comb begin
    logic found;

    next_valid  = 1'b0;
    next_reload = 1'b0;
    next_bank   = '0;
    next_qp     = '0;
    next_class  = '0;

    found = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (request[b] && b >= bank_pointer && !found) begin
        found      = 1'b1;
        next_bank  = b[3:0];
        next_qp    = choice_qp[b];
        next_class = choice_class[b];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (request[b] && !found) begin
        found      = 1'b1;
        next_bank  = b[3:0];
        next_qp    = choice_qp[b];
        next_class = choice_class[b];
      end
    end
    next_valid = found;

    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (reload_request[b]) begin
        next_valid  = 1'b1;
        next_reload = 1'b1;
        next_bank   = b[3:0];
        next_qp     = reload_qp[b];
        next_class  = reload_class[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q_valid  <= 1'b0;
      grant_q_reload <= 1'b0;
      bank_pointer   <= '0;
    end else begin
      grant_q_valid  <= next_valid;
      grant_q_reload <= next_reload;
      if (next_valid && !next_reload) begin
        bank_pointer <= (next_bank == 4'(NUM_BANKS - 1)) ? 4'd0 : next_bank + 4'd1;
      end
    end
    grant_q_bank  <= next_bank;
    grant_q_qp    <= next_qp;
    grant_q_class <= next_class;
  end

endmodule
