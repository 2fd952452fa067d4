-- One rule is one core clock cycle with at most one outside event in it: a
-- timer lane passes its expiry, the scan reads one bank's timer word, a
-- credit record or a BECN arrives, or the class-ok flags of class 1 change.

const
  BANKS: 2;
  QPS: 4;
  CREDIT_MAX: 7;
  WITHHOLD_PERIOD: 3;
  WAIT_LIMIT: 4;

  -- credit records keep QPs below CAPPED_QPS at CREDIT_CAP or less and the
  -- rest at 1 or less; the wait bound is checked for QPs below WATCHED
  CREDIT_CAP: 3;
  CAPPED_QPS: 1;
  WAIT_BOUND: 6;
  WATCHED: 1;

  -- 0 lets the class-ok flags of class 1 change, 1 sends a BECN to QP 0
  SCENARIO: 0;

  CREDIT_EVENT: 1 + QPS + BANKS;
  BECN_EVENT: CREDIT_EVENT + QPS;
  FLAGS_EVENT: BECN_EVENT + QPS;
  EVENTS: FLAGS_EVENT + 2;

  -- design rules that the counterexamples led to
  FORWARD: true;
  SCAN_GUARD: true;

type
  qp_t: 0..QPS-1;
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  class_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  level_t: 0..3;
  index_t: 0..1;

  word_t: record
    credit: credit_t;
    index: index_t;
  end;

  grant_t: record
    valid: boolean;
    qp: qp_t;
    cleared: boolean;
    index: index_t;
    delay: boolean;
  end;

  candidate_t: record
    valid: boolean;
    qp: qp_t;
    stays: boolean;
  end;

  hold_t: enum { free, waiting, running };

var
  -- per-QP flops in the bank
  tz: array[qp_t] of boolean;
  cl: array[qp_t] of level_t;
  zd: array[qp_t] of boolean;

  -- pick
  cand_first: array[bank_t] of candidate_t;
  cand_second: array[bank_t] of candidate_t;
  pointer: array[bank_t] of half_t;
  bank_turn: bank_t;
  flags: 0..2;
  phase: 0..WITHHOLD_PERIOD-1;

  -- grant pipeline, G0 to G4
  grant_q: grant_t;
  g1: grant_t;
  g2: grant_t;
  g3: grant_t;
  g4: grant_t;
  drain1: array[qp_t] of boolean;
  drain2: array[qp_t] of boolean;

  -- state macro: mem is what a read returns, the previous cycle's write
  -- is not yet visible to it
  mem: array[qp_t] of word_t;
  written: array[qp_t] of boolean;
  written_word: array[qp_t] of word_t;

  -- timer lanes, likewise one cycle behind for the scan
  armed: array[qp_t] of boolean;
  lane_fresh: array[qp_t] of boolean;
  lane_before: array[qp_t] of boolean;

  -- pending tables
  pending_credit: array[qp_t] of credit_t;
  pending_becn: array[qp_t] of boolean;
  pending_wait: array[qp_t] of 0..WAIT_LIMIT;

  -- abstract per-QP reference
  ref_credit: array[qp_t] of 0..CREDIT_CAP;
  ref_index: array[qp_t] of index_t;
  hold: array[qp_t] of hold_t;
  excused: array[qp_t] of boolean;
  waited: array[qp_t] of 0..WAIT_BOUND;

function bank_of(q: qp_t): bank_t;
begin
  return q / 2;
end;

function half_of(q: qp_t): half_t;
begin
  return q % 2;
end;

function class_of(q: qp_t): class_t;
begin
  return q % 2;
end;

function credit_cap(q: qp_t): 1..CREDIT_CAP;
begin
  return q < CAPPED_QPS ? CREDIT_CAP : 1;
end;

function latest(q: qp_t): word_t;
begin
  if written[q] then
    return written_word[q];
  end;
  return mem[q];
end;

function latest_credit(q: qp_t): credit_t;
var word: word_t;
begin
  word := latest(q);
  return word.credit;
end;

function latest_index(q: qp_t): index_t;
var word: word_t;
begin
  word := latest(q);
  return word.index;
end;

function uncharged(q: qp_t): 0..3;
begin
  return ((grant_q.valid & grant_q.qp = q) ? 1 : 0) + ((g1.valid & g1.qp = q) ? 1 : 0) +
         ((g2.valid & g2.qp = q) ? 1 : 0);
