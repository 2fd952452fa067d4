-- The totals are 12 bits wide in the design (ok below 2048) and 3 bits
-- here (ok below 4). The test stays exact because the headroom lies between
-- minus two maximum packets and the buffer less one maximum packet, which
-- fits in half the range at these sizes.

const
  VLS: 1;
  MODULUS: 8;
  HALF: 4;
  BUFFER: 4;
  MAX_BLOCKS: 2;
  PIPELINE: 2;
  SKID: 2;
  BUILDER: 2;
  WIRE: 3;
  RETURN_PATH: 2;
  RESETS: 2;

  -- 2 covers an update interval and a round trip, 1 only the update
  -- interval, 0 takes the first record after a reset
  HOLDOFF: 2;
  MAC_SUBTRACTS: true;

type
  total_t: 0..MODULUS-1;
  vl_t: 0..VLS-1;
  length_t: 1..MAX_BLOCKS;

  packet_t: record
    vl: vl_t;
    blocks: length_t;
    current: boolean;
  end;

  wire_t: record
    data: boolean;
    vl: vl_t;
    blocks: length_t;
    fctbs: total_t;
    current: boolean;
  end;

  update_t: record
    vl: vl_t;
    fccl: total_t;
    synced: boolean;
  end;

var
  -- tracker
  fccl: array[vl_t] of total_t;
  initialized: array[vl_t] of boolean;
  committed: array[vl_t] of total_t;
  sent: array[vl_t] of total_t;
  reserved: array[vl_t] of 0..MAX_BLOCKS*PIPELINE;
  holding: boolean;

  -- grant to wire
  grant_q_valid: boolean;
  grant_q: packet_t;
  pipeline: array[0..PIPELINE-1] of packet_t;
  pipeline_count: 0..PIPELINE;
  skid: array[0..SKID-1] of packet_t;
  skid_count: 0..SKID;
  builder: array[0..BUILDER-1] of packet_t;
  builder_count: 0..BUILDER;
  wire: array[0..WIRE-1] of wire_t;
  wire_count: 0..WIRE;

  -- link partner and the updates it returns
  abr: array[vl_t] of total_t;
  used: array[vl_t] of 0..BUFFER;
  synced: array[vl_t] of boolean;
  returning: array[0..RETURN_PATH-1] of update_t;
  return_count: 0..RETURN_PATH;

  resets: 0..RESETS;

function wrap(x: 0..8*MODULUS): total_t;
begin
  return x % MODULUS;
end;

function untransmitted(v: vl_t): 0..BUILDER*MAX_BLOCKS;
var blocks: 0..BUILDER*MAX_BLOCKS;
begin
  blocks := 0;
  for i: 0..BUILDER-1 do
    if i < builder_count & builder[i].vl = v then
      blocks := blocks + builder[i].blocks;
    end;
  end;
  return blocks;
end;

-- class ok with extra blocks reserved on top, as the tracker computes it
function class_ok(v: vl_t; extra: 0..MAX_BLOCKS): boolean;
begin
  return initialized[v] &
    wrap(fccl[v] + 4*MODULUS - committed[v] - reserved[v] - MAX_BLOCKS - extra)
      < HALF;
end;

function reserved_grants(v: vl_t): 0..PIPELINE;
var count: 0..PIPELINE;
begin
  count := 0;
  for i: 0..PIPELINE-1 do
    if i < pipeline_count & pipeline[i].vl = v then
      count := count + 1;
    end;
  end;
  return count;
end;

function grants_in_flight(): 0..PIPELINE+1;
begin
  return pipeline_count + (grant_q_valid ? 1 : 0);
end;

procedure reserve_grant_q();
begin
  reserved[grant_q.vl] := reserved[grant_q.vl] + MAX_BLOCKS;
  pipeline[pipeline_count] := grant_q;
  pipeline_count := pipeline_count + 1;
  grant_q_valid := false;
  undefine grant_q;
end;

procedure core_reset();
begin
  for v: vl_t do
    undefine fccl[v];
    initialized[v] := false;
    committed[v] := 0;
    sent[v] := 0;
    reserved[v] := 0;
  end;
  holding := true;
  grant_q_valid := false;
  undefine grant_q;
  undefine pipeline;
  pipeline_count := 0;
  undefine skid;
  skid_count := 0;
end;

startstate "reset"
  core_reset();
  undefine builder;
  builder_count := 0;
  undefine wire;
  wire_count := 0;
  undefine returning;
  return_count := 0;
  for v: vl_t do
    abr[v] := 0;
    used[v] := 0;
    synced[v] := false;
  end;
  resets := 0;
end;

-- pick, with the reservation of the previous grant in the same cycle
ruleset v: vl_t; blocks: length_t do
  rule "pick"
    !holding &
    class_ok(v, (grant_q_valid & grant_q.vl = v) ? MAX_BLOCKS : 0) &
    SKID - skid_count > grants_in_flight() &
    (!grant_q_valid | pipeline_count < PIPELINE)
  ==>
  begin
    if grant_q_valid then
      reserve_grant_q();
    end;
    grant_q_valid := true;
    grant_q.vl := v;
    grant_q.blocks := blocks;
    grant_q.current := true;
  end;
