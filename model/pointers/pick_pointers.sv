// Pointer-level model of bank 0's pick and the grant arbiter at reduced size.
// Ready bits, withholds, the other bank's requests, reload slots and the
// refusal of a candidate at the grant are free inputs in every cycle. The
// watched QP stays ready from the cycle in which it is armed until its grant.
module pick_pointers #(
  parameter int HALF_GROUPS   = 2,
  parameter int HALF_MEMBERS  = 2,
  // 0 released, 1 pointers held at a hidden QP, 2 one hold after a pick with
  // a withhold, 3 a round robin of its own in each half
  parameter int POINTER_RULE  = 3,
  // 0: each half withholds one pick in eleven at a phase of its own; 1: either
  // half withholds in any pick
  parameter int FREE_WITHHOLD = 1,
  // bank 0 grants from picks in which the watched QP's half offers candidates
  parameter int BOUND         = 16,
  // 1: no reload slots, and a candidate is refused only as the QP in
  // grant_q that does not stay
  parameter int QUIET         = 0,
  // 1: a grant of a QP that bank 0 also granted in one of the two cycles
  // before is a zero-delay repeat and is not counted
  parameter int REPEATS_FREE  = 0,
  // grants of the other half in a row, counted as passes
  parameter int RUN_LIMIT     = 3
) (
  input logic                         clk,
  input logic [2*HALF_GROUPS*HALF_MEMBERS-1:0] ready,
  input logic [1:0]                   withhold,
  input logic                         refuse_first,
  input logic                         refuse_second,
  input logic                         other_bank,
  input logic                         reload,
  input logic                         arm,
  input logic [$clog2(2*HALF_GROUPS*HALF_MEMBERS)-1:0] watch,
  input logic [3:0]                   start_even_phase,
  input logic [3:0]                   start_odd_phase
);

  localparam int QPS        = 2 * HALF_GROUPS * HALF_MEMBERS;
  localparam int GROUP_SIZE = 2 * HALF_MEMBERS;
  localparam int QW         = $clog2(QPS);
  localparam int GW         = HALF_GROUPS > 1 ? $clog2(HALF_GROUPS) : 1;
  localparam int PW         = $clog2(GROUP_SIZE);
  localparam int MW         = HALF_MEMBERS > 1 ? $clog2(HALF_MEMBERS) : 1;
  localparam int PERIOD     = 11;

  typedef struct packed {
    logic          valid;
    logic [QW-1:0] qp;
    logic          offered;
    logic          withheld;
    logic          hidden_valid;
    logic [QW-1:0] hidden;
  } candidate_t;

  // free choices taken in the first cycle and held
  logic [QW-1:0] watched;
  logic [3:0]    even_phase;
  logic [3:0]    odd_phase;

  logic initialized = 1'b0;

  // released pointers
  logic [GW-1:0]                  group_pointer;
  logic [HALF_GROUPS-1:0][PW-1:0] member_pointer;
  logic                           held;

  // pointers of each half, and the half in turn
  logic [1:0][GW-1:0]                  half_group_pointer;
  logic [1:0][HALF_GROUPS-1:0][MW-1:0] half_member_pointer;
  logic                                half_first;

  candidate_t cand_first;
  candidate_t cand_second;
  candidate_t grant_q;
  candidate_t grant_before;
  logic       bank_turn;
  logic [3:0] phase;
  logic       armed;
  logic [7:0] passes;

  // grants of the other half in a row, counted as passes
  logic [2:0] other_run;

  // withholds of this pick
  logic even_withheld;
  logic odd_withheld;
  logic watched_offered;

  always_comb begin
    if (FREE_WITHHOLD != 0) begin
      even_withheld = withhold[0];
      odd_withheld  = withhold[1];
    end else begin
      even_withheld = phase == even_phase;
      odd_withheld  = phase == odd_phase;
    end
    watched_offered = watched[0] ? !odd_withheld : !even_withheld;
  end

  function automatic logic withheld_qp(input logic [QW-1:0] q, input logic even, input logic odd);
    return q[0] ? odd : even;
  endfunction

  // P1
  candidate_t pick_first;
  candidate_t pick_second;

  always_comb begin
    candidate_t lead_first;
    candidate_t lead_second;
    candidate_t other_first;
    candidate_t other_second;
    logic       hidden_valid;
    logic [QW-1:0] hidden;
    logic [QW-1:0] q;
    candidate_t found_first;
    candidate_t found_second;
    int g;
    int k;
    int h;

    pick_first   = '0;
    pick_second  = '0;
    lead_first   = '0;
    lead_second  = '0;
    other_first  = '0;
    other_second = '0;
    hidden_valid = 1'b0;
    hidden       = '0;
    found_first  = '0;
    found_second = '0;

    if (POINTER_RULE != 3) begin
      // groups of neighbours from the group pointer, members from each group's pointer
      for (int i = 0; i < HALF_GROUPS; i++) begin
        g = (int'(group_pointer) + i) % HALF_GROUPS;
        for (int j = 0; j < GROUP_SIZE; j++) begin
          k = (int'(member_pointer[g]) + j) % GROUP_SIZE;
          q = QW'(g * GROUP_SIZE + k);
          if (ready[q]) begin
            if (withheld_qp(q, even_withheld, odd_withheld)) begin
              if (!hidden_valid) begin
                hidden_valid = 1'b1;
                hidden       = q;
              end
            end else if (!pick_first.valid) begin
              pick_first = '{valid: 1'b1, qp: q, offered: 1'b0, withheld: 1'b0, hidden_valid: hidden_valid, hidden: hidden};
            end else if (!pick_second.valid) begin
              pick_second = '{valid: 1'b1, qp: q, offered: 1'b0, withheld: 1'b0, hidden_valid: hidden_valid, hidden: hidden};
            end
          end
        end
      end
    end else begin
      // each half from its own pointers; the half in turn leads
      for (int side = 0; side < 2; side++) begin
        h = side == 0 ? int'(half_first) : 1 - int'(half_first);
        found_first  = '0;
        found_second = '0;
        if (!(h == 1 ? odd_withheld : even_withheld)) begin
          for (int i = 0; i < HALF_GROUPS; i++) begin
            g = (int'(half_group_pointer[h]) + i) % HALF_GROUPS;
            for (int j = 0; j < HALF_MEMBERS; j++) begin
              k = (int'(half_member_pointer[h][g]) + j) % HALF_MEMBERS;
              q = QW'(g * GROUP_SIZE + 2 * k + h);
              if (ready[q]) begin
                if (!found_first.valid) begin
                  found_first = '{valid: 1'b1, qp: q, offered: 1'b0, withheld: 1'b0, hidden_valid: 1'b0, hidden: '0};
                end else if (!found_second.valid) begin
                  found_second = '{valid: 1'b1, qp: q, offered: 1'b0, withheld: 1'b0, hidden_valid: 1'b0, hidden: '0};
                end
              end
            end
          end
        end
        if (side == 0) begin
          lead_first  = found_first;
          lead_second = found_second;
        end else begin
          other_first  = found_first;
          other_second = found_second;
        end
      end
      if (lead_first.valid) begin
        pick_first  = lead_first;
        pick_second = lead_second.valid ? lead_second : other_first;
      end else begin
        pick_first  = other_first;
        pick_second = other_second;
      end
    end

    pick_first.offered   = pick_first.valid && watched_offered;
    pick_second.offered  = pick_second.valid && watched_offered;
    pick_first.withheld  = even_withheld || odd_withheld;
    pick_second.withheld = even_withheld || odd_withheld;
  end

  // P2: the watched QP is never refused
  logic       first_ok;
  logic       second_ok;
  logic       bank_grant;
  logic       repeat_grant;
  candidate_t choice;

  always_comb begin
    first_ok   = cand_first.valid && (!refuse_first || (armed && cand_first.qp == watched));
    second_ok  = cand_second.valid && (!refuse_second || (armed && cand_second.qp == watched));
    choice     = first_ok ? cand_first : cand_second;
    bank_grant = !reload && (first_ok || second_ok) && (!bank_turn || !other_bank);
    repeat_grant = (grant_q.valid && grant_q.qp == choice.qp) || (grant_before.valid && grant_before.qp == choice.qp);
  end

  // pointers move on the grant in grant_q
  always_ff @(posedge clk) begin
    if (grant_q.valid) begin
      if (POINTER_RULE == 3) begin
        half_member_pointer[grant_q.qp[0]][grant_q.qp / GROUP_SIZE] <= MW'(((grant_q.qp % GROUP_SIZE) / 2 + 1) % HALF_MEMBERS);
        half_group_pointer[grant_q.qp[0]] <= GW'((grant_q.qp / GROUP_SIZE + 1) % HALF_GROUPS);
        half_first <= !grant_q.qp[0];
      end else if (POINTER_RULE == 1 && grant_q.hidden_valid) begin
        group_pointer <= GW'(grant_q.hidden / GROUP_SIZE);
        member_pointer[grant_q.hidden / GROUP_SIZE] <= PW'(grant_q.hidden % GROUP_SIZE);
      end else if (POINTER_RULE == 2 && grant_q.withheld && !held) begin
        held <= 1'b1;
      end else begin
        member_pointer[grant_q.qp / GROUP_SIZE] <= PW'((grant_q.qp % GROUP_SIZE + 1) % GROUP_SIZE);
        group_pointer <= GW'((grant_q.qp / GROUP_SIZE + 1) % HALF_GROUPS);
        held <= 1'b0;
      end
    end

    if (!reload) begin
      if (bank_grant) begin
        bank_turn <= 1'b1;
      end else if (other_bank) begin
        bank_turn <= 1'b0;
      end
    end
    grant_q      <= bank_grant ? choice : '0;
    grant_before <= grant_q;
    cand_first  <= pick_first;
    cand_second <= pick_second;
    phase       <= (phase == 4'(PERIOD - 1)) ? 4'd0 : phase + 4'd1;

    if (!armed || (bank_grant && choice.qp == watched)) begin
      other_run <= '0;
    end else if (bank_grant && choice.offered) begin
      if (choice.qp[0] == watched[0]) begin
        other_run <= '0;
      end else if (other_run != 3'd7) begin
        other_run <= other_run + 3'd1;
      end
    end

    if (!armed) begin
      if (arm) begin
        armed  <= 1'b1;
        passes <= '0;
      end
    end else if (bank_grant) begin
      if (choice.qp == watched) begin
        armed  <= 1'b0;
        passes <= '0;
      end else if (choice.offered && passes <= 8'(BOUND) && !(REPEATS_FREE != 0 && repeat_grant)) begin
        passes <= passes + 8'd1;
      end
    end

    initialized <= 1'b1;
    if (!initialized) begin
      group_pointer       <= '0;
      member_pointer      <= '0;
      held                <= 1'b0;
      half_group_pointer  <= '0;
      half_member_pointer <= '0;
      half_first          <= 1'b0;
      cand_first          <= '0;
      cand_second         <= '0;
      grant_q             <= '0;
      grant_before        <= '0;
      bank_turn           <= 1'b0;
      phase               <= '0;
      armed               <= 1'b0;
      passes              <= '0;
      other_run           <= '0;
      watched             <= watch;
      even_phase          <= start_even_phase;
      odd_phase           <= start_odd_phase;
    end
  end

  always_comb begin
    assume (int'(watch) < QPS);
    assume (start_even_phase < 4'(PERIOD) && start_odd_phase < 4'(PERIOD));
    if (initialized && armed) begin
      assume (ready[watched]);
    end
    if (QUIET != 0) begin
      assume (!reload);
      assume (!refuse_first || (cand_first.valid && grant_q.valid && cand_first.qp == grant_q.qp));
      assume (!refuse_second || (cand_second.valid && grant_q.valid && cand_second.qp == grant_q.qp));
    end
    if (initialized) begin
      assert (passes <= 8'(BOUND));
      if (POINTER_RULE == 3) begin
        assert (other_run <= 3'(RUN_LIMIT));
      end
    end
  end

endmodule