end;

function pending(q: qp_t): boolean;
begin
  return pending_credit[q] > 0 | pending_becn[q];
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.qp;
  undefine g.cleared;
  undefine g.index;
  undefine g.delay;
end;

startstate "reset"
  for q: qp_t do
    tz[q] := false;
    cl[q] := 1;
    zd[q] := true;
    mem[q].credit := 1;
    mem[q].index := 0;
    written[q] := false;
    undefine written_word[q];
    armed[q] := false;
    lane_fresh[q] := false;
    undefine lane_before[q];
    pending_credit[q] := 0;
    pending_becn[q] := false;
    pending_wait[q] := 0;
    drain1[q] := false;
    drain2[q] := false;
    ref_credit[q] := 1;
    ref_index[q] := 0;
    hold[q] := free;
    excused[q] := false;
    waited[q] := 0;
  end;
  for b: bank_t do
    cand_first[b].valid := false;
    undefine cand_first[b].qp;
    undefine cand_first[b].stays;
    cand_second[b] := cand_first[b];
    pointer[b] := 0;
  end;
  bank_turn := 0;
  flags := 0;
  phase := 0;
  clear_grant(grant_q);
  clear_grant(g1);
  clear_grant(g2);
  clear_grant(g3);
  clear_grant(g4);
end;

ruleset event: 0..EVENTS-1 do
rule "cycle"
  (event < 1 | event > QPS | (armed[event-1] & !lane_fresh[event-1])) &
  (event < CREDIT_EVENT | event >= CREDIT_EVENT + QPS |
     ref_credit[event-CREDIT_EVENT] < credit_cap(event-CREDIT_EVENT)) &
  (event < BECN_EVENT | event >= BECN_EVENT + QPS |
     (SCENARIO = 1 & event = BECN_EVENT & ref_index[0] = 0)) &
  (event < FLAGS_EVENT | SCENARIO = 0)
==>
var
  timer: 0..QPS+BANKS;
  ok: array[class_t] of boolean;
  ok_after: array[class_t] of boolean;
  credit_in: array[qp_t] of boolean;
  becn_in: array[qp_t] of boolean;
  word: word_t;
  merged: array[qp_t] of boolean;
  new_word: array[qp_t] of word_t;
  charged: array[qp_t] of credit_t;
  arm: array[qp_t] of boolean;
  expire_now: array[qp_t] of boolean;
  set_tz: array[qp_t] of boolean;
  view: boolean;
  in_pipeline: boolean;
  choice: array[bank_t] of candidate_t;
  first: candidate_t;
  second: candidate_t;
  picked: boolean;
  pick: qp_t;
  next_grant: grant_t;
  next_g4: grant_t;
  next_g3: grant_t;
  ready: array[qp_t] of boolean;
  stays: array[qp_t] of boolean;
  live_zd: boolean;
  grant_clears: boolean;
  level: 0..CREDIT_MAX;
  later: 0..2;
  p: half_t;
  q0: qp_t;
  q1: qp_t;
