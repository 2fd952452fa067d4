module pick_bound_check (
  input logic              clk,
  input logic              rst,
  input logic [255:0]      enable,
  input logic [255:0]      timer_zero,
  input logic [255:0][2:0] level,
  input logic [255:0]      class_ready,
  input logic [255:0][3:0] qp_class,
  input logic [15:0]       class_ok_p2,
  input logic [255:0]      waited,
  input logic [255:0]      granted,
  input logic [255:0]      ready,
  input logic              withhold_even,
  input logic              withhold_odd,
  input logic              grant_hit,
  input logic [7:0]        grant_qp
);
  import pick_bound_pkg::*;

  int bank;
  longint cycle = 0;
  bit armed = 0;
  bit out_of_step = 0;

  // the withhold flags, registered here as the pick registers them, from
  // ports that every version of the pick has. Each cycle compares them with
  // the pick's own ready vector, so a copy out of step fails
  logic [1:0] held_now = '0;

  // The pick's class flops lag the central flags by a cycle, and P2 checks
  // the candidates against the central ones, with grant_q's reservation and
  // the port hold. A pick's QPs are judged by the flags of its own P2, one
  // cycle later, which the bind reaches in the grant arbiter, so a QP whose
  // class P2 masks is not ready in that pick.
  logic [255:0]      base_before;
  logic [255:0][3:0] class_before;

  // the pick two cycles back, whose grant is in grant_q now, and the
  // withhold flags of the two picks before this cycle's
  logic [255:0]      ready_judged;
  logic [1:0][1:0]   held_before;
  int                picks_seen;

  // waits that are open: a QP ready, apart from the withhold, in every pick since from
  bit     open[256];
  longint from[256];
  longint start[256];
  bit     count_reported[256];
  bit     run_reported[256];

  // per half, grants from picks in which it offered candidates, and the
  // latest run of them that went to the other half
  longint counted[2];
  int     other_run[2];

  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[") bank = path.substr(i + 7, path.len() - 1).atoi();
    if (bank < 0 || bank > 15) bank = monitors;
    monitors++;
    worst_qp[bank] = -1;
  end

  function automatic void clear();
    foreach (open[q]) open[q] = 0;
    ready_judged = '0;
    held_before = '0;
    picks_seen = 0;
    counted = '{0, 0};
    other_run = '{0, 0};
  endfunction

  function automatic string half_name(int h);
    return h == 0 ? "even" : "odd";
  endfunction

  // the pick of cycle p, whose grant is in grant_q in cycle p + 2. Loop
  // variables stand at the top, so that an error names the monitor alone
  function automatic void pick_step(longint p, logic [255:0] ready_then, logic [1:0] held_then);
    int w;
    int q;
    int h;
    longint count;
    int run;

    // waits begin and break with readiness
    for (q = 0; q < 256; q++) begin
      if (!ready_then[q]) begin
        open[q] = 0;
      end else if (!open[q]) begin
        open[q] = 1;
        from[q] = p;
        start[q] = counted[q % 2];
        count_reported[q] = 0;
        run_reported[q] = 0;
      end
    end
    if (!grant_hit) return;

    // a grant from a pick that could not have made it means the pipeline
    // alignment here is wrong, and every count with it
    w = int'(grant_qp);
    if (!ready_then[w] || held_then[w % 2])
      $error("pick bound: cycle %0d bank %0d qp 0x%03x granted, not ready in the pick of cycle %0d",
             cycle, bank, 256 * bank + w, p);

    // the granted QP's wait ends before its own grant is counted
    if (open[w]) begin
      waits[bank]++;
      open[w] = 0;
    end

    for (h = 0; h < 2; h++) begin
      if (held_then[h]) continue;
      counted[h]++;
      other_run[h] = (w % 2 == h) ? 0 : other_run[h] + 1;

      for (q = h; q < 256; q += 2) begin
        if (!open[q]) continue;
        count = counted[h] - start[q];
        run = count < other_run[h] ? int'(count) : other_run[h];
        if (count > worst_count[bank]) begin
          worst_count[bank] = int'(count);
          worst_qp[bank] = 256 * bank + q;
          worst_from[bank] = from[q];
        end
        if (run > worst_other_half[bank]) worst_other_half[bank] = run;
        if (count > GRANT_LIMIT && !count_reported[q]) begin
          count_reported[q] = 1;
          $error("pick bound: cycle %0d bank %0d qp 0x%03x, ready from cycle %0d: not granted in %0d grants of its bank from picks in which the %s half offered candidates, bound %0d",
                 cycle, bank, 256 * bank + q, from[q], count, half_name(h), GRANT_LIMIT);
        end
        if (run > OTHER_HALF_LIMIT && !run_reported[q]) begin
          run_reported[q] = 1;
          $error("pick bound: cycle %0d bank %0d qp 0x%03x, ready from cycle %0d: %0d grants in a row to the %s half, bound %0d, within %0d grants from picks in which the %s half offered candidates",
                 cycle, bank, 256 * bank + q, from[q], run, half_name(1 - h), OTHER_HALF_LIMIT, count, half_name(h));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [255:0] base_now;
    logic [255:0] ready_now;
    logic [255:0] judged;
    int q;
    int h;

    // ready apart from the withhold, by the pick's own flops
    for (q = 0; q < 256; q++) begin
      base_now[q] = enable[q] && timer_zero[q] && !waited[q] && level[q] != 3'd0;
      ready_now[q] = base_now[q] && class_ready[q];
    end

    // the previous cycle's pick, by the class flags of its P2
    for (q = 0; q < 256; q++)
      judged[q] = base_before[q] && class_ok_p2[class_before[q]];

    if (rst) begin
      armed = 1;
      clear();
    end else if (armed) begin
      for (q = 0; q < 256; q++)
        if (!out_of_step && ready_now[q] && !granted[q] && ready[q] == held_now[q % 2]) begin
          out_of_step = 1;
          $error("pick bound: cycle %0d bank %0d qp 0x%03x ready %0d in the pick, with the %s half's withhold copy at %0d",
                 cycle, bank, 256 * bank + q, ready[q], half_name(q % 2), held_now[q % 2]);
        end

      if (picks_seen >= 2) pick_step(cycle - 2, ready_judged, held_before[1]);
      picks[bank]++;
      for (h = 0; h < 2; h++) if (held_now[h]) withheld[bank][h]++;
      ready_judged = judged;
      held_before = {held_before[0], held_now};
      picks_seen++;
    end
    base_before = rst ? '0 : base_now;
    class_before = qp_class;

    held_now = rst ? 2'b00 : {withhold_odd, withhold_even};
    cycle++;
  end

endmodule

bind bank_pick pick_bound_check bound_check (
  .clk           (clk),
  .rst           (rst),
  .enable        (enable),
  .timer_zero    (timer_zero),
  .level         (level),
  .class_ready   (class_ready),
  .qp_class      (qp_class),
  .class_ok_p2   (bawku_tg.u_grant_arbiter.ok_now),
  .waited        (waited),
  .granted       (granted),
  .ready         (ready),
  .withhold_even (withhold_even),
  .withhold_odd  (withhold_odd),
  .grant_hit     (grant_hit),
  .grant_qp      (grant_qp)
);
