-- Koala-MIE bank hit pipeline, cycle by cycle

const
  -- one set of one bank
  NODES: 2;
  WAYS: 1;
  REGISTERS: 1;
  REQUESTS: 3;
  REPACK_CYCLES: 2;
  WARM_WAYS: 0;

  -- protocol rules, 1 to apply the rule and 0 to leave it out
  FIRST_REPLAY_AFTER_INSTALL: 1;
  BLOCK_TURNS_CYCLE3: 1;
  LATE_JOIN_BREAKS_ROUND: 1;
  REGISTER_KEPT_FOR_READERS: 1;
  CLEAN_REGISTER_NO_PIN: 1;

  -- router choices: none, west, then install, replay and release per node
  PICKS: 2 + 3 * NODES;

type
  NodeId: 0..NODES-1;
  WayId: 0..WAYS-1;
  RegId: 0..REGISTERS-1;
  ReqId: 0..REQUESTS-1;
  Value: 0..REQUESTS;
  Count: 0..REQUESTS+1;
  Stage: 2..8;
  Pick: 0..PICKS-1;

  Kind: enum {Bubble, Verify, Update, Install, Release};
  Status: enum {Hit, Miss, Join, NoWay, Done};
  Event: enum {NoEvent, Transition, Overflow};

  Op: record
    kind: Kind;
    node: NodeId;
    id: ReqId;
    replay: boolean;
    first: boolean;
    joins: Count;
    ok: boolean;
    status: Status;
    way: WayId;
    matched: boolean;
    lineRead: boolean;
    line: Value;
    event: Event;
    counter: Value;
    victim: boolean;
    victimNode: NodeId;
    victimLine: Value;
    epoch: Value;
  end;

  Way: record
    valid: boolean;
    node: NodeId;
    dirty: boolean;
    count: Count;
    blocked: boolean;
    repack: 0..REPACK_CYCLES;
    registerWait: boolean;
    broken: boolean;
  end;

  Register: record
    valid: boolean;
    node: NodeId;
    way: WayId;
    value: Value;
    dirty: boolean;
  end;

  ReqState: enum {Unused, AtWest, Out, Finished};
  Request: record
    state: ReqState;
    node: NodeId;
    update: boolean;
  end;

  PendState: enum {NoPend, Fetching, Ready, Installing};
  RoundState: enum {NoRound, Active, Broken};
  BlockState: enum {Free, Repacking, Overflowed, WaitOk};

  SeqNode: record
    pend: PendState;
    late: Count;
    len: 0..REQUESTS;
    item: array[ReqId] of ReqId;
    next: 0..REQUESTS;
    inflight: 0..REQUESTS;
    round: RoundState;
    first: boolean;
    add: Count;
    block: BlockState;
    releaseSent: boolean;
  end;

var
  -- bank
  stage: array[Stage] of Op;
  way: array[WayId] of Way;
  sram: array[WayId] of Value;
  reg: array[RegId] of Register;

  -- sequencer
  seq: array[NodeId] of SeqNode;
  overflowBusy: boolean;
  overflowNode: NodeId;
  remacDone: boolean;

  -- west input register and requests
  westValid: boolean;
  westId: ReqId;
  req: array[ReqId] of Request;

  -- reference
  memory: array[NodeId] of Value;
  applied: array[NodeId] of Value;
  served: array[NodeId] of Value;
  epoch: array[NodeId] of Value;
  order: array[NodeId] of record len: 0..REQUESTS; item: array[ReqId] of ReqId; end;

-- Bank lookups

function WayOf(n: NodeId): WayId;
begin
  for w: WayId do
    if way[w].valid & way[w].node = n then
      return w;
    end;
  end;
  error "node not cached";
end;

function Cached(n: NodeId): boolean;
begin
  return exists w: WayId do way[w].valid & way[w].node = n end;
end;

function Blocked(w: WayId): boolean;
begin
  return way[w].blocked | way[w].repack > 0 | way[w].registerWait;
end;

function Held(w: WayId): boolean;
begin
  return way[w].count > 0 | Blocked(w);
