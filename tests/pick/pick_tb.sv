`timescale 1ns/1ps

module pick_tb;

  localparam int BANKS      = 2;
  localparam int QPS        = 256;
  localparam int ALL_QPS    = BANKS * QPS;
  localparam int HALF_QPS   = QPS / 2;
  localparam int BOUND      = 6 * HALF_QPS - 3;
  localparam int RUN_LIMIT  = 3;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_CASES  = 1200;
  localparam int ERRORS_SHOWN      = 4;
  localparam int REFUSED_CLASS      = 5;

  // demand withholds of a case
  localparam int DEMAND_NONE   = 0;
  localparam int DEMAND_EVEN   = 1;
  localparam int DEMAND_ODD    = 2;
  localparam int DEMAND_BOTH   = 3;
  localparam int DEMAND_BURSTS = 4;

  // placement of a bank's ready QPs
  localparam int PLACE_EVEN = 0;
  localparam int PLACE_ODD  = 1;
  localparam int PLACE_BOTH = 2;
  localparam int PLACE_GROUPS = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // pick inputs, one set per bank
  logic [15:0]                class_ok;
  logic [15:0]                class_ok_next;
  logic [1:0]                 port_hold;
  logic [BANKS-1:0]           grant_hit;
  logic [BANKS-1:0]           withhold_even;
  logic [BANKS-1:0]           withhold_odd;
  logic [BANKS-1:0]           expire_valid;
  logic [BANKS-1:0][5:0]      expire_word;
  logic [BANKS-1:0][3:0]      expire_lanes;
  logic [BANKS-1:0][15:0]     clear_high;
  logic [BANKS-1:0][15:0]     clear_low;
  logic [BANKS-1:0][1:0]      refresh_valid;
  logic [BANKS-1:0][1:0][6:0] refresh_row;
  logic [BANKS-1:0][1:0][2:0] refresh_level;
  logic [BANKS-1:0][1:0]      refresh_zero_delay;
  logic [BANKS-1:0]           control_write;
  logic [BANKS-1:0][7:0]      control_qp;
  logic [BANKS-1:0]           control_enable;
  logic [BANKS-1:0][3:0]      control_class;
  logic [BANKS-1:0]           reload_valid;
  logic [BANKS-1:0][7:0]      reload_qp;
  logic [BANKS-1:0][3:0]      reload_class;

  // candidates and grant register
  logic [BANKS-1:0]           cand_first_valid;
  logic [BANKS-1:0][7:0]      cand_first_qp;
  logic [BANKS-1:0][3:0]      cand_first_class;
  logic [BANKS-1:0]           cand_first_stays;
  logic [BANKS-1:0]           cand_second_valid;
  logic [BANKS-1:0][7:0]      cand_second_qp;
  logic [BANKS-1:0][3:0]      cand_second_class;
  logic [BANKS-1:0]           cand_second_stays;
  logic                       grant_q_valid;
  logic                       grant_q_reload;
  logic [BANKS-1:0]           grant_q_hit;
  logic [BANKS-1:0][15:0]     grant_q_high;
  logic [BANKS-1:0][15:0]     grant_q_low;
  logic [7:0]                 grant_q_qp;
  logic [3:0]                 grant_q_class;

  // QPs whose refresh always gives the top level
  logic [BANKS-1:0][QPS-1:0]  rich;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [11:0] read_control;

    assign grant_hit[b]  = grant_q_hit[b] && !grant_q_reload;

    bank_pick u_pick (
      .clk                (clk),
      .rst                (rst),
      .class_ok           (class_ok),
      .grant_hit          (grant_hit[b]),
      .grant_qp           (grant_q_qp),
      .grant_high         (grant_q_high[b]),
      .grant_low          (grant_q_low[b]),
      .withhold_even      (withhold_even[b]),
      .withhold_odd       (withhold_odd[b]),
      .expire_valid       (expire_valid[b]),
      .expire_word        (expire_word[b]),
      .expire_lanes       (expire_lanes[b]),
      .clear_high         (clear_high[b]),
      .clear_low          (clear_low[b]),
      .refresh_valid      (refresh_valid[b]),
      .refresh_row        (refresh_row[b]),
      .refresh_level      (refresh_level[b]),
      .refresh_zero_delay (refresh_zero_delay[b]),
      .becn_valid         (2'b00),
      .becn_qp            ('0),
      .becn_in_flight     (2'b00),
      .zero_delay_clear   (2'b00),
      .control_write      (control_write[b]),
      .control_qp         (control_qp[b]),
      .control_enable     (control_enable[b]),
      .control_class      (control_class[b]),
      .read_qp            (8'd0),
      .read_control       (read_control),
      .cand_first_valid   (cand_first_valid[b]),
      .cand_first_qp      (cand_first_qp[b]),
      .cand_first_class   (cand_first_class[b]),
      .cand_first_stays   (cand_first_stays[b]),
      .cand_second_valid  (cand_second_valid[b]),
      .cand_second_qp     (cand_second_qp[b]),
      .cand_second_class  (cand_second_class[b]),
      .cand_second_stays  (cand_second_stays[b])
    );
  end

  grant_arbiter #(
    .NUM_BANKS (BANKS)
  ) u_grant_arbiter (
    .clk               (clk),
    .rst               (rst),
    .cand_first_valid  (cand_first_valid),
    .cand_first_qp     (cand_first_qp),
    .cand_first_class  (cand_first_class),
    .cand_first_stays  (cand_first_stays),
    .cand_second_valid (cand_second_valid),
    .cand_second_qp    (cand_second_qp),
    .cand_second_class (cand_second_class),
    .cand_second_stays (cand_second_stays),
    .reload_valid      (reload_valid),
    .reload_qp         (reload_qp),
    .reload_class      (reload_class),
    .class_ok          (class_ok),
    .class_ok_next     (class_ok_next),
    .port_hold         (port_hold),
    .grant_q_valid     (grant_q_valid),
    .grant_q_reload    (grant_q_reload),
    .grant_q_hit       (grant_q_hit),
    .grant_q_high      (grant_q_high),
    .grant_q_low       (grant_q_low),
    .grant_q_qp        (grant_q_qp),
    .grant_q_class     (grant_q_class)
  );

  // stimulus random numbers, the same on any simulator
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  // the case
  typedef struct {
    string name;
    int    count[BANKS];
    int    place[BANKS];
    int    phase;
    int    demand;
    int    demand_start;
    int    demand_end;
    int    zero_delay_percent;
    int    rich_percent;
    int    credit_level;
    int    reload_per_mille;
    bit    refusals;
    bit    single;
    int    cycles;
  } case_t;

  case_t cases[MAX_CASES];
  int    case_count;
  case_t current;

  // model of each QP's pick state, QP k = bank * 256 + qp
  bit enabled[ALL_QPS];
  bit timer_zero[ALL_QPS];
  int level[ALL_QPS];
  bit zero_delay[ALL_QPS];
  int qp_class[ALL_QPS];
  bit used[ALL_QPS];
  bit keeps_zero_delay[ALL_QPS];
  int delay_visits[ALL_QPS];
  bit armed[ALL_QPS];
  int due[ALL_QPS];

  // ready by enable, timer and credit, as the pick sees them, and since when
  bit pick_ready[ALL_QPS];
  int ready_since[ALL_QPS];
  bit touched[ALL_QPS];
  int touched_list[$];

  // one open wait per ready QP, from the first pick in which it was ready
  bit window_open[ALL_QPS];
  int window_start[ALL_QPS];
  bit run_reported[ALL_QPS];

  int members[16][$];

  // per bank and half: grants from picks in which the half offered, the
  // current run of those that went to the other half, and the count after
  // each cycle
  int counted[BANKS][2];
  int other_run[BANKS][2];
  int counted_after[BANKS][2][MAX_CYCLES];

  // histories by cycle
  logic [15:0] class_ok_at[MAX_CYCLES];
  logic [15:0] ok_now_at[MAX_CYCLES];
  logic [15:0] class_ready_at[MAX_CYCLES];
  bit          offered[BANKS][2][MAX_CYCLES];

  // stimulus queues
  int control_list[BANKS][$];
  int refresh_list[BANKS][2][$];
  int refresh_pipe[BANKS][4];
  int reload_pending[BANKS];
  int setup_done;
  int burst_left[BANKS][2];

  // case results
  string case_name;
  int    worst_count;
  int    worst_count_qp;
  int    worst_wait;
  int    worst_wait_qp;
  int    worst_run;
  int    grants;
  int    reloads;
  int    refused;
  int    case_errors;
  int    shown[4];

  // run results
  int    failed_cases;
  int    check_errors[4];
  int    check_cases[4];
  int    sweep_worst_count;
  string sweep_worst_case;

  localparam int CHECK_BOUND     = 0;
  localparam int CHECK_RUN       = 1;
  localparam int CHECK_NOT_READY = 2;
  localparam int CHECK_WITHHELD  = 3;

  function automatic string check_name(int check);
    case (check)
      CHECK_BOUND:     return "bound";
      CHECK_RUN:       return "other half";
      CHECK_NOT_READY: return "not ready";
      default:         return "withheld";
    endcase
  endfunction

  function automatic void fail(int check, string text);
    case_errors++;
    check_errors[check]++;
    if (shown[check] < ERRORS_SHOWN) begin
      shown[check]++;
      $error("pick %s: %s check: %s", case_name, check_name(check), text);
    end
  endfunction

  function automatic string qp_text(int k);
    return $sformatf("bank %0d QP 0x%02x", k / QPS, k % QPS);
  endfunction

  function automatic int half_of(int k);
    return k % 2;
  endfunction

  // counted grants of a wait up to the count given, none before its first pick
  function automatic int window_count(int k, int now, int count_now);
    int start;
    start = window_start[k];
    if (now <= start + 1) begin
      return 0;
    end
    return count_now - counted_after[k / QPS][half_of(k)][start + 1];
  endfunction

  function automatic logic [15:0] class_ok_before(int t);
    return (t < 0) ? 16'hffff : class_ok_at[t];
  endfunction

  function automatic void touch(int k);
    if (!touched[k]) begin
      touched[k] = 1'b1;
      touched_list.push_back(k);
    end
  endfunction

  function automatic void close_window(int k, int now, bit granted);
    int count;
    int wait_cycles;
    count       = window_count(k, now, counted[k / QPS][half_of(k)]);
    wait_cycles = now - window_start[k];
    window_open[k] = 1'b0;
    if (count > worst_count) begin
      worst_count    = count;
      worst_count_qp = k;
    end
    if (granted && wait_cycles > worst_wait) begin
      worst_wait    = wait_cycles;
      worst_wait_qp = k;
    end
    if (count > BOUND) begin
      fail(CHECK_BOUND, $sformatf("%s ready from cycle %0d, %s in cycle %0d after %0d cycles, with a count of %0d against %0d",
                                  qp_text(k), window_start[k], granted ? "granted" : "still not granted", now,
                                  wait_cycles, count, BOUND));
    end
  endfunction

  function automatic void open_window(int k, int now);
    window_open[k]  = 1'b1;
    window_start[k] = now;
    run_reported[k] = 1'b0;
  endfunction

  // a QP's wait follows its readiness and its class flags
  function automatic void follow(int k, int now, logic [15:0] class_ready);
    bit ready;
    ready = pick_ready[k] && class_ready[qp_class[k]];
    if (ready && !window_open[k]) begin
      open_window(k, now);
    end else if (!ready && window_open[k]) begin
      close_window(k, now, 1'b0);
    end
  endfunction

  function automatic void evaluate(int k, int now, logic [15:0] class_ready);
    bit ready;
    ready = enabled[k] && timer_zero[k] && level[k] > 0;
    if (ready && !pick_ready[k]) begin
      ready_since[k] = now;
    end
    pick_ready[k] = ready;
    follow(k, now, class_ready);
  endfunction

  // other-half grants in a row, seen by the waits of half h that hold them all
  function automatic void check_run(int b, int h, int now);
    if (other_run[b][h] <= worst_run && other_run[b][h] <= RUN_LIMIT) begin
      return;
    end
    for (int r = 0; r < HALF_QPS; r++) begin
      int k;
      k = b * QPS + 2 * r + h;
      if (window_open[k] && window_count(k, now, counted[b][h]) >= other_run[b][h]) begin
        if (other_run[b][h] > worst_run) begin
          worst_run = other_run[b][h];
        end
        if (other_run[b][h] > RUN_LIMIT && !run_reported[k]) begin
          run_reported[k] = 1'b1;
          fail(CHECK_RUN, $sformatf("%s ready from cycle %0d: %0d grants in a row to the other half up to cycle %0d, count %0d",
                                    qp_text(k), window_start[k], other_run[b][h], now,
                                    window_count(k, now, counted[b][h])));
        end
      end
    end
  endfunction

  // one cycle, at the falling edge: observe the grant register, check, and drive the inputs of the cycle
  task automatic step(int t);
    logic [15:0] ok_now;
    logic [15:0] pick_flags;
    logic [15:0] class_ready;
    logic [15:0] changed;
    int          granted_qp;
    int          processing[$];

    // class flags of the cycle: one class is refused at times, and also
    // after a reservation of its own
    class_ok      = 16'hffff;
    class_ok_next = 16'hffff;
    if (current.refusals) begin
      class_ok[REFUSED_CLASS]      = below(8) != 0;
      class_ok_next[REFUSED_CLASS] = below(2) != 0;
    end
    for (int k = 0; k < 16; k++) begin
      ok_now[k] = ((grant_q_valid && !grant_q_reload && grant_q_class == 4'(k)) ? class_ok_next[k] : class_ok[k])
                  && !port_hold[k / 8];
    end
    class_ready       = class_ok_before(t - 1) & ok_now;
    for (int b = 0; b < BANKS; b++) begin
      if (cand_first_valid[b] && !ok_now[cand_first_class[b]]) begin
        refused++;
      end
    end
    class_ok_at[t]    = class_ok;
    ok_now_at[t]      = ok_now;
    class_ready_at[t] = class_ready;

    // the grant of the cycle
    granted_qp = -1;
    if (grant_q_valid && grant_q_reload) begin
      reloads++;
      for (int b = 0; b < BANKS; b++) begin
        if (grant_q_hit[b]) begin
          reload_pending[b]--;
          reload_qp[b]    = 8'(below(QPS));
          reload_class[b] = 4'(below(16));
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (grant_hit[b]) begin
        granted_qp = b * QPS + int'(grant_q_qp);
      end
    end

    if (granted_qp >= 0) begin
      int k;
      int b;
      int h;
      k = granted_qp;
      b = k / QPS;
      h = half_of(k);
      grants++;

      if (t < 2 || !offered[b][h][t - 2]) begin
        fail(CHECK_WITHHELD, $sformatf("%s granted in cycle %0d from the pick of cycle %0d, in which its half withheld",
                                       qp_text(k), t, t - 2));
      end
      // ready at its pick, with the class flag that the pick had, and still at P2
      pick_flags = class_ok_before(t - 3);
      if (t < 2 || !pick_ready[k] || ready_since[k] > t - 2 || !pick_flags[qp_class[k]]
          || !ok_now_at[t - 1][qp_class[k]]) begin
        fail(CHECK_NOT_READY, $sformatf("%s granted in cycle %0d: enable %0d, timer %0d, level %0d, ready from cycle %0d, class %0d flags %0d %0d",
                                        qp_text(k), t, enabled[k], timer_zero[k], level[k],
                                        pick_ready[k] ? ready_since[k] : -1, qp_class[k],
                                        pick_flags[qp_class[k]], (t < 1) ? 1'b0 : ok_now_at[t - 1][qp_class[k]]));
      end

      // the wait that ends here is counted before the grant itself
      if (window_open[k]) begin
        close_window(k, t, 1'b1);
      end
      for (int half = 0; half < 2; half++) begin
        if (t >= 2 && offered[b][half][t - 2]) begin
          counted[b][half]++;
          other_run[b][half] = (h == half) ? 0 : other_run[b][half] + 1;
          check_run(b, half, t);
        end
      end

      // the grant's own effect, seen by the pick in this cycle
      if (level[k] > 0) begin
        level[k]--;
      end
      if (!zero_delay[k]) begin
        timer_zero[k] = 1'b0;
        armed[k]      = 1'b1;
        due[k]        = t + 7 + 64 * delay_visits[k];
      end
      refresh_pipe[b][0] = k;
      touch(k);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < 2; h++) begin
        counted_after[b][h][t] = counted[b][h];
      end
    end

    // readiness of the QPs touched in the last cycle or by this grant
    processing = touched_list;
    touched_list = {};
    foreach (processing[i]) begin
      touched[processing[i]] = 1'b0;
      evaluate(processing[i], t, class_ready);
    end
    changed = class_ready ^ ((t == 0) ? 16'hffff : class_ready_at[t - 1]);
    for (int k = 0; k < 16; k++) begin
      if (changed[k]) begin
        for (int i = 0; i < members[k].size(); i++) begin
          follow(members[k][i], t, class_ready);
        end
      end
    end

    // the single QP of its bank is granted in every pick that its half offers
    if (current.single && granted_qp < 0) begin
      for (int k = 0; k < ALL_QPS; k++) begin
        if (pick_ready[k] && t >= ready_since[k] + 2 && offered[k / QPS][half_of(k)][t - 2]) begin
          fail(CHECK_WITHHELD, $sformatf("%s, alone in its bank and ready from cycle %0d, not granted in cycle %0d",
                                         qp_text(k), ready_since[k], t));
        end
      end
    end

    // inputs of the cycle, and their effect on the next
    for (int b = 0; b < BANKS; b++) begin
      bit demand_even;
      bit demand_odd;
      int phase;

      control_write[b] = 1'b0;
      if (control_list[b].size() > 0) begin
        int k;
        k = control_list[b].pop_front();
        control_write[b]  = 1'b1;
        control_qp[b]     = 8'(k % QPS);
        control_enable[b] = 1'b1;
        control_class[b]  = 4'(qp_class[k]);
        enabled[k]    = 1'b1;
        zero_delay[k] = 1'b0;
        touch(k);
      end

      for (int h = 0; h < 2; h++) begin
        int k;
        k = -1;
        if (refresh_pipe[b][3] >= 0 && half_of(refresh_pipe[b][3]) == h) begin
          k = refresh_pipe[b][3];
        end else if (!control_write[b] && control_list[b].size() == 0 && refresh_list[b][h].size() > 0) begin
          k = refresh_list[b][h].pop_front();
        end
        refresh_valid[b][h] = k >= 0;
        if (k >= 0) begin
          refresh_row[b][h]        = 7'((k % QPS) / 2);
          level[k]      = rich[b][k % QPS] ? 7 : current.credit_level;
          zero_delay[k] = keeps_zero_delay[k];
          refresh_level[b][h]      = 3'(level[k]);
          refresh_zero_delay[b][h] = keeps_zero_delay[k];
          touch(k);
        end
      end

      // the timer scan reads one word of four lanes a cycle
      expire_valid[b] = 1'b1;
      expire_word[b]  = 6'(t % 64);
      expire_lanes[b] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int k;
        k = b * QPS + 4 * (t % 64) + lane;
        if (armed[k] && due[k] <= t) begin
          expire_lanes[b][lane] = 1'b1;
          armed[k]      = 1'b0;
          timer_zero[k] = 1'b1;
          touch(k);
        end
      end

      // the fixed withhold, and the demand ones
      phase = (current.phase + t) % 11;
      demand_even = 1'b0;
      demand_odd  = 1'b0;
      if (t >= current.demand_start && t < current.demand_end) begin
        demand_even = current.demand == DEMAND_EVEN || (current.demand == DEMAND_BOTH && t - current.demand_start < 2000);
        demand_odd  = current.demand == DEMAND_ODD || (current.demand == DEMAND_BOTH && t - current.demand_start >= 2000);
        if (current.demand == DEMAND_BURSTS) begin
          for (int h = 0; h < 2; h++) begin
            if (burst_left[b][h] > 0) begin
              burst_left[b][h]--;
            end else if (below(64) == 0) begin
              burst_left[b][h] = 1 + below((below(4) == 0) ? 400 : 24);
            end
          end
          demand_even = burst_left[b][0] > 0;
          demand_odd  = burst_left[b][1] > 0;
        end
      end
      withhold_even[b] = phase == 10 || demand_even;
      withhold_odd[b]  = phase == 4 || demand_odd;
      offered[b][0][t + 1] = !withhold_even[b];
      offered[b][1][t + 1] = !withhold_odd[b];

      // reload slots, shown until they reach the grant register
      if (current.reload_per_mille > 0 && t > setup_done && below(1000) < current.reload_per_mille) begin
        reload_pending[b]++;
      end
      reload_valid[b] = reload_pending[b] > 0;

      for (int s = 3; s > 0; s--) begin
        refresh_pipe[b][s] = refresh_pipe[b][s - 1];
      end
      refresh_pipe[b][0] = -1;
    end
  endtask

  // the QPs of a bank that a case makes ready
  function automatic void place(int b, int count, int where);
    int order[$];
    for (int q = 0; q < QPS; q++) begin
      if (where == PLACE_BOTH || q % 2 == where || (where == PLACE_GROUPS && q % 16 < 4)) begin
        order.push_back(q);
      end
    end
    if (where != PLACE_GROUPS) begin
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j        = below(i + 1);
        swap     = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    for (int i = 0; i < count && i < order.size(); i++) begin
      used[b * QPS + order[i]] = 1'b1;
    end
  endfunction

  task automatic run_case(int index);
    case_t c;
    c            = cases[index];
    current      = c;
    case_name    = c.name;
    random_state = 32'h9e3779b9 ^ (32'(index + 1) * 32'h85ebca6b);
    void'(next_random());

    worst_count    = 0;
    worst_count_qp = -1;
    worst_wait     = 0;
    worst_wait_qp  = -1;
    worst_run      = 0;
    grants         = 0;
    reloads        = 0;
    refused        = 0;
    case_errors    = 0;
    shown          = '{default: 0};
    foreach (members[k]) begin
      members[k] = {};
    end
    touched_list = {};
    for (int b = 0; b < BANKS; b++) begin
      control_list[b] = {};
      refresh_list[b][0] = {};
      refresh_list[b][1] = {};
      refresh_pipe[b] = '{default: -1};
      reload_pending[b] = 0;
      burst_left[b] = '{default: 0};
      counted[b] = '{default: 0};
      other_run[b] = '{default: 0};
    end

    for (int k = 0; k < ALL_QPS; k++) begin
      enabled[k]          = 1'b0;
      timer_zero[k]       = 1'b0;
      level[k]            = 0;
      zero_delay[k]       = 1'b0;
      used[k]             = 1'b0;
      armed[k]            = 1'b0;
      pick_ready[k]       = 1'b0;
      touched[k]            = 1'b0;
      window_open[k]      = 1'b0;
      qp_class[k]         = below(16);
      keeps_zero_delay[k] = below(100) < c.zero_delay_percent;
      delay_visits[k]     = (below(4) == 0) ? 1 : 0;
      rich[k / QPS][k % QPS] = keeps_zero_delay[k] && below(100) < c.rich_percent;
      members[qp_class[k]].push_back(k);
    end
    for (int b = 0; b < BANKS; b++) begin
      place(b, c.count[b], c.place[b]);
    end

    // setup: enable and class, then credit and the zero-delay bit, then the timers
    for (int k = 0; k < ALL_QPS; k++) begin
      if (used[k]) begin
        control_list[k / QPS].push_back(k);
        refresh_list[k / QPS][half_of(k)].push_back(k);
      end
    end
    setup_done = 0;
    for (int b = 0; b < BANKS; b++) begin
      int length;
      length = control_list[b].size();
      length += (refresh_list[b][0].size() > refresh_list[b][1].size()) ? refresh_list[b][0].size() : refresh_list[b][1].size();
      if (length > setup_done) begin
        setup_done = length;
      end
    end
    for (int k = 0; k < ALL_QPS; k++) begin
      if (used[k]) begin
        armed[k] = 1'b1;
        due[k]   = setup_done + 1;
      end
    end

    // reset, with every timer cleared as the bank does
    rst            = 1'b1;
    control_write  = '0;
    refresh_valid  = '0;
    expire_valid   = '0;
    withhold_even  = '0;
    withhold_odd   = '0;
    reload_valid   = '0;
    reload_qp      = '0;
    reload_class   = '0;
    class_ok       = 16'hffff;
    class_ok_next  = 16'hffff;
    port_hold      = 2'b00;
    clear_high     = '1;
    clear_low      = '1;
    repeat (3) @(negedge clk);
    rst        = 1'b0;
    clear_high = '0;
    clear_low  = '0;
    for (int b = 0; b < BANKS; b++) begin
      offered[b][0][0] = 1'b1;
      offered[b][1][0] = 1'b1;
    end

    for (int t = 0; t < c.cycles; t++) begin
      step(t);
      @(negedge clk);
    end

    // waits still open at the end
    for (int k = 0; k < ALL_QPS; k++) begin
      if (window_open[k]) begin
        close_window(k, c.cycles, 1'b0);
      end
    end

    if (case_errors > 0) begin
      failed_cases++;
    end
    foreach (shown[check]) begin
      if (shown[check] > 0) begin
        check_cases[check]++;
      end
    end
    if (worst_count > sweep_worst_count) begin
      sweep_worst_count = worst_count;
      sweep_worst_case  = c.name;
    end
    $display("pick: %s %0d cycles, %0d grants, %0d reloads, %0d refusals, worst count %0d (%s), worst wait %0d cycles (%s), other half %0d in a row, %0d errors",
             c.name, c.cycles, grants, reloads, refused, worst_count, (worst_count_qp < 0) ? "none" : qp_text(worst_count_qp),
             worst_wait, (worst_wait_qp < 0) ? "none" : qp_text(worst_wait_qp), worst_run, case_errors);
  endtask

  function automatic void add_case(case_t c);
    if (case_count == MAX_CASES) begin
      $fatal(1, "pick: more than %0d cases", MAX_CASES);
    end
    cases[case_count] = c;
    case_count++;
  endfunction

  function automatic case_t base_case(string name, int count, int where);
    case_t c;
    c.name               = name;
    c.count              = '{count, 0};
    c.place              = '{where, PLACE_BOTH};
    c.phase              = 0;
    c.demand             = DEMAND_NONE;
    c.demand_start       = 0;
    c.demand_end         = 0;
    c.zero_delay_percent = 50;
    c.rich_percent       = 50;
    c.credit_level       = 3;
    c.reload_per_mille   = 0;
    c.refusals           = 1'b0;
    c.single             = 1'b0;
    c.cycles             = 0;
    return c;
  endfunction

  // setup cycles of a bank with this many QPs, then the run
  function automatic int length(int count, int run);
    return count + (count + 1) / 2 + 70 + run;
  endfunction

  function automatic void build_cases();
    int    counts[12] = '{1, 2, 3, 4, 11, 22, 44, 45, 64, 128, 200, 256};
    string place_name[3] = '{"even", "odd", "both"};
    string demand_name[4] = '{"", "even", "odd", "turns"};
    string mix_name[3]    = '{"zero_delay", "mixed", "timer"};

    // ready QPs per bank at every phase of the fixed withhold
    foreach (counts[i]) begin
      for (int where = PLACE_EVEN; where <= PLACE_BOTH; where++) begin
        for (int busy = 0; busy < 2; busy++) begin
          if (where != PLACE_BOTH && counts[i] > HALF_QPS) begin
            continue;
          end
          if (where == PLACE_ODD && busy == 0) begin
            continue;
          end
          for (int phase = 0; phase < 11; phase++) begin
            case_t c;
            c = base_case($sformatf("ready%0d_%s_%s_p%0d", counts[i], place_name[where], busy ? "busy" : "idle", phase),
                          counts[i], where);
            c.phase              = phase;
            c.count[1]           = busy ? counts[i] : 0;
            c.place[1]           = where;
            c.zero_delay_percent = (phase % 3 == 0) ? 100 : (phase % 3 == 1) ? 50 : 0;
            c.credit_level       = (phase % 4 == 1) ? 1 : 3;
            c.reload_per_mille   = (phase % 4 == 3) ? 20 : 0;
            c.refusals           = phase % 4 == 2;
            c.single             = counts[i] == 1 && !busy && c.zero_delay_percent == 100 && c.credit_level == 3
                                   && c.reload_per_mille == 0 && !c.refusals;
            if (c.single) begin
              c.rich_percent = 100;
            end
            c.cycles             = length(counts[i], 1200);
            add_case(c);
          end
        end
      end
    end

    // four QPs at the start of each of 11 groups of 16, each granted once
    // and then ready again from its credit refresh, so that the bank's round
    // lasts 44 cycles and each group meets the withhold at the same visit
    for (int phase = 0; phase < 11; phase++) begin
      case_t c;
      c = base_case($sformatf("round44_p%0d", phase), 44, PLACE_GROUPS);
      c.phase              = phase;
      c.zero_delay_percent = 100;
      c.rich_percent       = 0;
      c.credit_level       = 1;
      c.cycles             = length(44, 2400);
      add_case(c);
    end

    // one half withheld in every cycle for thousands of cycles
    foreach (counts[i]) begin
      if (counts[i] < 22) begin
        continue;
      end
      for (int demand = DEMAND_EVEN; demand <= DEMAND_BOTH; demand++) begin
        case_t c;
        c = base_case($sformatf("sustained%0d_%s", counts[i], demand_name[demand]), counts[i], PLACE_BOTH);
        c.phase              = i % 11;
        c.count[1]           = (i % 2 == 0) ? counts[i] : 0;
        c.demand             = demand;
        c.demand_start       = length(counts[i], 0);
        c.demand_end         = c.demand_start + ((demand == DEMAND_BOTH) ? 4000 : 3000);
        c.zero_delay_percent = 100 - 25 * (demand - 1);
        c.reload_per_mille   = (demand == DEMAND_ODD) ? 10 : 0;
        c.refusals           = demand == DEMAND_EVEN;
        c.cycles             = c.demand_end + 1500;
        add_case(c);
      end
    end

    // irregular bursts on either half
    foreach (counts[i]) begin
      for (int mix = 0; mix < 3; mix++) begin
        case_t c;
        c = base_case($sformatf("bursts%0d_%s", counts[i], mix_name[mix]), counts[i], PLACE_BOTH);
        c.phase              = (i + mix) % 11;
        c.count[1]           = (mix == 1) ? counts[i] : 0;
        c.demand             = DEMAND_BURSTS;
        c.demand_start       = 0;
        c.demand_end         = 1 << 30;
        c.zero_delay_percent = 100 - 50 * mix;
        c.reload_per_mille   = 10;
        c.refusals           = 1'b1;
        c.cycles             = length(counts[i], 3000);
        add_case(c);
      end
    end
  endfunction

  initial begin
    string only;
    int    first;
    int    last;
    int    done;

    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    build_cases();
    first = 0;
    last  = case_count;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));

    failed_cases      = 0;
    check_errors      = '{default: 0};
    check_cases       = '{default: 0};
    sweep_worst_count = 0;
    sweep_worst_case  = "none";
    done              = 0;
    for (int i = first; i < last && i < case_count; i++) begin
      if (only == "" || cases[i].name == only) begin
        run_case(i);
        done++;
      end
    end

    if (failed_cases == 0) begin
      $display("PICK PASS: %0d cases, worst count %0d (%s) against %0d", done, sweep_worst_count, sweep_worst_case, BOUND);
    end else begin
      $display("PICK FAIL: %0d of %0d cases failed", failed_cases, done);
      foreach (check_errors[check]) begin
        $display("PICK FAIL: %s check: %0d errors in %0d cases", check_name(check), check_errors[check], check_cases[check]);
      end
      $fatal(1, "pick: %0d of %0d cases failed", failed_cases, done);
    end
    $finish;
  end

endmodule
