module bank_pick (
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0]      class_ok,
  input  logic             grant_hit,
  input  logic [7:0]       grant_qp,
  input  logic [1:0]       rich_valid,
  input  logic [1:0][6:0]  rich_row,

  input  logic             withhold_even,
  input  logic             withhold_odd,

  input  logic             expire_valid,
  input  logic [5:0]       expire_word,
  input  logic [3:0]       expire_lanes,

  input  logic             wait_valid,
  input  logic [7:0]       wait_qp,

  input  logic [1:0]       refresh_valid,
  input  logic [1:0][6:0]  refresh_row,
  input  logic [1:0][1:0]  refresh_level,
  input  logic [1:0]       refresh_zero_delay,

  input  logic [1:0]       becn_valid,
  input  logic [1:0][7:0]  becn_qp,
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
  logic [255:0][1:0] level;
  logic [255:0]      zero_delay;
  logic [255:0][3:0] qp_class;

  // one-hot decode from two predecoded halves
  function automatic logic [255:0] decode(input logic valid, input logic [7:0] qp);
    logic [15:0] high;
    logic [15:0] low;
    for (int k = 0; k < 16; k++) begin
      high[k] = valid && qp[7:4] == 4'(k);
      low[k]  = qp[3:0] == 4'(k);
    end
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  logic [255:0] rich;
  logic [255:0] granted;
  logic [255:0] expired;
  logic [255:0] waited;
  logic [255:0] refreshed;
  logic [255:0] becn_hit;
  logic [255:0] control_hit;

  always_comb begin
    logic [63:0]  word_hit;
    logic [127:0] even_hit;
    logic [127:0] odd_hit;
    logic [255:0] becn_first;
    logic [255:0] becn_second;

    granted     = decode(grant_hit, grant_qp);
    waited      = decode(wait_valid, wait_qp);
    control_hit = decode(control_write, control_qp);
    becn_first  = decode(becn_valid[0], becn_qp[0]);
    becn_second = decode(becn_valid[1], becn_qp[1]);
    becn_hit    = becn_first | becn_second;

    for (int w = 0; w < 64; w++) begin
      word_hit[w] = expire_valid && expire_word == 6'(w);
    end
    for (int i = 0; i < 256; i++) begin
      expired[i] = word_hit[i / 4] && expire_lanes[i % 4];
    end

    even_hit = decode(refresh_valid[0], {1'b0, refresh_row[0]})[127:0];
    odd_hit  = decode(refresh_valid[1], {1'b0, refresh_row[1]})[127:0];
    for (int r = 0; r < 128; r++) begin
      refreshed[2*r]     = even_hit[r];
      refreshed[2*r + 1] = odd_hit[r];
    end
  end

  // per-QP state
  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= '0;
      timer_zero <= '0;
      level      <= '0;
      zero_delay <= '1;
      qp_class   <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if ((granted[i] && !zero_delay[i]) || waited[i]) begin
          timer_zero[i] <= 1'b0;
        end else if (expired[i]) begin
          timer_zero[i] <= 1'b1;
        end

        // a grant counts the level down until the charged word refreshes it
        if (refreshed[i]) begin
          level[i] <= refresh_level[i % 2];
        end else if (granted[i] && !rich[i] && level[i] != 2'd0) begin
          level[i] <= level[i] - 2'd1;
        end

        // a pending BECN or a new class hides the zero-delay path until the next state read
        if (becn_hit[i] || zero_delay_clear[qp_class[i][3]] || control_hit[i]) begin
          zero_delay[i] <= 1'b0;
        end else if (refreshed[i]) begin
          zero_delay[i] <= refresh_zero_delay[i % 2];
        end

        if (control_hit[i]) begin
          enable[i]   <= control_enable;
          qp_class[i] <= control_class;
        end
      end
    end
  end

  // credit beyond the level of the last refreshed QP of each half
  always_comb begin
    logic [127:0] even_rich;
    logic [127:0] odd_rich;
    even_rich = decode(rich_valid[0], {1'b0, rich_row[0]})[127:0];
    odd_rich  = decode(rich_valid[1], {1'b0, rich_row[1]})[127:0];
    for (int r = 0; r < 128; r++) begin
      rich[2*r]     = even_rich[r];
      rich[2*r + 1] = odd_rich[r];
    end
  end

  // ready from registers alone, so the search starts with the cycle; the
  // QP in grant_q is taken out after the search if its grant ends its turn
  logic [255:0] ready;
  logic [255:0] after_grant;
  logic [255:0] stays;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      ready[i]       = enable[i] && class_ok[qp_class[i]] && !((i % 2 == 1) ? withhold_odd : withhold_even)
                       && timer_zero[i] && level[i] != 2'd0;
      after_grant[i] = zero_delay[i] && (level[i][1] || rich[i]);
      stays[i]       = after_grant[i];
    end
  end

  // first three requests, as a tree of merges of {count, first, second, third}
  function automatic logic [1:0] merged_count(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic [16:0] first_three(input logic [15:0] request, input logic [15:0] keep);
    logic [15:0][1:0] count;
    logic [15:0][4:0] first;
    logic [15:0][4:0] second;
    logic [15:0][4:0] third;
    for (int k = 0; k < 16; k++) begin
      count[k]  = {1'b0, request[k]};
      first[k]  = {keep[k], 4'(k)};
      second[k] = first[k];
      third[k]  = first[k];
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int k = 0; k < 16; k = k + 2 * span) begin
        logic [1:0] left;
        logic [4:0] left_first;
        logic [4:0] left_second;
        logic [4:0] left_third;
        left        = count[k];
        left_first  = first[k];
        left_second = second[k];
        left_third  = third[k];
        count[k]  = merged_count(left, count[k + span]);
        first[k]  = (left != 2'd0) ? left_first : first[k + span];
        second[k] = (left >= 2'd2) ? left_second : ((left == 2'd1) ? first[k + span] : second[k + span]);
        third[k]  = (left == 2'd3) ? left_third : ((left == 2'd2) ? first[k + span] : ((left == 2'd1) ? second[k + span] : third[k + span]));
      end
    end
    return {count[0], first[0], second[0], third[0]};
  endfunction

  // round robin from the pointer without a rotator: slot g holds group g's
  // requests at or after the pointer, slot 16 + g those before it, so the
  // slots in plain order are the search order
  logic [7:0]       pointer;
  logic [31:0][1:0] slot_count;
  logic [31:0][8:0] slot_first;
  logic [31:0][8:0] slot_second;
  logic [31:0][8:0] slot_third;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] high_mask;
      logic [16:0] high_found;
      logic [16:0] low_found;

      for (int k = 0; k < 16; k++) begin
        high_mask[k] = (4'(g) > pointer[7:4]) || (4'(g) == pointer[7:4] && 4'(k) >= pointer[3:0]);
      end
      high_found = first_three(ready[16*g +: 16] & high_mask, after_grant[16*g +: 16]);
      low_found  = first_three(ready[16*g +: 16] & ~high_mask, after_grant[16*g +: 16]);

      slot_count[g]       = high_found[16:15];
      slot_first[g]       = {high_found[14], 4'(g), high_found[13:10]};
      slot_second[g]      = {high_found[9], 4'(g), high_found[8:5]};
      slot_third[g]       = {high_found[4], 4'(g), high_found[3:0]};
      slot_count[16 + g]  = low_found[16:15];
      slot_first[16 + g]  = {low_found[14], 4'(g), low_found[13:10]};
      slot_second[16 + g] = {low_found[9], 4'(g), low_found[8:5]};
      slot_third[16 + g]  = {low_found[4], 4'(g), low_found[3:0]};
    end
  end

  logic       pick_first_valid;
  logic       pick_second_valid;
  logic [7:0] pick_first;
  logic [7:0] pick_second;

  always_comb begin
    logic [31:0][1:0] count;
    logic [31:0][8:0] first;
    logic [31:0][8:0] second;
    logic [31:0][8:0] third;
    logic [1:0]       dropped;

    count  = slot_count;
    first  = slot_first;
    second = slot_second;
    third  = slot_third;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 0; k < 32; k = k + 2 * span) begin
        logic [1:0] left;
        logic [8:0] left_first;
        logic [8:0] left_second;
        logic [8:0] left_third;
        left        = count[k];
        left_first  = first[k];
        left_second = second[k];
        left_third  = third[k];
        count[k]  = merged_count(left, count[k + span]);
        first[k]  = (left != 2'd0) ? left_first : first[k + span];
        second[k] = (left >= 2'd2) ? left_second : ((left == 2'd1) ? first[k + span] : second[k + span]);
        third[k]  = (left == 2'd3) ? left_third : ((left == 2'd2) ? first[k + span] : ((left == 2'd1) ? second[k + span] : third[k + span]));
      end
    end

    // the QP in grant_q leaves the list unless it stays ready after its grant
    dropped[0] = grant_hit && count[0] != 2'd0 && first[0][7:0] == grant_qp && !first[0][8];
    dropped[1] = grant_hit && count[0] >= 2'd2 && second[0][7:0] == grant_qp && !second[0][8];
    if (dropped[0]) begin
      pick_first_valid  = count[0] >= 2'd2;
      pick_first        = second[0][7:0];
      pick_second_valid = count[0] == 2'd3;
      pick_second       = third[0][7:0];
    end else if (dropped[1]) begin
      pick_first_valid  = 1'b1;
      pick_first        = first[0][7:0];
      pick_second_valid = count[0] == 2'd3;
      pick_second       = third[0][7:0];
    end else begin
      pick_first_valid  = count[0] != 2'd0;
      pick_first        = first[0][7:0];
      pick_second_valid = count[0] >= 2'd2;
      pick_second       = second[0][7:0];
    end
  end

  // the pointer follows the grants of this bank
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (grant_hit) begin
      pointer <= grant_qp + 8'd1;
    end
  end

  // candidate registers at the inner edge
  logic cand_first_found;
  logic cand_second_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_first_found  <= 1'b0;
      cand_second_found <= 1'b0;
    end else begin
      cand_first_found  <= pick_first_valid;
      cand_second_found <= pick_second_valid;
    end
    cand_first_qp     <= pick_first;
    cand_second_qp    <= pick_second;
  end

  // class and stays of the candidates are read in the P2 cycle, from the
  // state after the grant that was in grant_q during P1
  logic [255:0] live;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      live[i] = enable[i] && timer_zero[i] && level[i] != 2'd0;
    end
  end

  assign cand_first_valid  = cand_first_found && live[cand_first_qp];
  assign cand_second_valid = cand_second_found && live[cand_second_qp];
  assign cand_first_class  = qp_class[cand_first_qp];
  assign cand_first_stays  = stays[cand_first_qp];
  assign cand_second_class = qp_class[cand_second_qp];
  assign cand_second_stays = stays[cand_second_qp];

  // register reads
  assign read_control = {zero_delay[read_qp], level[read_qp], timer_zero[read_qp], 3'b000, qp_class[read_qp][2:0], qp_class[read_qp][3], enable[read_qp]};

endmodule