end;

function InRegister(n: NodeId): boolean;
begin
  return exists r: RegId do reg[r].valid & reg[r].node = n end;
end;

function RegisterOf(n: NodeId): RegId;
begin
  for r: RegId do
    if reg[r].valid & reg[r].node = n then
      return r;
    end;
  end;
  error "node not in a register";
end;

function DirtyInRegister(n: NodeId): boolean;
begin
  return exists r: RegId do reg[r].valid & reg[r].node = n & reg[r].dirty end;
end;

-- a request has passed its hold check and not yet reached cycle 8
function HitInFlight(n: NodeId; from: Stage): boolean;
begin
  return exists k: Stage do
    k >= from & k <= 7 & (stage[k].kind = Verify | stage[k].kind = Update)
    & !isundefined(stage[k].status) & stage[k].status = Hit & stage[k].node = n
  end;
end;

-- a clean register can take another node unless a request still counts on it
function Displaceable(r: RegId): boolean;
begin
  if !reg[r].valid then
    return true;
  end;
  if reg[r].dirty then
    return false;
  end;
  return REGISTER_KEPT_FOR_READERS = 0 | !HitInFlight(reg[r].node, 3);
end;

function RegisterFree(): boolean;
begin
  return exists r: RegId do Displaceable(r) end;
end;

function Candidate(w: WayId): boolean;
begin
  if !way[w].valid | Held(w) then
    return false;
  end;
  if CLEAN_REGISTER_NO_PIN = 1 then
    return !DirtyInRegister(way[w].node) & !HitInFlight(way[w].node, 4);
  end;
  return !InRegister(way[w].node) & !HitInFlight(way[w].node, 4);
end;

function FreeWay(): boolean;
begin
  return exists w: WayId do !way[w].valid end;
end;

function AnyCandidate(): boolean;
begin
  return exists w: WayId do Candidate(w) end;
end;

-- Sequencer decisions

function ReplayReady(n: NodeId): boolean;
begin
  return seq[n].round = Active & seq[n].next < seq[n].len
       & seq[n].pend != Fetching & seq[n].pend != Ready;
end;

function ReleaseReady(n: NodeId): boolean;
begin
  if seq[n].releaseSent then
    return false;
  end;
  return (seq[n].block = Overflowed & remacDone & overflowNode = n)
       | (seq[n].block = WaitOk & !overflowBusy);
end;

function PickReady(p: Pick): boolean;
var n: NodeId;
begin
  if p = 0 then
    return true;
  elsif p = 1 then
    return westValid;
  end;
  n := (p - 2) / 3;
  if (p - 2) % 3 = 0 then
    return seq[n].pend = Ready;
  elsif (p - 2) % 3 = 1 then
    return ReplayReady(n);
  else
    return ReleaseReady(n);
  end;
end;

function Quiescent(): boolean;
begin
  return !westValid
       & (forall i: ReqId do req[i].state != Out end)
       & (forall k: Stage do stage[k].kind = Bubble end)
       & (forall n: NodeId do seq[n].pend = NoPend & seq[n].len = 0 & seq[n].block = Free end)
       & (forall w: WayId do way[w].valid -> (way[w].count = 0 & !Blocked(w)) end)
       & !overflowBusy;
end;

-- Pipeline bookkeeping

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.kind := Bubble;
end;

procedure Enqueue(n: NodeId; i: ReqId);
begin
  seq[n].item[seq[n].len] := i;
  seq[n].len := seq[n].len + 1;
end;

procedure PopQueue(n: NodeId);
begin
  for j: ReqId do
    if j + 1 < seq[n].len then
      seq[n].item[j] := seq[n].item[j + 1];
    end;
  end;
  seq[n].len := seq[n].len - 1;
  undefine seq[n].item[seq[n].len];
end;

procedure StartRound(n: NodeId; add: Count);
begin
  seq[n].round := Active;
  seq[n].next := 0;
  seq[n].first := true;
  seq[n].add := add;
end;

-- Cycle 8: the sequencer takes the response