begin
  -- inputs
  timer := QPS + BANKS;
  if event >= 1 & event <= QPS + BANKS then
    timer := event - 1;
  end;
  ok[0] := true;
  ok_after[0] := true;
  ok[1] := flags != 2;
  ok_after[1] := flags = 0;
  for q: qp_t do
    credit_in[q] := event = CREDIT_EVENT + q;
    becn_in[q] := event = BECN_EVENT + q;
  end;

  -- G2 read, merge, charge and write-back
  for q: qp_t do
    merged[q] := false;
    undefine new_word[q];
    undefine charged[q];
    if (g2.valid & g2.qp = q) | drain2[q] then
      if FORWARD then
        word := latest(q);
      else
        word := mem[q];
      end;
      assert word.credit + pending_credit[q] <= CREDIT_MAX "credit field overflow";
      word.credit := word.credit + pending_credit[q];
      if pending_becn[q] then
        word.index := 1;
      end;
      if (g2.valid & g2.qp = q) then
        assert word.credit > 0 "credit overdrawn at G2";
        word.credit := word.credit - 1;
        charged[q] := word.credit;
      end;
      merged[q] := true;
      new_word[q] := word;
    end;
  end;

  -- G3 CCT read, G4 timer lane write, BECN reload
  next_g4 := g3;
  if g3.valid then
    next_g4.delay := g3.index = 1 | pending_becn[g3.qp];
    undefine next_g4.index;
  end;
  for q: qp_t do
    arm[q] := becn_in[q];
    expire_now[q] := false;
  end;
  if g4.valid then
    if g4.delay then
      arm[g4.qp] := true;
    elsif g4.cleared then
      expire_now[g4.qp] := true;
    end;
  end;

  -- timer scan; data read this cycle predates last cycle's lane write
  for q: qp_t do
    set_tz[q] := false;
    if timer = QPS + bank_of(q) then
      view := lane_fresh[q] ? lane_before[q] : armed[q];
      in_pipeline := (grant_q.valid & grant_q.qp = q) | (g1.valid & g1.qp = q) | (g2.valid & g2.qp = q) |
                     (g3.valid & g3.qp = q) | (g4.valid & g4.qp = q);
      if !view & !in_pipeline & !(SCAN_GUARD & lane_fresh[q]) then
        set_tz[q] := true;
      end;
    end;
  end;

  -- P2 and the bank round robin
  for b: bank_t do
    first := cand_first[b];
    second := cand_second[b];
    choice[b].valid := false;
    undefine choice[b].qp;
    undefine choice[b].stays;
    if first.valid then
      if !((grant_q.valid & grant_q.qp = first.qp) & !first.stays) &
         ((grant_q.valid & class_of(grant_q.qp) = class_of(first.qp))
            ? ok_after[class_of(first.qp)] : ok[class_of(first.qp)]) then
        choice[b] := first;
      end;
    end;
    if !choice[b].valid & second.valid then
      if !((grant_q.valid & grant_q.qp = second.qp) & !second.stays) &
         ((grant_q.valid & class_of(grant_q.qp) = class_of(second.qp))
            ? ok_after[class_of(second.qp)] : ok[class_of(second.qp)]) then
        choice[b] := second;
      end;
    end;
  end;
  picked := false;
  undefine pick;
  if choice[bank_turn].valid then
    picked := true;
    pick := choice[bank_turn].qp;
  elsif choice[1 - bank_turn].valid then
    picked := true;
    pick := choice[1 - bank_turn].qp;
  end;

  -- P1 in each bank, from the state after grant_q
  for q: qp_t do
    live_zd := zd[q] & !pending_becn[q];
    if (grant_q.valid & grant_q.qp = q) then
      ready[q] := tz[q] & live_zd & cl[q] >= 2 & ok[class_of(q)];
      stays[q] := tz[q] & live_zd & cl[q] = 3;
    else
      ready[q] := tz[q] & cl[q] >= 1 & ok[class_of(q)];
      stays[q] := tz[q] & live_zd & cl[q] >= 2;
    end;
    if phase = half_of(q) | pending_wait[q] = WAIT_LIMIT then
      ready[q] := false;
    end;
  end;

  -- properties of the new grant, checked against the reference
  if picked then
    assert ref_credit[pick] > 0 "grant without credit";
    assert hold[pick] = free | excused[pick] "grant while its delay runs";
  end;

  -- bounded wait
  for q: qp_t do
    if picked & pick = q then
      waited[q] := 0;
    elsif q < WATCHED & tz[q] & cl[q] >= 1 & ok[class_of(q)] then
      assert waited[q] < WAIT_BOUND "ready QP not granted within the bound";
      waited[q] := waited[q] + 1;
    else
      waited[q] := 0;
    end;
  end;

  -- reference
  for q: qp_t do
    if arm[q] & hold[q] = waiting then
      hold[q] := running;
    end;
    if timer = q & hold[q] = running then
      hold[q] := free;
    end;
  end;
  if picked then
    ref_credit[pick] := ref_credit[pick] - 1;
    if ref_index[pick] = 1 then
      hold[pick] := waiting;
    end;
  end;
  for q: qp_t do
    excused[q] := becn_in[q];
    if credit_in[q] then
      ref_credit[q] := ref_credit[q] + 1;
    end;
    if becn_in[q] then
      ref_index[q] := 1;
      hold[q] := running;
    end;
  end;

  -- per-QP flops
  if grant_q.valid then
    grant_clears := !zd[grant_q.qp] | pending_becn[grant_q.qp];
  else
    grant_clears := false;
  end;
  for q: qp_t do
    live_zd := zd[q] & !pending_becn[q];
    if (g2.valid & g2.qp = q) then
      later := ((g1.valid & g1.qp = q) ? 1 : 0) + ((grant_q.valid & grant_q.qp = q) ? 1 : 0);
      level := charged[q] + (credit_in[q] ? 1 : 0) - later;
      cl[q] := level > 3 ? 3 : level;
    else
      if (grant_q.valid & grant_q.qp = q) & cl[q] > 0 then
        cl[q] := cl[q] - 1;
      end;
      if credit_in[q] & cl[q] < 3 then
        cl[q] := cl[q] + 1;
      end;
    end;
    if (grant_q.valid & grant_q.qp = q) & !live_zd then
      tz[q] := false;
    end;
    if set_tz[q] then
      tz[q] := true;
    end;
    if arm[q] then
      tz[q] := false;
    end;
    if merged[q] then
      zd[q] := new_word[q].index = 0;
    end;
  end;

  -- pending tables and drain slots
  for q: qp_t do
    if merged[q] then
      pending_credit[q] := 0;
      pending_becn[q] := false;
    end;
    if credit_in[q] then
      pending_credit[q] := pending_credit[q] + 1;
    end;
    if becn_in[q] then
      pending_becn[q] := true;
    end;
    if pending(q) & !merged[q] then
      pending_wait[q] := pending_wait[q] < WAIT_LIMIT ? pending_wait[q] + 1 : WAIT_LIMIT;
    else
      pending_wait[q] := 0;
    end;
    drain2[q] := drain1[q];
    drain1[q] := pending(q) & !(grant_q.valid & grant_q.qp = q) & !(g1.valid & g1.qp = q) & !drain2[q];
  end;

  -- state macro write
  for q: qp_t do
    if written[q] then
      mem[q] := written_word[q];
    end;
    written[q] := merged[q];
    written_word[q] := new_word[q];
  end;

  -- timer lanes
  for q: qp_t do
    if arm[q] | expire_now[q] then
      lane_fresh[q] := true;
      lane_before[q] := armed[q];
      armed[q] := arm[q];
    else
      lane_fresh[q] := false;
      undefine lane_before[q];
      if timer = q then
        armed[q] := false;
      end;
    end;
  end;

  -- candidates
  for b: bank_t do
    q0 := 2*b + pointer[b];
    q1 := 2*b + 1 - pointer[b];
    cand_first[b].valid := false;
    undefine cand_first[b].qp;
    undefine cand_first[b].stays;
    cand_second[b] := cand_first[b];
    if ready[q0] then
      cand_first[b].valid := true;
      cand_first[b].qp := q0;
      cand_first[b].stays := stays[q0];
      if ready[q1] then
        cand_second[b].valid := true;
        cand_second[b].qp := q1;
        cand_second[b].stays := stays[q1];
      end;
    elsif ready[q1] then
      cand_first[b].valid := true;
      cand_first[b].qp := q1;
      cand_first[b].stays := stays[q1];
    end;
  end;

  -- pipeline advance
  next_g3 := g2;
  if g2.valid then
    next_g3.index := new_word[g2.qp].index;
  end;
  g4 := next_g4;
  g3 := next_g3;
  g2 := g1;
  g1 := grant_q;
  if grant_q.valid then
    g1.cleared := grant_clears;
  end;
  clear_grant(next_grant);
  if picked then
    next_grant.valid := true;
    next_grant.qp := pick;
    pointer[bank_of(pick)] := 1 - half_of(pick);
    bank_turn := 1 - bank_of(pick);
  end;
  grant_q := next_grant;
  phase := (phase + 1) % WITHHOLD_PERIOD;
  if event = FLAGS_EVENT then
    flags := (flags + 1) % 3;
  elsif event = FLAGS_EVENT + 1 then
    flags := (flags + 2) % 3;
  end;
end;
end;

invariant "no lost credit update"
  forall q: qp_t do
    latest_credit(q) + pending_credit[q] = ref_credit[q] + uncharged(q)
  end;

invariant "no lost BECN"
  forall q: qp_t do
    (latest_index(q) = 1 | pending_becn[q]) = (ref_index[q] = 1)
  end;

invariant "credit level never above credit"
  forall q: qp_t do
    cl[q] <= ref_credit[q] + ((grant_q.valid & grant_q.qp = q) ? 1 : 0)
  end;

liveness "grants continue"
  grant_q.valid;