end;

rule "idle pick cycle"
  grant_q_valid & pipeline_count < PIPELINE
==>
begin
  reserve_grant_q();
end;

-- length returns at G2
rule "commit"
  pipeline_count > 0 & skid_count < SKID
==>
var head: packet_t;
begin
  head := pipeline[0];
  committed[head.vl] := wrap(committed[head.vl] + head.blocks);
  reserved[head.vl] := reserved[head.vl] - MAX_BLOCKS;
  for i: 0..PIPELINE-2 do
    pipeline[i] := pipeline[i+1];
  end;
  pipeline_count := pipeline_count - 1;
  undefine pipeline[pipeline_count];
  skid[skid_count] := head;
  skid_count := skid_count + 1;
end;

rule "east accept"
  skid_count > 0 & builder_count < BUILDER
==>
var head: packet_t;
begin
  head := skid[0];
  sent[head.vl] := wrap(sent[head.vl] + head.blocks);
  for i: 0..SKID-2 do
    skid[i] := skid[i+1];
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
  builder[builder_count] := head;
  builder_count := builder_count + 1;
end;

rule "builder transmit"
  builder_count > 0 & wire_count < WIRE
==>
var head: packet_t;
begin
  head := builder[0];
  for i: 0..BUILDER-2 do
    builder[i] := builder[i+1];
  end;
  builder_count := builder_count - 1;
  undefine builder[builder_count];
  wire[wire_count].data := true;
  wire[wire_count].vl := head.vl;
  wire[wire_count].blocks := head.blocks;
  undefine wire[wire_count].fctbs;
  wire[wire_count].current := head.current;
  wire_count := wire_count + 1;
end;

-- the receive MAC forms FCTBS from the sent total less the builder queue
ruleset v: vl_t do
  rule "flow control packet"
    wire_count < WIRE
  ==>
  begin
    wire[wire_count].data := false;
    wire[wire_count].vl := v;
    undefine wire[wire_count].blocks;
    wire[wire_count].fctbs :=
      wrap(sent[v] + MODULUS - (MAC_SUBTRACTS ? untransmitted(v) : 0));
    wire[wire_count].current := true;
    wire_count := wire_count + 1;
  end;
end;

rule "partner receive"
  wire_count > 0
==>
var head: wire_t;
begin
  head := wire[0];
  for i: 0..WIRE-2 do
    wire[i] := wire[i+1];
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
  if head.data then
    assert used[head.vl] + head.blocks <= BUFFER "partner buffer overdrawn";
    used[head.vl] := used[head.vl] + head.blocks;
    abr[head.vl] := wrap(abr[head.vl] + head.blocks);
  else
    abr[head.vl] := head.fctbs;
    if head.current then
      synced[head.vl] := true;
    end;
  end;
end;

ruleset v: vl_t do
  rule "partner frees a block"
    used[v] > 0
  ==>
  begin
    used[v] := used[v] - 1;
  end;

  rule "partner sends FCCL"
    return_count < RETURN_PATH
  ==>
  begin
    returning[return_count].vl := v;
    returning[return_count].fccl := wrap(abr[v] + BUFFER - used[v]);
    returning[return_count].synced := synced[v];
    return_count := return_count + 1;
  end;
end;

rule "link credit record"
  return_count > 0
==>
var head: update_t;
begin
  head := returning[0];
  for i: 0..RETURN_PATH-2 do
    returning[i] := returning[i+1];
  end;
  return_count := return_count - 1;
  undefine returning[return_count];
  if !holding then
    fccl[head.vl] := head.fccl;
    initialized[head.vl] := true;
  end;
end;

-- The hold-off is a time in the design. Here it ends only once the state
-- that this time is sized to cover has been reached.
rule "hold-off ends"
  holding &
  (HOLDOFF < 1 | forall v: vl_t do synced[v] end) &
  (HOLDOFF < 2 | forall i: 0..RETURN_PATH-1 do i >= return_count | returning[i].synced end)
==>
begin
  holding := false;
end;

rule "core reset"
  resets < RESETS
==>
begin
  core_reset();
  resets := resets + 1;
  for i: 0..BUILDER-1 do
    if i < builder_count then
      builder[i].current := false;
    end;
  end;
  for i: 0..WIRE-1 do
    if i < wire_count then
      wire[i].current := false;
    end;
  end;
  for i: 0..RETURN_PATH-1 do
    if i < return_count then
      returning[i].synced := false;
    end;
  end;
  for v: vl_t do
    synced[v] := false;
  end;
end;

invariant "reservations match grants in flight"
  forall v: vl_t do
    reserved[v] = MAX_BLOCKS * reserved_grants(v)
  end;

-- Resets are bounded so that a stuck state cannot escape through one.
liveness "a grant stays reachable"
  exists v: vl_t do
    !holding & class_ok(v, (grant_q_valid & grant_q.vl = v) ? MAX_BLOCKS : 0)
  end;