procedure Respond(op: Op);
var n: NodeId; i: ReqId;
begin
  n := op.node;
  switch op.kind
  case Verify, Update:
    if op.status = Hit then
      i := op.id;
      assert order[n].len > 0 & order[n].item[0] = i "order: request served out of arrival order";
      for j: ReqId do
        if j + 1 < order[n].len then
          order[n].item[j] := order[n].item[j + 1];
        end;
      end;
      order[n].len := order[n].len - 1;
      undefine order[n].item[order[n].len];
      if op.kind = Update then
        served[n] := served[n] + 1;
      end;
      assert op.counter = served[n] "data: counter misses an earlier update";
      req[i].state := Finished;
      if op.replay then
        assert seq[n].len > 0 & seq[n].item[0] = i "order: replay served ahead of its queue";
        PopQueue(n);
        seq[n].next := seq[n].next - 1;
        seq[n].inflight := seq[n].inflight - 1;
      end;
      if op.event = Transition then
        seq[n].block := Repacking;
      elsif op.event = Overflow then
        assert !overflowBusy "second overflow while the overflow buffer is busy";
        overflowBusy := true;
        overflowNode := n;
        remacDone := false;
        seq[n].block := Overflowed;
        seq[n].releaseSent := false;
      end;
    elsif op.status = Join then
      if op.replay then
        seq[n].inflight := seq[n].inflight - 1;
        seq[n].round := Broken;
      else
        Enqueue(n, op.id);
      end;
      if op.event = Overflow then
        seq[n].block := WaitOk;
        seq[n].releaseSent := false;
      end;
    else
      if op.replay then
        error "replay missed its node";
      end;
      Enqueue(n, op.id);
      if seq[n].pend = NoPend then
        seq[n].pend := Fetching;
        seq[n].late := 0;
      elsif seq[n].pend = Installing then
        seq[n].late := seq[n].late + 1;
      end;
    end;
  case Install:
    if op.status = Done then
      seq[n].pend := NoPend;
      if FIRST_REPLAY_AFTER_INSTALL = 1 then
        StartRound(n, seq[n].late);
      end;
      seq[n].late := 0;
      if op.victim then
        assert op.victimLine = applied[op.victimNode] "data: victim line misses an update";
        memory[op.victimNode] := op.victimLine;
      end;
    else
      seq[n].pend := Ready;
      seq[n].late := 0;
      if FIRST_REPLAY_AFTER_INSTALL = 0 then
        seq[n].round := NoRound;
      end;
    end;
  case Release:
    seq[n].block := Free;
    seq[n].releaseSent := false;
    if overflowBusy & overflowNode = n then
      overflowBusy := false;
      undefine overflowNode;
      undefine remacDone;
    end;
  end;
end;

-- Cycle 3: tag compare, hold check, install way choice, release

procedure Lookup(var op: Op; victimWay: WayId);
var w: WayId; chosen: WayId;
begin
  switch op.kind
  case Verify, Update:
    if !Cached(op.node) then
      op.status := Miss;
    else
      w := WayOf(op.node);
      op.way := w;
      op.matched := InRegister(op.node);
      op.epoch := epoch[op.node];
      if !op.replay then
        if Held(w) then
          op.status := Join;
          way[w].count := way[w].count + 1;
        else
          op.status := Hit;
        end;
      else
        if op.first then
          way[w].count := way[w].count + op.joins;
          if !Blocked(w) then
            way[w].broken := false;
          end;
        end;
        if Blocked(w) | way[w].broken then
          op.status := Join;
          way[w].broken := true;
        else
          assert way[w].count > 0 "hold count below the queued replays";
          op.status := Hit;
          way[w].count := way[w].count - 1;
        end;
      end;
    end;
  case Install:
    assert !Cached(op.node) "install of a node that is cached";
    if FreeWay() then
      for v: WayId do
        if !way[v].valid then
          chosen := v;
        end;
      end;
    elsif AnyCandidate() then
      chosen := victimWay;
      if way[chosen].dirty then
        op.victim := true;
        op.victimNode := way[chosen].node;
      end;

      -- a clean register lets the evicted node go
      for r: RegId do
        if reg[r].valid & reg[r].node = way[chosen].node then
          undefine reg[r];
          reg[r].valid := false;
        end;
      end;
    end;
    if isundefined(chosen) then
      op.status := NoWay;
    else
      op.status := Done;
      op.way := chosen;
      way[chosen].valid := true;
      way[chosen].node := op.node;
      way[chosen].dirty := false;
      way[chosen].count := op.joins;
      way[chosen].blocked := false;
      way[chosen].repack := 0;
      way[chosen].registerWait := false;
      way[chosen].broken := false;
    end;
  case Release:
    assert Cached(op.node) "release of a node that is not cached";
    way[WayOf(op.node)].blocked := false;
    op.status := Done;
  end;
