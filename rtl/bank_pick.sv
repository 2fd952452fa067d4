module bank_pick (
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0]      class_ok,
  input  logic             grant_hit,
  input  logic [7:0]       grant_qp,
  input  logic [15:0]      grant_high,
  input  logic [15:0]      grant_low,

  input  logic             withhold_even,
  input  logic             withhold_odd,

  input  logic             expire_valid,
  input  logic [5:0]       expire_word,
  input  logic [3:0]       expire_lanes,

  input  logic [15:0]      clear_high,
  input  logic [15:0]      clear_low,

  input  logic [1:0]       refresh_valid,
  input  logic [1:0][6:0]  refresh_row,
  input  logic [1:0][2:0]  refresh_level,
  input  logic [1:0]       refresh_zero_delay,

  input  logic [1:0]       becn_valid,
  input  logic [1:0][7:0]  becn_qp,
  input  logic [1:0]       becn_in_flight,
  input  logic [1:0]       zero_delay_clear,

  input  logic             control_write,
  input  logic [7:0]       control_qp,
  input  logic             control_enable,
  input  logic [3:0]       control_class,

  input  logic [7:0]       read_qp,
  output logic [11:0]      read_control,

  output logic             cand_first_valid,
  output logic [7:0]       cand_first_qp,
  output logic [3:0]       cand_first_class,
  output logic             cand_first_stays,
  output logic             cand_second_valid,
  output logic [7:0]       cand_second_qp,
  output logic [3:0]       cand_second_class,
  output logic             cand_second_stays
);

  logic [255:0]      enable;
  logic [255:0]      timer_zero;
  // The credit level counts to seven, since a QP granted in every cycle is
  // granted five more times before the refresh of its first grant reaches
  // the pick.
  logic [255:0][2:0] level;
  logic [255:0]      zero_delay;
  logic [255:0][3:0] qp_class;

  // one-hot decode from two predecoded halves; all ones while forced
  function automatic logic [255:0] decode(input logic valid, input logic [7:0] qp, input logic force_all);
    logic [15:0] high;
    logic [15:0] low;
    for (int k = 0; k < 16; k++) begin
      high[k] = (valid && qp[7:4] == 4'(k)) || force_all;
      low[k]  = qp[3:0] == 4'(k) || force_all;
    end
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  // reset goes through the decoders, so the per-QP flops need no reset term;
  // grant and tz clear come predecoded from registers
  logic [255:0] granted;
  logic [255:0] expired;
  logic [255:0] waited;
  logic [255:0] refreshed;
  logic [255:0] becn_hit;
  logic [255:0] becn_hold;
  logic [255:0] control_hit;
  logic [1:0][2:0] level_in;
  logic [1:0]      zero_delay_in;

  always_comb begin
    logic [63:0]  word_hit;
    logic [255:0] even_hit;
    logic [255:0] odd_hit;

    for (int i = 0; i < 256; i++) begin
      granted[i] = grant_high[i / 16] && grant_low[i % 16];
      waited[i]  = clear_high[i / 16] && clear_low[i % 16];
    end
    control_hit = decode(control_write, control_qp, rst);
    becn_hit    = decode(becn_valid[0], becn_qp[0], 1'b0) | decode(becn_valid[1], becn_qp[1], 1'b0);
    becn_hold   = decode(becn_valid[0] && becn_in_flight[0], becn_qp[0], 1'b0)
                  | decode(becn_valid[1] && becn_in_flight[1], becn_qp[1], 1'b0);

    for (int w = 0; w < 64; w++) begin
      word_hit[w] = expire_valid && expire_word == 6'(w);
    end
    for (int i = 0; i < 256; i++) begin
      expired[i] = word_hit[i / 4] && expire_lanes[i % 4];
    end

    even_hit = decode(refresh_valid[0], {1'b0, refresh_row[0]}, rst);
    odd_hit  = decode(refresh_valid[1], {1'b0, refresh_row[1]}, rst);
    for (int r = 0; r < 128; r++) begin
      refreshed[2*r]     = even_hit[r];
      refreshed[2*r + 1] = odd_hit[r];
    end
    for (int h = 0; h < 2; h++) begin
      level_in[h]      = rst ? 3'd0 : refresh_level[h];
      zero_delay_in[h] = refresh_zero_delay[h] && !rst;
    end
  end

  // per-QP state
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      // grant clears first, an expiry sets, a nonzero lane write clears again.
      // A BECN that meets a grant of the QP in G0 to G7 clears it too: those
      // grants end with the raised delay, and a zero-delay grant in G0 or G1
      // would otherwise leave tz set until its own timer write at G5
      timer_zero[i] <= ((timer_zero[i] && !(granted[i] && !zero_delay[i])) || expired[i])
                       && !waited[i] && !becn_hold[i];

      if (refreshed[i]) begin
        level[i] <= level_in[i % 2];
      end else if (granted[i] && level[i] != 3'd0) begin
        level[i] <= level[i] - 3'd1;
      end

      // a pending BECN or a new class hides the zero-delay path until the next state read
      if (becn_hit[i] || zero_delay_clear[qp_class[i][3]] || control_hit[i]) begin
        zero_delay[i] <= 1'b0;
      end else if (refreshed[i]) begin
        zero_delay[i] <= zero_delay_in[i % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (control_hit[i]) begin
        enable[i]   <= control_enable && !rst;
        qp_class[i] <= rst ? 4'd0 : control_class;
      end
    end
  end

  // each QP's class flag is registered, so the pick starts from one flop per
  // QP; it lags the central flags by a cycle, and P2 checks the current ones
  logic [255:0] class_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      class_ready[i] <= class_ok[qp_class[i]];
    end
  end

  // a copy of each half's withhold flag for each of its groups
  logic [1:0][7:0] group_withhold;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_withhold <= '0;
    end else begin
      group_withhold[0] <= {8{withhold_even}};
      group_withhold[1] <= {8{withhold_odd}};
    end
  end

  // ready, with the QP in grant_q taken after its grant
  logic [255:0] ready;
  logic [255:0] stays;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      logic base;
      logic two;
      logic three;
      two      = level[i][2] || level[i][1];
      three    = level[i][2] || (level[i][1] && level[i][0]);
      base     = enable[i] && timer_zero[i] && !waited[i] && level[i] != 3'd0 && class_ready[i]
                 && !group_withhold[i % 2][i / 32];
      ready[i] = base && (!granted[i] || (zero_delay[i] && two));
      stays[i] = zero_delay[i] && two && (!granted[i] || three);
    end
  end

  // first two requests of 16: {two or more, any, first, second}
  function automatic logic [9:0] first_two(input logic [15:0] request);
    logic [15:0]      any;
    logic [15:0]      two;
    logic [15:0][3:0] first;
    logic [15:0][3:0] second;
    for (int k = 0; k < 16; k++) begin
      any[k]    = request[k];
      two[k]    = 1'b0;
      first[k]  = 4'(k);
      second[k] = 4'(k);
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int k = 0; k < 16; k = k + 2 * span) begin
        second[k] = two[k] ? second[k] : (any[k] ? first[k + span] : second[k + span]);
        first[k]  = any[k] ? first[k] : first[k + span];
        two[k]    = two[k] || two[k + span] || (any[k] && any[k + span]);
        any[k]    = any[k] || any[k + span];
      end
    end
    return {two[0], any[0], first[0], second[0]};
  endfunction

  // a candidate with its class and stays bit
  typedef struct packed {
    logic [7:0] qp;
    logic [3:0] qp_class;
    logic       stays;
  } choice_t;

  typedef struct packed {
    logic    two;
    logic    any;
    choice_t first;
    choice_t second;
  } found_t;

  function automatic found_t merge(input found_t left, input found_t right);
    found_t result;
    result.second = left.two ? left.second : (left.any ? right.first : right.second);
    result.first  = left.any ? left.first : right.first;
    result.two    = left.two || right.two || (left.any && right.any);
    result.any    = left.any || right.any;
    return result;
  endfunction

  function automatic found_t merge_groups(input found_t [7:0] slot);
    found_t [7:0] node;
    node = slot;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int k = 0; k < 8; k = k + 2 * span) begin
        node[k] = merge(node[k], node[k + span]);
      end
    end
    return node[0];
  endfunction

  // Each memory half has a round robin of its own, so that a withhold,
  // which hides a whole half, never moves a pointer past a QP that it hid.
  // Groups are QP bits 7:5 of one half.
  logic [1:0][7:0][3:0] member_pointer;
  logic [1:0][2:0]      group_pointer;
  logic                 half_first;
  found_t [1:0][7:0]    group_found;
  found_t [1:0]         half_found;
  found_t               pick;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < 8; e++) begin
        logic [15:0] request;
        logic [15:0] from_pointer;
        logic [9:0]  upper;
        logic [9:0]  all;
        logic        lower_any;
        logic        lower_two;
        logic [3:0]  first;
        logic [3:0]  second;
        logic [7:0]  first_qp;
        logic [7:0]  second_qp;

        for (int m = 0; m < 16; m++) begin
          request[m]      = ready[32*e + 2*m + h];
          from_pointer[m] = 4'(m) >= member_pointer[h][e];
        end
        upper = first_two(request & from_pointer);
        all   = first_two(request);

        // the lowest two requests of the group, when below the pointer, close the list
        lower_any = all[8] && all[7:4] < member_pointer[h][e];
        lower_two = all[9] && all[3:0] < member_pointer[h][e];

        first     = upper[8] ? upper[7:4] : all[7:4];
        second    = upper[9] ? upper[3:0] : (upper[8] ? all[7:4] : all[3:0]);
        first_qp  = {3'(e), first, 1'(h)};
        second_qp = {3'(e), second, 1'(h)};

        group_found[h][e].any    = upper[8] || lower_any;
        group_found[h][e].two    = upper[9] || (upper[8] && lower_any) || lower_two;
        group_found[h][e].first  = '{qp: first_qp, qp_class: qp_class[first_qp], stays: stays[first_qp]};
        group_found[h][e].second = '{qp: second_qp, qp_class: qp_class[second_qp], stays: stays[second_qp]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      found_t [7:0] later;
      found_t [7:0] earlier;

      for (int e = 0; e < 8; e++) begin
        later[e]       = group_found[h][e];
        earlier[e]     = group_found[h][e];
        later[e].any   = group_found[h][e].any && 3'(e) >= group_pointer[h];
        later[e].two   = group_found[h][e].two && 3'(e) >= group_pointer[h];
        earlier[e].any = group_found[h][e].any && 3'(e) < group_pointer[h];
        earlier[e].two = group_found[h][e].two && 3'(e) < group_pointer[h];
      end
      half_found[h] = merge(merge_groups(later), merge_groups(earlier));
    end
  end

  // the half in turn gives the first candidate, and the second while it has
  // two; the other half fills in
  always_comb begin
    found_t lead;
    found_t other;

    lead  = half_found[half_first];
    other = half_found[!half_first];
    if (lead.any) begin
      pick.any    = 1'b1;
      pick.two    = lead.two || other.any;
      pick.first  = lead.first;
      pick.second = lead.two ? lead.second : other.first;
    end else begin
      pick = other;
    end
  end

  // the pointers of the granted QP's half follow the grants of this bank
  always_ff @(posedge clk) begin
    if (rst) begin
      group_pointer  <= '0;
      member_pointer <= '0;
      half_first     <= 1'b0;
    end else if (grant_hit) begin
      group_pointer[grant_qp[0]]                 <= grant_qp[7:5] + 3'd1;
      member_pointer[grant_qp[0]][grant_qp[7:5]] <= grant_qp[4:1] + 4'd1;
      half_first                                 <= !grant_qp[0];
    end
  end

  // candidate registers at the inner edge; a control write in the same
  // cycle drops them, so a disable holds from the next pick
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_first_valid  <= 1'b0;
      cand_second_valid <= 1'b0;
    end else begin
      cand_first_valid  <= pick.any && !control_write;
      cand_second_valid <= pick.two && !control_write;
    end
    cand_first_qp     <= pick.first.qp;
    cand_first_class  <= pick.first.qp_class;
    cand_first_stays  <= pick.first.stays;
    cand_second_qp    <= pick.second.qp;
    cand_second_class <= pick.second.qp_class;
    cand_second_stays <= pick.second.stays;
  end

  // register reads; the level field reads 3 for three and more
  logic [1:0] read_level;

  assign read_level   = level[read_qp][2] ? 2'd3 : level[read_qp][1:0];
  assign read_control = {zero_delay[read_qp], read_level, timer_zero[read_qp], 3'b000, qp_class[read_qp][2:0], qp_class[read_qp][3], enable[read_qp]};

endmodule