end;

-- Cycle 7: extract or increment; a blocking update turns younger requests into joins

procedure TurnIntoJoins(n: NodeId; w: WayId);
var lowest: Stage;
begin
  if BLOCK_TURNS_CYCLE3 = 1 then
    lowest := 3;
  else
    lowest := 4;
  end;
  for k: Stage do
    if k >= lowest & k <= 6 then
      if (stage[k].kind = Verify | stage[k].kind = Update) & stage[k].node = n then
        if stage[k].status = Hit then
          stage[k].status := Join;
          way[w].count := way[w].count + 1;
          if stage[k].replay & LATE_JOIN_BREAKS_ROUND = 1 then
            way[w].broken := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure Execute(var op: Op; event: Event);
var n: NodeId; w: WayId; base: Value; r: RegId;
begin
  n := op.node;
  w := op.way;
  assert way[w].valid & way[w].node = n "request served from a way that was evicted";
  assert !Blocked(w) & op.epoch = epoch[n] "data: request uses the node's old format or major";

  -- read the newest copy of the line
  if InRegister(n) then
    base := reg[RegisterOf(n)].value;
  elsif op.lineRead then
    base := op.line;
  else
    error "no line: matched an update register that has since let the node go";
  end;
  assert base = applied[n] "data: request read a stale line";

  if op.kind = Verify then
    op.counter := base;
    return;
  end;

  -- overflow held back without seq_overflow_ok
  if event = Overflow & !op.ok then
    op.status := Join;
    op.event := Overflow;
    way[w].count := way[w].count + 1;
    way[w].blocked := true;
    if op.replay & LATE_JOIN_BREAKS_ROUND = 1 then
      way[w].broken := true;
    end;
    TurnIntoJoins(n, w);
    return;
  end;

  -- take a register, or wait for one
  if InRegister(n) then
    r := RegisterOf(n);
  elsif RegisterFree() then
    for q: RegId do
      if Displaceable(q) & isundefined(r) then
        r := q;
      end;
    end;
    reg[r].valid := true;
    reg[r].node := n;
    reg[r].way := w;
  else
    op.status := Join;
    way[w].count := way[w].count + 1;
    way[w].registerWait := true;
    if op.replay & LATE_JOIN_BREAKS_ROUND = 1 then
      way[w].broken := true;
    end;
    TurnIntoJoins(n, w);
    return;
  end;

  -- increment in the register
  reg[r].value := base + 1;
  reg[r].dirty := true;
  applied[n] := base + 1;
  op.counter := base + 1;
  op.event := event;
  way[w].dirty := true;

  if event = Transition then
    way[w].repack := REPACK_CYCLES;
    epoch[n] := epoch[n] + 1;
    TurnIntoJoins(n, w);
  elsif event = Overflow then
    way[w].blocked := true;
    epoch[n] := epoch[n] + 1;
    TurnIntoJoins(n, w);
  end;
end;

-- The clock

function NeedsVictimChoice(): boolean;
begin
  return stage[3].kind = Install & !FreeWay() & AnyCandidate();
end;

-- one line bus: installs to any bank are at least four slots apart
function InstallSpaced(): boolean;
begin
  return forall k: Stage do (k <= 4) -> stage[k].kind != Install end;
end;

-- seq_overflow_ok goes to at most one update in flight, while the buffer is free
function OverflowOkFree(): boolean;
begin
  return !overflowBusy
       & forall k: Stage do !(stage[k].kind = Update & stage[k].ok) end;
end;

ruleset pick: Pick; event: Event; victimWay: WayId do
  rule "clock"
    PickReady(pick)
    & (stage[2].kind = Install -> pick = 0)
    & (event != NoEvent -> (stage[7].kind = Update & stage[7].status = Hit))
    & (NeedsVictimChoice() -> Candidate(victimWay))
    & (!NeedsVictimChoice() -> victimWay = 0)
    & ((pick >= 2 & (pick - 2) % 3 = 0) -> InstallSpaced())
  ==>
  var n: NodeId; portBusy: boolean; incoming: Op;
  begin
    -- cycle 8: response and victim out
    if stage[8].kind != Bubble then
      Respond(stage[8]);
    end;

    -- cycle 3: tag compare and hold check on the flops as they stand
    if stage[3].kind != Bubble then
      Lookup(stage[3], victimWay);
    end;

    -- cycle 4: data SRAM read
    portBusy := false;
    if (stage[4].kind = Verify | stage[4].kind = Update) & stage[4].status = Hit
       & !stage[4].matched then
      stage[4].lineRead := true;
      stage[4].line := sram[stage[4].way];
      portBusy := true;
    end;
    if stage[4].kind = Install & stage[4].status = Done & stage[4].victim then
      stage[4].victimLine := sram[stage[4].way];
      portBusy := true;
    end;

    -- cycle 5: install writes its line
    if stage[5].kind = Install & stage[5].status = Done then
      sram[stage[5].way] := stage[5].line;
      portBusy := true;
    end;

    -- write a register back in a cycle without a data read
    for r: RegId do
      if reg[r].valid & !portBusy then
        if reg[r].dirty then
          assert way[reg[r].way].valid & way[reg[r].way].node = reg[r].node
                 "register written back over another node";
          sram[reg[r].way] := reg[r].value;
          reg[r].dirty := false;
          portBusy := true;
        end;
      end;
    end;

    -- repack timers and seq_done
    for w: WayId do
      if way[w].valid then
        if way[w].repack > 0 then
          way[w].repack := way[w].repack - 1;
          if way[w].repack = 0 then
            if seq[way[w].node].block = Repacking then
              seq[way[w].node].block := Free;
            end;
          end;
        end;
      end;
    end;

    -- cycle 7: minor extracted or incremented
    if (stage[7].kind = Verify | stage[7].kind = Update) & stage[7].status = Hit then
      Execute(stage[7], event);
    end;

    -- a free register ends every wait for one, reported on seq_done
    if RegisterFree() then
      for w: WayId do
        if way[w].valid then
          way[w].registerWait := false;
        end;
      end;
    end;

    -- advance the pipeline
    for k: Stage do
      if k < 8 then
        stage[10 - k] := stage[9 - k];
      end;
    end;

    -- router issue into cycle 2
    ClearOp(incoming);
    if pick = 1 then
      incoming.kind := Bubble;
      if req[westId].update then
        incoming.kind := Update;
      else
        incoming.kind := Verify;
      end;
      incoming.node := req[westId].node;
      incoming.id := westId;
      incoming.ok := incoming.kind = Update & OverflowOkFree();
      incoming.replay := false;
      incoming.first := false;
      incoming.matched := false;
      incoming.lineRead := false;
      incoming.event := NoEvent;
      req[westId].state := Out;
      westValid := false;
      undefine westId;
    elsif pick >= 2 then
      n := (pick - 2) / 3;
      incoming.node := n;
      if (pick - 2) % 3 = 0 then
        incoming.kind := Install;
        incoming.ok := false;
        incoming.joins := seq[n].len;
        incoming.line := memory[n];
        incoming.victim := false;
        seq[n].pend := Installing;
        seq[n].late := 0;
        if FIRST_REPLAY_AFTER_INSTALL = 0 then
          StartRound(n, 0);
        end;
      elsif (pick - 2) % 3 = 1 then
        incoming.id := seq[n].item[seq[n].next];
        if req[incoming.id].update then
          incoming.kind := Update;
        else
          incoming.kind := Verify;
        end;
        incoming.ok := incoming.kind = Update & OverflowOkFree();
        incoming.replay := true;
        incoming.first := seq[n].first;
        if seq[n].first then
          incoming.joins := seq[n].add;
        end;
        incoming.matched := false;
        incoming.lineRead := false;
        incoming.event := NoEvent;
          seq[n].first := false;
        seq[n].add := 0;
        seq[n].next := seq[n].next + 1;
        seq[n].inflight := seq[n].inflight + 1;
      else
        incoming.kind := Release;
        incoming.ok := false;
        seq[n].releaseSent := true;
      end;
    end;
    stage[2] := incoming;

    -- the sequencer closes a finished round and starts a new one when it can
    for m: NodeId do
      if seq[m].round = Active & seq[m].next = seq[m].len & seq[m].inflight = 0 then
        seq[m].round := NoRound;
        seq[m].next := 0;
      end;
      if seq[m].round != Active & seq[m].inflight = 0 & seq[m].len > 0
         & seq[m].pend = NoPend & seq[m].block = Free then
        StartRound(m, 0);
      end;
    end;
  end;
end;

-- West requests, one a cycle into the input register

ruleset n: NodeId; update: boolean do
  rule "west request accepted"
    !westValid & exists i: ReqId do req[i].state = Unused end
  ==>
  var i: ReqId;
  begin
    for j: ReqId do
      if req[j].state = Unused & isundefined(i) then
        i := j;
      end;
    end;
    req[i].state := AtWest;
    req[i].node := n;
    req[i].update := update;
    westValid := true;
    westId := i;
    order[n].item[order[n].len] := i;
    order[n].len := order[n].len + 1;
  end;
end;

-- Sequencer events that take many cycles

ruleset n: NodeId do
  rule "fetch and MAC check done"
    seq[n].pend = Fetching
  ==>
  begin
    seq[n].pend := Ready;
  end;

end;

rule "overflow re-MAC of the children done"
  overflowBusy & !remacDone
==>
begin
  remacDone := true;
end;

startstate "after reset"
begin
  for k: Stage do
    ClearOp(stage[k]);
  end;
  for w: WayId do
    way[w].valid := false;
    undefine way[w].node;
    undefine way[w].dirty;
    undefine way[w].count;
    undefine way[w].blocked;
    undefine way[w].repack;
    undefine way[w].registerWait;
    undefine way[w].broken;
    undefine sram[w];
  end;

  -- optionally start with the first nodes installed and idle
  for w: WayId do
    if w < WARM_WAYS then
      way[w].valid := true;
      way[w].node := w;
      way[w].dirty := false;
      way[w].count := 0;
      way[w].blocked := false;
      way[w].repack := 0;
      way[w].registerWait := false;
      way[w].broken := false;
      sram[w] := 0;
    end;
  end;
  for r: RegId do
    undefine reg[r];
    reg[r].valid := false;
  end;
  for n: NodeId do
    seq[n].pend := NoPend;
    undefine seq[n].late;
    seq[n].len := 0;
    undefine seq[n].item;
    seq[n].next := 0;
    seq[n].inflight := 0;
    seq[n].round := NoRound;
    seq[n].first := false;
    seq[n].add := 0;
    seq[n].block := Free;
    seq[n].releaseSent := false;
    memory[n] := 0;
    applied[n] := 0;
    served[n] := 0;
    epoch[n] := 0;
    order[n].len := 0;
    undefine order[n].item;
  end;
  overflowBusy := false;
  undefine overflowNode;
  undefine remacDone;
  westValid := false;
  undefine westId;
  for i: ReqId do
    req[i].state := Unused;
    undefine req[i].node;
    undefine req[i].update;
  end;
end;

liveness "deadlock: every request completes and the bank drains"
  Quiescent();
