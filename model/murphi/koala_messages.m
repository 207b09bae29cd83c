-- Koala-MIE engine and memory-side messages

const
  -- tree and counters
  MIDDLES: 1;
  LEAVES_PER_MIDDLE: 2;
  SLOTS: 2;
  MAX_MINOR: 1;
  MAX_MAJOR: 3;

  -- engine resources
  WAYS: 2;
  FILL_BUFFERS: 2;
  FETCH_CREDITS: 2;
  WB_CREDITS: 2;
  STATION_SLOTS: 1;
  REQUESTS: 2;
  QUEUE_DEPTH: 4;
  READ_DEPTH: 4;

  -- environment
  REQUEST_BUDGET: 3;
  RESET_BUDGET: 0;
  ATTACKS: 0;

  -- Requests name only the leaves whose bits are set in REQUEST_LEAVES (0 for
  -- any leaf), with REQUEST_IN_ORDER request r the r-th of them, and with
  -- VERIFY_SLOT_ZERO only verifies of slot 0.
  REQUEST_LEAVES: 0;
  REQUEST_IN_ORDER: 0;
  VERIFY_SLOT_ZERO: 0;

  -- With two sets, the middles and SHARED_LEAF share set 0 and the other leaves
  -- take set 1, and with SHARED_LATER every leaf but the first of each middle
  -- takes set 0 too. WARM 1 starts the engine with every middle and the first leaf of
  -- each middle cached, so that both ways of set 0 count a cached child. WARM 2
  -- caches only the first two middles and the first leaf of the second, WARM 3
  -- only the first middle and its first leaf, and WARM 4 the first two middles
  -- and their first leaves. The warm lines are all clean or, with WARM_DIRTY,
  -- all dirty.
  SETS: 1;
  SHARED_LEAF: 0;
  SHARED_LATER: 0;
  WARM: 0;
  WARM_DIRTY: 1;

  -- Pending-table entries, 0 for no limit. A walk holds at most two (a leaf and
  -- its middle), and one is kept for victims, so a west miss takes an entry
  -- while more than WEST_MARGIN are free beyond the reserved ones, and a leaf's
  -- reserved lookup of its middle goes while more than WALK_MARGIN are.
  ENTRIES: 0;
  WEST_MARGIN: 2;
  WALK_MARGIN: 1;

  -- protocol rules, 1 to apply the rule and 0 to leave it out
  READ_AFTER_WRITE: 1;
  CHANNEL_WRITE_BEFORE_FETCH: 1;
  CHANNEL_WRITE_AFTER_WRITEBACK: 1;
  TOUCH_NEVER_JOINS: 1;
  STATION_CHILD_DROPS_UPDATE: 1;
  STATION_TAKEN_AT_MISS: 1;
  STATION_GIVES_LINE_UP: 1;
  INSTALL_ROOM_FOR_DIRTY_ONLY: 0;
  FILL_NEVER_WAITS: 0;
  INCLUSION: 1;
  REFUSED_INSTALL_DROPS: 1;
  OVERFLOW_REWALKS: 1;
  PURGE: 0;
  NAMED_WAY_MOVES: 1;

  -- A refused install that names a way: 0 walks again at once, 1 parks its node
  -- in its entry until its turn, 2 parks it without an entry, its requests
  -- waiting as an orphan, and every walk that waits for it parks with it. With
  -- 2 a refusal that starts no purge while none runs walks again at once if its
  -- walk holds the turn, or takes the turn if it is free and no node is parked
  -- (TURN_WALKS_AGAIN).
  PARKING: 0;
  TURN_WALKS_AGAIN: 1;

  -- The warm leaf BUSY_LEAF (0 for none) stands for a way that a stream of hits
  -- keeps in cycles 4 to 7, so no install takes it. The stream starts at INIT
  -- and, with BUSY_ENDS, may end at any step.
  BUSY_LEAF: 0;
  BUSY_ENDS: 1;

  -- Rules of the refusals, 1 to apply the rule. A refusal that names no way keeps
  -- its entry and its count and fetches the line again (UNNAMED_KEEPS_COUNT). The
  -- next install of that node goes in a quiet window, so no hit keeps a way busy
  -- against it (QUIET_INSTALL). The turn holder parks at a refusal that starts no
  -- purge once its refusals have named every way (TURN_PARKS). An ordinary orphan
  -- takes an entry while parked ones wait for the turn (ORPHANS_APART).
  UNNAMED_KEEPS_COUNT: 1;
  QUIET_INSTALL: 1;
  TURN_PARKS: 1;
  ORPHANS_APART: 1;

  -- line numbering
  ROOT: 0;
  LEAVES: MIDDLES * LEAVES_PER_MIDDLE;
  FIRST_LEAF: MIDDLES + 1;
  NODES: 1 + MIDDLES + LEAVES;
  DATA_LINES: LEAVES * SLOTS;
  LINES: NODES + DATA_LINES;

  -- waiter numbering
  LOOKUP_BASE: REQUESTS;
  UPDATE_BASE: REQUESTS + NODES;
  TOUCH_BASE: REQUESTS + NODES + STATION_SLOTS;
  WAITERS: REQUESTS + NODES + STATION_SLOTS + NODES;

type
  LineId: 0..LINES-1;
  NodeId: 0..NODES-1;
  LeafId: FIRST_LEAF..NODES-1;
  DataId: NODES..LINES-1;
  Slot: 0..SLOTS-1;
  Major: 0..MAX_MAJOR;
  Minor: 0..MAX_MINOR;
  RequestId: 0..REQUESTS-1;
  StationId: 0..STATION_SLOTS-1;
  WaiterId: 0..WAITERS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  ReadIndex: 0..READ_DEPTH-1;
  WriteIndex: 0..WB_CREDITS-1;
  SetId: 0..SETS-1;
  WayIndex: 0..WAYS-1;

  Counter: record
    major: Major;
    minor: Minor;
  end;

  Content: record
    major: Major;
    minor: array[Slot] of Minor;
  end;

  -- a line as stored or carried, with the counter it was MACed under
  Line: record
    content: Content;
    tag: Counter;
    sealed: boolean;
  end;

  Request: record
    busy: boolean;
    leaf: LeafId;
    slot: Slot;
    update: boolean;
  end;

  OpState: enum {OpIdle, OpIssued, OpQueued};

  Queue: record
    len: 0..QUEUE_DEPTH;
    item: array[QueueIndex] of WaiterId;
  end;

  Way: record
    present: boolean;
    dirty: boolean;
    blocked: boolean;
    waitOverflow: boolean;
    content: Content;
  end;

  -- PendWalk has an entry and has not sent its lookup, PendWaiting has none
  PendState: enum {PendNone, PendWaiting, PendWalk, PendLookup, PendReady, PendFetching, PendStale, PendChecked};
  Pending: record
    state: PendState;
    counter: Counter;
    line: Line;
    fromStation: boolean;
    modified: boolean;
    nameFrom: WayIndex;
    parked: boolean;
    shallow: boolean;
    backed: boolean;
    turn: boolean;
    quiet: boolean;
  end;

  -- leaves without an entry in arrival order, and whether each is parked
  OrphanList: record
    len: 0..NODES;
    item: array[NodeId] of NodeId;
    parked: array[NodeId] of boolean;
  end;

  ParkedList: record
    len: 0..NODES;
    item: array[NodeId] of NodeId;
  end;

  RemacState: enum {RemacNone, RemacTouch, RemacFetch, RemacFetching, RemacSealed};
  Remac: record
    state: RemacState;
    line: Line;
  end;

  Overflow: record
    busy: boolean;
    node: NodeId;
    trigger: Slot;
    old: Content;
  end;

  StationState: enum {StationFree, StationWaitUpdate, StationReady, StationDropped};
  StationEntry: record
    state: StationState;
    node: NodeId;
    content: Content;
    counter: Counter;
  end;

  ReadKind: enum {ReadWalk, ReadRemac};
  Read: record
    addr: LineId;
    kind: ReadKind;
    served: boolean;
    line: Line;
  end;

  Write: record
    addr: LineId;
    line: Line;
  end;

  ChannelWrite: record
    pending: boolean;
    tag: Counter;
  end;

  -- a purge evicts the cached children of the node that a refusal named
  Purge: record
    busy: boolean;
    node: NodeId;
    slot: Slot;
    draining: boolean;
  end;

  Phase: enum {Disabled, Initializing, Enabled};

  OrderQueue: record
    len: 0..REQUESTS;
    item: array[RequestId] of RequestId;
  end;

var
  -- engine
  phase: Phase;
  initNode: NodeId;
  req: array[RequestId] of Request;
  opState: array[WaiterId] of OpState;
  queue: array[NodeId] of Queue;
  cache: array[NodeId] of Way;
  pend: array[NodeId] of Pending;
  remac: array[LineId] of Remac;
  ovf: Overflow;
  purge: Purge;
  orphans: OrphanList;
  parkedList: ParkedList;
  reserved: 0..NODES;
  token: record valid: boolean; node: NodeId; end;
  busy: boolean;
  station: array[StationId] of StationEntry;
  fetchCredits: 0..FETCH_CREDITS;
  wbCredits: 0..WB_CREDITS;
  fillUsed: 0..FILL_BUFFERS;

  -- east ports and the memory side
  reads: array[ReadIndex] of Read;
  readCount: 0..READ_DEPTH;
  writes: array[WriteIndex] of Write;
  writeCount: 0..WB_CREDITS;
  memFillCredits: 0..FILL_BUFFERS;
  mem: array[LineId] of Line;
  channelWrite: array[DataId] of ChannelWrite;
  stash: record full: boolean; addr: LineId; line: Line; end;

  -- reference and bounds
  latest: array[NodeId] of Content;
  ref: array[LeafId] of Content;
  order: array[LeafId] of OrderQueue;
  written: array[DataId] of boolean;
  attacked: boolean;
  budget: 0..REQUEST_BUDGET;
  resets: 0..RESET_BUDGET;

-- Tree shape

function IsNode(x: LineId): boolean;
begin
  return x < NODES;
end;

function Parent(x: LineId): NodeId;
begin
  if x < FIRST_LEAF then
    return ROOT;
  elsif x < NODES then
    return 1 + (x - FIRST_LEAF) / LEAVES_PER_MIDDLE;
  else
    return FIRST_LEAF + (x - NODES) / SLOTS;
  end;
end;

function SlotOf(x: LineId): Slot;
begin
  if x < FIRST_LEAF then
    return x - 1;
  elsif x < NODES then
    return (x - FIRST_LEAF) % LEAVES_PER_MIDDLE;
  else
    return (x - NODES) % SLOTS;
  end;
end;

function HasChild(n: NodeId; t: Slot): boolean;
begin
  if n = ROOT then
    return t < MIDDLES;
  elsif n < FIRST_LEAF then
    return t < LEAVES_PER_MIDDLE;
  else
    return true;
  end;
end;

function Child(n: NodeId; t: Slot): LineId;
begin
  if n = ROOT then
    return 1 + t;
  elsif n < FIRST_LEAF then
    return FIRST_LEAF + (n - 1) * LEAVES_PER_MIDDLE + t;
  else
    return NODES + (n - FIRST_LEAF) * SLOTS + t;
  end;
end;

function DataLine(leaf: LeafId; t: Slot): DataId;
begin
  return NODES + (leaf - FIRST_LEAF) * SLOTS + t;
end;

function SetOf(n: NodeId): SetId;
begin
  if n < FIRST_LEAF | n = SHARED_LEAF then
    return 0;
  end;
  if SHARED_LATER = 1 & (n - FIRST_LEAF) % LEAVES_PER_MIDDLE != 0 then
    return 0;
  end;
  return SETS - 1;
end;

function LeafAllowed(r: RequestId; l: LeafId): boolean;
var mask: 0..REQUEST_LEAVES; below: 0..NODES;
begin
  if REQUEST_LEAVES = 0 then
    return true;
  end;
  mask := REQUEST_LEAVES;
  below := 0;
  for k: 0..NODES-1 do
    if k < l then
      below := below + mask % 2;
      mask := mask / 2;
    end;
  end;
  return mask % 2 = 1 & (REQUEST_IN_ORDER = 0 | below = r);
end;

function IsAncestor(a: NodeId; n: NodeId): boolean;
begin
  return n != ROOT & (a = Parent(n) | (Parent(n) != ROOT & a = ROOT));
end;

-- Counters

function CounterOf(c: Content; t: Slot): Counter;
var x: Counter;
begin
  x.major := c.major;
  x.minor := c.minor[t];
  return x;
end;

function Incremented(c: Content; t: Slot; early: boolean): Content;
var x: Content;
begin
  x := c;
  if c.minor[t] < MAX_MINOR & !early then
    x.minor[t] := c.minor[t] + 1;
  else
    x.major := c.major + 1;
    for u: Slot do
      x.minor[u] := 0;
    end;
    x.minor[t] := 1;
  end;
  return x;
end;

function ZeroContent(): Content;
var x: Content;
begin
  x.major := 0;
  for u: Slot do
    x.minor[u] := 0;
  end;
  return x;
end;

-- a memory line passes the check under its parent's newest counter
function Acceptable(x: LineId): boolean;
begin
  return mem[x].sealed & mem[x].tag = CounterOf(latest[Parent(x)], SlotOf(x));
end;

-- Waiters

function IsExternal(w: WaiterId): boolean;
begin
  return w < LOOKUP_BASE;
end;

function IsLookup(w: WaiterId): boolean;
begin
  return w >= LOOKUP_BASE & w < UPDATE_BASE;
end;

function IsUpdateOp(w: WaiterId): boolean;
begin
  return w >= UPDATE_BASE & w < TOUCH_BASE;
end;

function IsTouch(w: WaiterId): boolean;
begin
  return w >= TOUCH_BASE;
end;

function Target(w: WaiterId): NodeId;
begin
  if IsExternal(w) then
    return req[w].leaf;
  elsif IsLookup(w) then
    return Parent(w - LOOKUP_BASE);
  elsif IsUpdateOp(w) then
    return Parent(station[w - UPDATE_BASE].node);
  else
    return w - TOUCH_BASE;
  end;
end;

-- the router issues requests to one leaf in acceptance order
function OldestIssued(w: WaiterId): boolean;
var leaf: LeafId;
begin
  if !IsExternal(w) then
    return true;
  end;
  leaf := req[w].leaf;
  for i: RequestId do
    if i < order[leaf].len then
      if order[leaf].item[i] = w then
        return true;
      end;
      if opState[order[leaf].item[i]] = OpIssued then
        return false;
      end;
    end;
  end;
  return true;
end;

-- an overflow may come before the minor is at its limit, as a full format forces it
function Increments(w: WaiterId): boolean;
begin
  return IsUpdateOp(w) | (IsExternal(w) & req[w].update);
end;

function Held(n: NodeId): boolean;
begin
  return queue[n].len > 0 | cache[n].blocked | cache[n].waitOverflow;
end;

function CachedCount(s: SetId): 0..NODES;
var k: 0..NODES;
begin
  k := 0;
  for n: NodeId do
    if n != ROOT & cache[n].present & SetOf(n) = s then
      k := k + 1;
    end;
  end;
  return k;
end;

-- a station entry that holds a trusted line
function Holding(v: StationId): boolean;
begin
  return station[v].state = StationWaitUpdate | station[v].state = StationReady;
end;

function StationHolds(n: NodeId): boolean;
begin
  return exists v: StationId do
    Holding(v) & station[v].node = n
  end;
end;

-- the overflowed line, in the cache or still in its fill buffer
function OverflowContent(): Content;
begin
  if cache[ovf.node].present then
    return cache[ovf.node].content;
  end;
  return pend[ovf.node].line.content;
end;

-- the node's parent is being re-MACed after an overflow and the node is not its trigger
function ReMacOf(n: NodeId): boolean;
begin
  return ovf.busy & ovf.node = n;
end;

function ReMacPending(n: NodeId): boolean;
begin
  return ovf.busy & ovf.node = Parent(n) & ovf.trigger != SlotOf(n);
end;

-- A node with a child in the cache or the writeback station, or with a child whose parent
-- lookup was served and that is not yet installed, is never a victim.
function HasLiveChild(n: NodeId): boolean;
begin
  for c: NodeId do
    if c != ROOT then
      if Parent(c) = n
         & (cache[c].present | StationHolds(c)
            | pend[c].state = PendReady | pend[c].state = PendFetching | pend[c].state = PendStale
            | pend[c].state = PendChecked) then
        return true;
      end;
    end;
  end;
  return false;
end;

function Evictable(v: NodeId): boolean;
begin
  return v != ROOT & cache[v].present & !Held(v) & (INCLUSION = 0 | !HasLiveChild(v));
end;

function Busy(v: NodeId): boolean;
begin
  return BUSY_LEAF != 0 & v = BUSY_LEAF & busy;
end;

-- an install in a quiet window finds no way busy
function EvictableFor(v: NodeId; n: NodeId): boolean;
begin
  return Evictable(v) & (!Busy(v) | (QUIET_INSTALL = 1 & pend[n].quiet));
end;

-- a refusal names a way only when the set is full and every way counts children
function SetCounts(s: SetId): boolean;
begin
  return CachedCount(s) = WAYS
       & forall c: NodeId do
           (c != ROOT & cache[c].present & SetOf(c) = s) -> HasLiveChild(c)
         end;
end;

-- Every way counts, so the named way is the one at nameFrom. Ways are taken in
-- node order, which is one placement of the nodes in the set.
function NamedWay(s: SetId; from: WayIndex): NodeId;
var k: 0..NODES; named: NodeId;
begin
  k := 0;
  for c: NodeId do
    if c != ROOT & cache[c].present & SetOf(c) = s then
      if k = from then
        named := c;
      end;
      k := k + 1;
    end;
  end;
  return named;
end;

-- Pending-table entries

function HasEntry(n: NodeId): boolean;
begin
  return pend[n].state != PendNone & pend[n].state != PendWaiting;
end;

function EntriesUsed(): 0..NODES;
var k: 0..NODES;
begin
  k := 0;
  for n: NodeId do
    if HasEntry(n) then
      k := k + 1;
    end;
  end;
  return k;
end;

function FreeEntries(): 0..NODES;
begin
  if EntriesUsed() >= ENTRIES then
    return 0;
  end;
  return ENTRIES - EntriesUsed();
end;

-- more than k entries are free beyond the reserved ones
function Margin(k: 0..NODES): boolean;
begin
  return ENTRIES = 0 | FreeEntries() > reserved + k;
end;

-- a node whose lookup may still need a new entry for its parent
function NeedsEntry(n: NodeId): boolean;
begin
  return n != ROOT & Parent(n) != ROOT
       & (pend[n].state = PendWalk
          | (pend[n].state = PendLookup & opState[LOOKUP_BASE + n] = OpIssued));
end;

-- A leaf may also take an entry while more than one is free and no other walk
-- can still need a new one. It then looks its middle up without a reservation.
function ShallowRoom(): boolean;
begin
  return FreeEntries() > 1 & reserved = 0 & forall n: NodeId do !NeedsEntry(n) end;
end;

function AllocationAllowed(): boolean;
begin
  return ENTRIES = 0 | Margin(WEST_MARGIN) | ShallowRoom();
end;

-- the named node is above a walk that is not parked, whose count a purge cannot end
function AboveActiveWalk(a: NodeId): boolean;
begin
  for m: NodeId do
    if HasEntry(m) then
      if !pend[m].parked & IsAncestor(a, m) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- an entry of the walk that holds the turn (PARKING 2) is still on its way
function TurnBusy(): boolean;
begin
  for m: NodeId do
    if HasEntry(m) then
      if pend[m].turn & !pend[m].parked then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the orphan at place i is the oldest of its kind
function FirstOfKind(i: NodeId): boolean;
begin
  for j: NodeId do
    if j < i then
      if orphans.parked[j] = orphans.parked[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

function OrdinaryWaiting(): boolean;
begin
  for i: NodeId do
    if i < orphans.len then
      if !orphans.parked[i] then
        return true;
      end;
    end;
  end;
  return false;
end;

function ParkedWaiting(): boolean;
begin
  for i: NodeId do
    if i < orphans.len then
      if orphans.parked[i] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the oldest parked orphan may take an entry once the terms of a west miss hold
function ParkedMayGo(): boolean;
begin
  return ParkedWaiting() & !purge.busy & !TurnBusy();
end;

-- a walk node sends its lookup in a step of its own, after its entry is made
function DefersLookup(): boolean;
begin
  return ENTRIES > 0 | PARKING > 0;
end;

function StationHasRoom(): boolean;
begin
  return exists v: StationId do station[v].state = StationFree end;
end;

function TrustedCopies(n: NodeId): 0..STATION_SLOTS+2;
var k: 0..STATION_SLOTS+2;
begin
  k := 0;
  if cache[n].present then
    k := k + 1;
  end;
  if pend[n].state = PendChecked then
    k := k + 1;
  end;
  for v: StationId do
    if Holding(v) & station[v].node = n then
      k := k + 1;
    end;
  end;
  return k;
end;

function WriteInFlight(x: LineId): boolean;
begin
  return exists j: WriteIndex do j < writeCount & writes[j].addr = x end;
end;

function Unserved(): 0..FETCH_CREDITS;
var k: 0..FETCH_CREDITS;
begin
  k := 0;
  for i: ReadIndex do
    if i < readCount & !reads[i].served then
      k := k + 1;
    end;
  end;
  return k;
end;

function FillBuffersHeld(): 0..LINES*2;
var k: 0..LINES*2;
begin
  k := 0;
  for n: NodeId do
    if pend[n].state = PendChecked & !pend[n].fromStation then
      k := k + 1;
    end;
  end;
  for x: LineId do
    if remac[x].state = RemacSealed then
      k := k + 1;
    end;
  end;
  return k;
end;

function MemoryCurrent(): boolean;
var c: Counter;
begin
  for n: NodeId do
    if n != ROOT & !cache[n].present then
      if !Acceptable(n) | mem[n].content != latest[n] then
        return false;
      end;
    end;
  end;
  for d: DataId do
    c := CounterOf(ref[Parent(d)], SlotOf(d));
    if written[d] & !(mem[d].sealed & mem[d].tag = c) then
      return false;
    end;
  end;
  return true;
end;

function Quiescent(): boolean;
begin
  return phase = Enabled
       & readCount = 0 & writeCount = 0 & !ovf.busy & !purge.busy
       & orphans.len = 0 & parkedList.len = 0 & reserved = 0
       & (forall r: RequestId do !req[r].busy end)
       & (forall w: WaiterId do opState[w] = OpIdle end)
       & (forall n: NodeId do pend[n].state = PendNone & queue[n].len = 0 end)
       & (forall x: LineId do remac[x].state = RemacNone end)
       & (forall v: StationId do station[v].state = StationFree end)
       & (forall d: DataId do !channelWrite[d].pending end);
end;

-- Entry clearing

procedure ClearPend(n: NodeId);
begin
  pend[n].state := PendNone;
  undefine pend[n].counter;
  undefine pend[n].line;
  undefine pend[n].fromStation;
  undefine pend[n].modified;
  undefine pend[n].nameFrom;
  undefine pend[n].parked;
  undefine pend[n].shallow;
  undefine pend[n].backed;
  undefine pend[n].turn;
  undefine pend[n].quiet;
  if token.valid & token.node = n then
    token.valid := false;
    undefine token.node;
  end;
end;

procedure ClearPurge();
begin
  purge.busy := false;
  undefine purge.node;
  undefine purge.slot;
  undefine purge.draining;
end;

procedure ClearRemac(x: LineId);
begin
  remac[x].state := RemacNone;
  undefine remac[x].line;
end;

procedure ClearStation(v: StationId);
begin
  station[v].state := StationFree;
  undefine station[v].node;
  undefine station[v].content;
  undefine station[v].counter;
end;

procedure ClearWay(n: NodeId);
begin
  cache[n].present := false;
  undefine cache[n].dirty;
  undefine cache[n].blocked;
  undefine cache[n].waitOverflow;
  undefine cache[n].content;
end;

procedure FreeFillBuffer();
begin
  fillUsed := fillUsed - 1;
  memFillCredits := memFillCredits + 1;
end;

-- Node queues

procedure Enqueue(n: NodeId; w: WaiterId);
begin
  queue[n].item[queue[n].len] := w;
  queue[n].len := queue[n].len + 1;
  opState[w] := OpQueued;
end;

procedure Dequeue(n: NodeId);
begin
  for i: QueueIndex do
    if i + 1 < queue[n].len then
      queue[n].item[i] := queue[n].item[i + 1];
    end;
  end;
  queue[n].len := queue[n].len - 1;
  undefine queue[n].item[queue[n].len];
end;

-- Completions on the counter port

procedure Retire(r: RequestId);
var leaf: LeafId;
begin
  leaf := req[r].leaf;
  assert order[leaf].len > 0 & order[leaf].item[0] = r "order: completion out of acceptance order";
  for i: RequestId do
    if i + 1 < order[leaf].len then
      order[leaf].item[i] := order[leaf].item[i + 1];
    end;
  end;
  order[leaf].len := order[leaf].len - 1;
  undefine order[leaf].item[order[leaf].len];
  req[r].busy := false;
  undefine req[r].leaf;
  undefine req[r].slot;
  undefine req[r].update;
  opState[r] := OpIdle;
end;

procedure CompleteCounter(r: RequestId; c: Counter; early: boolean);
var leaf: LeafId; d: DataId;
begin
  leaf := req[r].leaf;
  d := DataLine(leaf, req[r].slot);
  if req[r].update then
    ref[leaf] := Incremented(ref[leaf], req[r].slot, early);
    channelWrite[d].pending := true;
    channelWrite[d].tag := c;
    written[d] := true;
  end;
  assert c = CounterOf(ref[leaf], req[r].slot) "data: counter differs from the reference";
  Retire(r);
end;

procedure CompleteFail(r: RequestId);
begin
  assert attacked "data: request failed with no line tampered or replayed";
  Retire(r);
end;

-- Overflow and child re-MAC

-- A child walk that holds the old counter looks it up again, and a fetch already
-- out under the old counter is dropped when it returns.
procedure RewalkChildren(n: NodeId);
var c: LineId;
begin
  for u: Slot do
    if OVERFLOW_REWALKS = 1 & HasChild(n, u) & IsNode(Child(n, u)) then
      c := Child(n, u);
      if pend[c].state = PendReady then
        pend[c].state := PendLookup;
        undefine pend[c].counter;
        opState[LOOKUP_BASE + c] := OpIssued;
      elsif pend[c].state = PendFetching then
        pend[c].state := PendStale;
        undefine pend[c].counter;
      end;
    end;
  end;
end;

procedure StartRemac(x: LineId);
begin
  if IsNode(x) then
    remac[x].state := RemacTouch;
    opState[TOUCH_BASE + x] := OpIssued;
  else
    remac[x].state := RemacFetch;
  end;
end;

procedure Increment(n: NodeId; t: Slot; early: boolean; var applied: boolean);
begin
  applied := true;
  if cache[n].content.minor[t] < MAX_MINOR & !early then
    cache[n].content := Incremented(cache[n].content, t, false);
    cache[n].dirty := true;
    latest[n] := cache[n].content;
  elsif ovf.busy then
    applied := false;
  else
    ovf.busy := true;
    ovf.node := n;
    ovf.trigger := t;
    ovf.old := cache[n].content;
    cache[n].content := Incremented(cache[n].content, t, true);
    cache[n].dirty := true;
    cache[n].blocked := true;
    latest[n] := cache[n].content;
    for u: Slot do
      if u != t & HasChild(n, u) then
        StartRemac(Child(n, u));
      end;
    end;
    RewalkChildren(n);
  end;
end;

-- Serve one operation at a cached, unheld node

procedure Serve(w: WaiterId; n: NodeId; early: boolean; var served: boolean);
var m: NodeId; v: StationId; t: Slot;
begin
  served := true;
  if IsExternal(w) then
    t := req[w].slot;
    if req[w].update then
      Increment(n, t, early, served);
    end;
    if served then
      CompleteCounter(w, CounterOf(cache[n].content, t), early);
    end;
  elsif IsLookup(w) then
    m := w - LOOKUP_BASE;
    pend[m].counter := CounterOf(cache[n].content, SlotOf(m));
    pend[m].state := PendReady;
    opState[w] := OpIdle;
  elsif IsUpdateOp(w) then
    v := w - UPDATE_BASE;
    Increment(n, SlotOf(station[v].node), early, served);
    if served then
      if station[v].state = StationWaitUpdate then
        station[v].counter := CounterOf(cache[n].content, SlotOf(station[v].node));
        station[v].state := StationReady;
      else
        ClearStation(v);
      end;
      opState[w] := OpIdle;
    end;
  else
    m := w - TOUCH_BASE;
    cache[m].dirty := true;
    ClearRemac(m);
    opState[w] := OpIdle;
  end;
end;

-- Cancel a victim's parent update, wherever it waits

procedure DropParentUpdate(v: StationId);
var w: WaiterId; p: NodeId; k: 0..QUEUE_DEPTH;
begin
  w := UPDATE_BASE + v;
  if opState[w] = OpQueued then
    p := Parent(station[v].node);
    k := 0;
    for i: QueueIndex do
      if i < queue[p].len then
        if queue[p].item[i] != w then
          queue[p].item[k] := queue[p].item[i];
          k := k + 1;
        end;
      end;
    end;
    queue[p].len := k;
    for i: QueueIndex do
      if i >= k then
        undefine queue[p].item[i];
      end;
    end;
  end;
  opState[w] := OpIdle;
end;

-- Take a node's line out of the writeback station

procedure TakeFromStation(n: NodeId);
begin
  for v: StationId do
    if Holding(v) & station[v].node = n then
      pend[n].state := PendChecked;
      pend[n].line.content := station[v].content;
      undefine pend[n].line.tag;
      undefine pend[n].line.sealed;
      undefine pend[n].counter;
      pend[n].fromStation := true;
      pend[n].modified := false;
      if STATION_GIVES_LINE_UP = 1 then
        if station[v].state = StationWaitUpdate then
          station[v].state := StationDropped;
        else
          ClearStation(v);
        end;
      end;
    end;
  end;
end;

-- Entries of walks

procedure Unreserve(m: NodeId);
begin
  if pend[m].backed then
    reserved := reserved - 1;
    pend[m].backed := false;
  end;
end;

-- make a node's entry, taking its line from the station if it is there
procedure StartEntry(n: NodeId; shallow: boolean; turn: boolean);
begin
  if STATION_TAKEN_AT_MISS = 1 & StationHolds(n) then
    TakeFromStation(n);
  elsif DefersLookup() then
    pend[n].state := PendWalk;
  else
    pend[n].state := PendLookup;
    opState[LOOKUP_BASE + n] := OpIssued;
  end;
  if PURGE = 1 then
    pend[n].nameFrom := 0;
  end;
  pend[n].parked := false;
  pend[n].shallow := shallow;
  pend[n].backed := false;
  pend[n].turn := turn;
  pend[n].quiet := false;
end;

procedure LookUpAgain(n: NodeId);
begin
  if DefersLookup() then
    pend[n].state := PendWalk;
  else
    pend[n].state := PendLookup;
    opState[LOOKUP_BASE + n] := OpIssued;
  end;
end;

procedure AddOrphan(n: NodeId; parked: boolean);
begin
  orphans.item[orphans.len] := n;
  orphans.parked[orphans.len] := parked;
  orphans.len := orphans.len + 1;
end;

-- A parked leaf gives its entry up and its requests wait as an orphan. A parked
-- middle gives its entry up, and every leaf whose lookup waits for it parks.
procedure StowLeaf(l: NodeId);
begin
  ClearPend(l);
  pend[l].state := PendWaiting;
  AddOrphan(l, true);
end;

procedure Stow(n: NodeId);
var w: WaiterId;
begin
  if n >= FIRST_LEAF then
    StowLeaf(n);
  else
    while queue[n].len > 0 do
      w := queue[n].item[0];
      Dequeue(n);
      assert IsLookup(w) "park: a pending middle holds a waiter that is not a lookup";
      opState[w] := OpIdle;
      StowLeaf(w - LOOKUP_BASE);
    end;
    ClearPend(n);
  end;
end;

-- MAC mismatch on a walk: fail the node's queue and every walk below it

procedure FailWalk(a: NodeId);
var failing: array[NodeId] of boolean; w: WaiterId;
begin
  for n: NodeId do
    failing[n] := false;
  end;
  failing[a] := true;
  for n: NodeId do
    if failing[n] then
      while queue[n].len > 0 do
        w := queue[n].item[0];
        Dequeue(n);
        if IsExternal(w) then
          CompleteFail(w);
        elsif IsLookup(w) then
          failing[w - LOOKUP_BASE] := true;
          opState[w] := OpIdle;
        elsif IsUpdateOp(w) then
          -- drop the victim: its parent cannot be trusted again
          ClearStation(w - UPDATE_BASE);
          opState[w] := OpIdle;
        else
          error "touch queued on a pending node";
        end;
      end;
      ClearPend(n);
    end;
  end;
end;

-- Engine and memory side reset together

procedure ResetAll();
begin
  busy := false;
  token.valid := false;
  undefine token.node;
  phase := Disabled;
  undefine initNode;
  for r: RequestId do
    req[r].busy := false;
    undefine req[r].leaf;
    undefine req[r].slot;
    undefine req[r].update;
  end;
  for w: WaiterId do
    opState[w] := OpIdle;
  end;
  for n: NodeId do
    queue[n].len := 0;
    undefine queue[n].item;
    ClearWay(n);
    ClearPend(n);
    undefine latest[n];
  end;
  for x: LineId do
    ClearRemac(x);
  end;
  ovf.busy := false;
  undefine ovf.node;
  undefine ovf.trigger;
  undefine ovf.old;
  ClearPurge();
  orphans.len := 0;
  undefine orphans.item;
  undefine orphans.parked;
  parkedList.len := 0;
  undefine parkedList.item;
  reserved := 0;
  for v: StationId do
    ClearStation(v);
  end;
  fetchCredits := FETCH_CREDITS;
  wbCredits := WB_CREDITS;
  fillUsed := 0;
  readCount := 0;
  undefine reads;
  writeCount := 0;
  undefine writes;
  memFillCredits := FILL_BUFFERS;
  for d: DataId do
    channelWrite[d].pending := false;
    undefine channelWrite[d].tag;
  end;
  for l: LeafId do
    undefine ref[l];
    order[l].len := 0;
    undefine order[l].item;
  end;
  budget := 0;
end;

startstate "after power-up"
begin
  ResetAll();
  for x: LineId do
    undefine mem[x];
    mem[x].sealed := false;
  end;
  undefine mem[ROOT].sealed;
  stash.full := false;
  undefine stash.addr;
  undefine stash.line;
  for d: DataId do
    written[d] := false;
  end;
  attacked := false;
  resets := RESET_BUDGET;
end;

-- Core reset and tree initialization

rule "core reset"
  resets > 0
==>
begin
  ResetAll();
  resets := resets - 1;
end;

rule "INIT with new keys"
  phase = Disabled
==>
begin
  -- lines under the old keys can never pass a check again
  for x: LineId do
    if x != ROOT then
      undefine mem[x];
      mem[x].sealed := false;
    end;
  end;
  for d: DataId do
    written[d] := false;
  end;
  stash.full := false;
  undefine stash.addr;
  undefine stash.line;
  attacked := false;
  phase := Initializing;
  initNode := 1;
end;

ruleset dirty: boolean do
  rule "INIT writes a node"
    phase = Initializing & wbCredits > 0 & (dirty -> (WARM > 0 & WARM_DIRTY = 1 & initNode = NODES - 1))
  ==>
  begin
    writes[writeCount].addr := initNode;
    writes[writeCount].line.content := ZeroContent();
    writes[writeCount].line.tag.major := 0;
    writes[writeCount].line.tag.minor := 0;
    writes[writeCount].line.sealed := true;
    writeCount := writeCount + 1;
    wbCredits := wbCredits - 1;
    if initNode = NODES - 1 then
      undefine initNode;
      for n: NodeId do
        latest[n] := ZeroContent();
      end;
      for l: LeafId do
        ref[l] := ZeroContent();
      end;
      cache[ROOT].present := true;
      cache[ROOT].dirty := false;
      cache[ROOT].blocked := false;
      cache[ROOT].waitOverflow := false;
      cache[ROOT].content := ZeroContent();

      -- start warm, with every warm line clean or every one dirty
      if WARM > 0 then
        for n: NodeId do
          if (WARM = 1 & n != ROOT & (n < FIRST_LEAF | SlotOf(n) = 0))
             | (WARM = 2 & (n = 1 | n = 2 | n = Child(2, 0)))
             | (WARM = 3 & (n = 1 | n = Child(1, 0)))
             | (WARM = 4 & (n = 1 | n = 2 | n = Child(1, 0) | n = Child(2, 0))) then
            cache[n].present := true;
            cache[n].dirty := dirty;
            cache[n].blocked := false;
            cache[n].waitOverflow := false;
            cache[n].content := ZeroContent();
          end;
        end;
      end;
      busy := BUSY_LEAF != 0;
      budget := REQUEST_BUDGET;
      phase := Enabled;
    else
      initNode := initNode + 1;
    end;
  end;
end;

-- West requests

ruleset r: RequestId; leaf: LeafId; t: Slot; update: boolean do
  rule "request accepted"
    phase = Enabled & budget > 0 & !req[r].busy
    & (forall s: RequestId do s < r -> req[s].busy end)
    & LeafAllowed(r, leaf) & (VERIFY_SLOT_ZERO = 0 | (t = 0 & !update))
  ==>
  begin
    req[r].busy := true;
    req[r].leaf := leaf;
    req[r].slot := t;
    req[r].update := update;
    opState[r] := OpIssued;
    order[leaf].item[order[leaf].len] := r;
    order[leaf].len := order[leaf].len + 1;
    budget := budget - 1;
  end;
end;

-- Bank lookup of one issued operation

ruleset w: WaiterId; early: boolean do
  rule "operation reaches its bank"
    opState[w] = OpIssued & OldestIssued(w) & (early -> Increments(w))
  ==>
  var n: NodeId; m: NodeId; served: boolean; shallow: boolean;
  begin
    n := Target(w);
    if IsLookup(w) & cache[n].present then
      Unreserve(w - LOOKUP_BASE);
    end;
    if cache[n].present then
      if IsTouch(w) & TOUCH_NEVER_JOINS = 1 then
        Serve(w, n, early, served);
      elsif Held(n) then
        Enqueue(n, w);
      else
        Serve(w, n, early, served);
        if !served then
          Enqueue(n, w);
          cache[n].waitOverflow := true;
        end;
      end;
    elsif IsTouch(w) then
      -- touch miss: MAC the child in the station, or fetch it
      m := w - TOUCH_BASE;
      opState[w] := OpIdle;
      if StationHolds(m) then
        for v: StationId do
          if STATION_CHILD_DROPS_UPDATE = 1 & station[v].state = StationWaitUpdate
             & station[v].node = m then
            DropParentUpdate(v);
            station[v].state := StationReady;
          end;
          if station[v].state = StationReady & station[v].node = m then
            station[v].counter := CounterOf(OverflowContent(), SlotOf(m));
          end;
        end;
        ClearRemac(m);
      else
        remac[m].state := RemacFetch;
      end;
    elsif pend[n].state != PendNone then
      if IsLookup(w) then
        Unreserve(w - LOOKUP_BASE);
      end;
      Enqueue(n, w);
    elsif IsLookup(w) & ENTRIES > 0 & !pend[w - LOOKUP_BASE].backed then
      -- a lookup without a reserved entry takes none when it misses, and goes again
      opState[w] := OpIdle;
      pend[w - LOOKUP_BASE].state := PendWalk;
    elsif IsExternal(w) & ENTRIES > 0
          & ((ORPHANS_APART = 0 & orphans.len > 0) | !AllocationAllowed()
             | (ORPHANS_APART = 1 & (OrdinaryWaiting() | ParkedMayGo()))) then
      Enqueue(n, w);
      pend[n].state := PendWaiting;
      AddOrphan(n, false);
    else
      if IsLookup(w) then
        Unreserve(w - LOOKUP_BASE);
      end;
      shallow := ENTRIES > 0 & !Margin(WEST_MARGIN);
      Enqueue(n, w);
      StartEntry(n, shallow, IsLookup(w) & PARKING = 2 & pend[w - LOOKUP_BASE].turn);
    end;
  end;
end;

-- Walk lookups and parked nodes

ruleset n: NodeId do
  rule "walk lookup sent"
    pend[n].state = PendWalk & !pend[n].parked & (Parent(n) = ROOT | Margin(WALK_MARGIN))
  ==>
  begin
    if ENTRIES > 0 & Parent(n) != ROOT then
      pend[n].backed := true;
      reserved := reserved + 1;
    end;
    pend[n].state := PendLookup;
    opState[LOOKUP_BASE + n] := OpIssued;
  end;

  rule "walk probe sent without a reserved entry"
    ENTRIES > 0 & pend[n].state = PendWalk & !pend[n].parked & pend[n].shallow
    & Parent(n) != ROOT & !Margin(WALK_MARGIN)
  ==>
  begin
    pend[n].state := PendLookup;
    opState[LOOKUP_BASE + n] := OpIssued;
  end;
end;

rule "oldest parked node goes on"
  PARKING = 1 & parkedList.len > 0 & !purge.busy & !token.valid
==>
var n: NodeId;
begin
  n := parkedList.item[0];
  for i: NodeId do
    if i + 1 < parkedList.len then
      parkedList.item[i] := parkedList.item[i + 1];
    end;
  end;
  parkedList.len := parkedList.len - 1;
  undefine parkedList.item[parkedList.len];
  pend[n].parked := false;
  token.valid := true;
  token.node := n;
end;

-- With ORPHANS_APART the oldest parked orphan goes first once it may, and
-- otherwise the oldest ordinary one, past any parked orphans ahead of it.
ruleset i: NodeId do
  rule "oldest orphan takes an entry"
    i < orphans.len & AllocationAllowed()
    & (ORPHANS_APART = 0 -> i = 0)
    & (ORPHANS_APART = 1 -> FirstOfKind(i))
    & (orphans.parked[i] -> (!purge.busy & !TurnBusy()))
    & ((ORPHANS_APART = 1 & !orphans.parked[i]) -> !ParkedMayGo())
  ==>
  var n: NodeId; parked: boolean;
  begin
    n := orphans.item[i];
    parked := orphans.parked[i];
    for j: NodeId do
      if j >= i & j + 1 < orphans.len then
        orphans.item[j] := orphans.item[j + 1];
        orphans.parked[j] := orphans.parked[j + 1];
      end;
    end;
    orphans.len := orphans.len - 1;
    undefine orphans.item[orphans.len];
    undefine orphans.parked[orphans.len];
    StartEntry(n, ENTRIES > 0 & !Margin(WEST_MARGIN), parked);
  end;
end;

rule "hit stream ends"
  BUSY_ENDS = 1 & busy
==>
begin
  busy := false;
end;

-- Sequencer replays a held node's queue in order

ruleset n: NodeId; early: boolean do
  rule "replay head of queue"
    cache[n].present & queue[n].len > 0 & !cache[n].blocked & !cache[n].waitOverflow
    & (early -> Increments(queue[n].item[0]))
  ==>
  var w: WaiterId; served: boolean;
  begin
    w := queue[n].item[0];
    Serve(w, n, early, served);
    if served then
      Dequeue(n);
    else
      cache[n].waitOverflow := true;
    end;
  end;
end;

-- Walk fetches

ruleset n: NodeId do
  rule "walk answered from the writeback station"
    STATION_TAKEN_AT_MISS = 0 & pend[n].state = PendReady & StationHolds(n)
  ==>
  begin
    TakeFromStation(n);
  end;

  rule "walk fetch issued"
    pend[n].state = PendReady & fetchCredits > 0
    & (STATION_TAKEN_AT_MISS = 1 | !StationHolds(n))
  ==>
  begin
    reads[readCount].addr := n;
    reads[readCount].kind := ReadWalk;
    reads[readCount].served := false;
    readCount := readCount + 1;
    fetchCredits := fetchCredits - 1;
    pend[n].state := PendFetching;
  end;
end;

-- Re-MAC fetches and writebacks

ruleset x: LineId do
  rule "re-MAC fetch issued"
    remac[x].state = RemacFetch & fetchCredits > 0
  ==>
  begin
    reads[readCount].addr := x;
    reads[readCount].kind := ReadRemac;
    reads[readCount].served := false;
    readCount := readCount + 1;
    fetchCredits := fetchCredits - 1;
    remac[x].state := RemacFetching;
  end;

  rule "re-MAC writeback"
    remac[x].state = RemacSealed & wbCredits > 0
  ==>
  begin
    writes[writeCount].addr := x;
    writes[writeCount].line := remac[x].line;
    writeCount := writeCount + 1;
    wbCredits := wbCredits - 1;
    FreeFillBuffer();
    ClearRemac(x);
  end;
end;

rule "overflow re-MAC ends, release"
  ovf.busy
  & (forall u: Slot do
       (u != ovf.trigger & HasChild(ovf.node, u)) -> remac[Child(ovf.node, u)].state = RemacNone
     end)
==>
begin
  if cache[ovf.node].present then
    cache[ovf.node].blocked := false;
  end;
  for n: NodeId do
    if cache[n].present then
      cache[n].waitOverflow := false;
    end;
  end;
  ovf.busy := false;
  undefine ovf.node;
  undefine ovf.trigger;
  undefine ovf.old;
end;

-- Put a dirty line into the writeback station

procedure PutVictim(s: StationId; n: NodeId; c: Content);
begin
  station[s].node := n;
  station[s].content := c;
  -- A child evicted during its parent's re-MAC takes the new counter at once,
  -- unless the re-MAC's touch has already missed it and the re-MAC fetches it.
  -- Its parent update then joins the blocked parent, so that the re-MAC's own
  -- writeback lands first.
  if STATION_CHILD_DROPS_UPDATE = 1 & ReMacPending(n)
     & (remac[n].state = RemacTouch | remac[n].state = RemacNone) then
    station[s].counter := CounterOf(OverflowContent(), SlotOf(n));
    station[s].state := StationReady;
  else
    station[s].state := StationWaitUpdate;
    opState[UPDATE_BASE + s] := OpIssued;
  end;
end;

-- Install a checked line

function InstallPossible(n: NodeId): boolean;
begin
  if CachedCount(SetOf(n)) < WAYS then
    return INSTALL_ROOM_FOR_DIRTY_ONLY = 1 | StationHasRoom();
  end;
  return exists v: NodeId do
    SetOf(v) = SetOf(n) & EvictableFor(v, n)
    & (StationHasRoom() | (INSTALL_ROOM_FOR_DIRTY_ONLY = 1 & !cache[v].dirty))
  end;
end;

procedure Install(n: NodeId);
begin
  cache[n].present := true;
  cache[n].dirty := pend[n].fromStation | pend[n].modified;
  cache[n].blocked := false;
  cache[n].waitOverflow := false;
  cache[n].content := pend[n].line.content;
  if !pend[n].fromStation then
    FreeFillBuffer();
  end;
  ClearPend(n);
end;

ruleset n: NodeId do
  rule "install into a free way"
    pend[n].state = PendChecked & !ReMacOf(n)
    & (INSTALL_ROOM_FOR_DIRTY_ONLY = 1 | StationHasRoom()) & CachedCount(SetOf(n)) < WAYS
  ==>
  begin
    Install(n);
  end;
end;

ruleset n: NodeId; victim: NodeId do
  rule "install over a victim"
    pend[n].state = PendChecked & !ReMacOf(n) & CachedCount(SetOf(n)) = WAYS
    & SetOf(victim) = SetOf(n) & EvictableFor(victim, n)
    & (StationHasRoom() | (INSTALL_ROOM_FOR_DIRTY_ONLY = 1 & !cache[victim].dirty))
  ==>
  var s: StationId;
  begin
    if cache[victim].dirty then
      for v: StationId do
        if station[v].state = StationFree then
          s := v;
        end;
      end;
      PutVictim(s, victim, cache[victim].content);
    end;
    ClearWay(victim);
    Install(n);
  end;
end;

-- the update at the head of a checked line's queue would overflow it
function FillOverflows(n: NodeId): boolean;
var t: Slot;
begin
  t := SlotOf(station[queue[n].item[0] - UPDATE_BASE].node);
  return pend[n].line.content.minor[t] = MAX_MINOR;
end;

-- A fill buffer never waits on the cache: a line that cannot be installed is
-- dropped and looked up again, or serves its waiting parent updates itself and
-- then moves to the writeback station. With inclusion only the first is kept,
-- so that a checked child no longer keeps its parent from being a victim.

ruleset n: NodeId do
  rule "drop a checked line that cannot be installed"
    (FILL_NEVER_WAITS = 1 | (INCLUSION = 1 & REFUSED_INSTALL_DROPS = 1)) & pend[n].state = PendChecked
    & !pend[n].fromStation & !pend[n].modified & !InstallPossible(n)
  ==>
  var named: NodeId; counts: boolean; names: boolean; quiet: boolean; round: boolean;
  begin
    -- start a purge of the named way unless it counts this node's own path or
    -- another walk that is not parked
    counts := SetCounts(SetOf(n));
    names := PURGE = 1 & counts;
    quiet := !purge.busy;
    round := false;
    if names then
      named := NamedWay(SetOf(n), pend[n].nameFrom);
      if !purge.busy & !IsAncestor(named, n) & (PARKING = 0 | !AboveActiveWalk(named)) then
        purge.busy := true;
        purge.node := named;
        purge.slot := 0;
        purge.draining := false;
        quiet := false;
      end;
      round := TURN_PARKS = 1 & pend[n].nameFrom = WAYS - 1;
      if NAMED_WAY_MOVES = 1 then
        pend[n].nameFrom := (pend[n].nameFrom + 1) % WAYS;
      end;
    end;

    FreeFillBuffer();
    undefine pend[n].line;
    undefine pend[n].fromStation;
    undefine pend[n].modified;
    if !counts & UNNAMED_KEEPS_COUNT = 1 then
      -- a set that is full only for a while: keep the entry, the count and the
      -- parent counter, and fetch again
      pend[n].state := PendReady;
      pend[n].quiet := QUIET_INSTALL = 1;
    else
      undefine pend[n].counter;
      pend[n].quiet := false;
      if names & PARKING = 2 & TURN_WALKS_AGAIN = 1 & quiet & !pend[n].turn
         & !TurnBusy() & !ParkedWaiting() then
        pend[n].turn := true;
      end;
      if names & PARKING = 2 & !(TURN_WALKS_AGAIN = 1 & quiet & pend[n].turn & !round) then
        Stow(n);
      elsif names & PARKING = 1 then
        pend[n].state := PendWalk;
        pend[n].parked := true;
        parkedList.item[parkedList.len] := n;
        parkedList.len := parkedList.len + 1;
        if token.valid & token.node = n then
          token.valid := false;
          undefine token.node;
        end;
      else
        LookUpAgain(n);
      end;
    end;
  end;

  rule "updated checked line moves to the writeback station"
    FILL_NEVER_WAITS = 1 & pend[n].state = PendChecked & pend[n].modified
    & queue[n].len = 0 & !InstallPossible(n) & StationHasRoom() & !ReMacOf(n)
  ==>
  var s: StationId;
  begin
    for v: StationId do
      if station[v].state = StationFree then
        s := v;
      end;
    end;
    PutVictim(s, n, pend[n].line.content);
    FreeFillBuffer();
    ClearPend(n);
  end;
end;

ruleset n: NodeId; early: boolean do
  rule "checked line serves the head of its queue"
    FILL_NEVER_WAITS = 1 & pend[n].state = PendChecked & !pend[n].fromStation
    & !InstallPossible(n) & queue[n].len > 0 & !ReMacOf(n)
    & (early -> IsUpdateOp(queue[n].item[0]))
    & (IsLookup(queue[n].item[0])
       | (IsUpdateOp(queue[n].item[0]) & (!ovf.busy | (!early & !FillOverflows(n)))))
  ==>
  var w: WaiterId; m: NodeId; v: StationId; t: Slot; overflows: boolean;
  begin
    w := queue[n].item[0];
    Dequeue(n);
    opState[w] := OpIdle;
    if IsLookup(w) then
      m := w - LOOKUP_BASE;
      pend[m].counter := CounterOf(pend[n].line.content, SlotOf(m));
      pend[m].state := PendReady;
    else
      v := w - UPDATE_BASE;
      t := SlotOf(station[v].node);
      overflows := early | pend[n].line.content.minor[t] = MAX_MINOR;
      if overflows then
        -- overflow in the fill buffer: its children are re-MACed as for a cached node
        ovf.busy := true;
        ovf.node := n;
        ovf.trigger := t;
        ovf.old := pend[n].line.content;
      end;
      pend[n].line.content := Incremented(pend[n].line.content, t, early);
      pend[n].modified := true;
      latest[n] := pend[n].line.content;
      if overflows then
        for u: Slot do
          if u != t & HasChild(n, u) then
            StartRemac(Child(n, u));
          end;
        end;
        RewalkChildren(n);
      end;
      if station[v].state = StationWaitUpdate then
        station[v].counter := CounterOf(pend[n].line.content, t);
        station[v].state := StationReady;
      else
        ClearStation(v);
      end;
    end;
  end;
end;

-- Purge of a named node

-- An evict is served only when an install could take the child's way. A refused
-- evict changes nothing and is sent again, so the rule waits for the way instead.
rule "purge evicts a child"
  purge.busy & !purge.draining
  & (!HasChild(purge.node, purge.slot)
     | !cache[Child(purge.node, purge.slot)].present
     | (!Held(Child(purge.node, purge.slot)) & StationHasRoom()))
==>
var c: NodeId; s: StationId;
begin
  if HasChild(purge.node, purge.slot) then
    c := Child(purge.node, purge.slot);
    if cache[c].present then
      assert !HasLiveChild(c) "purge: a leaf counts children";
      if cache[c].dirty then
        for v: StationId do
          if station[v].state = StationFree then
            s := v;
          end;
        end;
        PutVictim(s, c, cache[c].content);
      end;
      ClearWay(c);
    end;
  end;

  -- go on with the next slot, or wait for the station after the last one
  if purge.slot = SLOTS - 1 then
    undefine purge.slot;
    purge.draining := true;
  else
    purge.slot := purge.slot + 1;
  end;
end;

rule "purge ends when the station is empty"
  purge.busy & purge.draining
  & forall v: StationId do station[v].state = StationFree end
==>
begin
  ClearPurge();
end;

-- Writeback station

ruleset v: StationId do
  rule "victim written back"
    station[v].state = StationReady & wbCredits > 0
  ==>
  begin
    writes[writeCount].addr := station[v].node;
    writes[writeCount].line.content := station[v].content;
    writes[writeCount].line.tag := station[v].counter;
    writes[writeCount].line.sealed := true;
    writeCount := writeCount + 1;
    wbCredits := wbCredits - 1;
    ClearStation(v);
  end;
end;

-- Memory side

function FirstUnserved(): ReadIndex;
begin
  for i: ReadIndex do
    if i < readCount & !reads[i].served then
      return i;
    end;
  end;
  return 0;
end;

rule "memory serves the oldest fetch"
  Unserved() > 0
  & (READ_AFTER_WRITE = 0 | !WriteInFlight(reads[FirstUnserved()].addr))
  & (CHANNEL_WRITE_BEFORE_FETCH = 0 | IsNode(reads[FirstUnserved()].addr)
     | !channelWrite[reads[FirstUnserved()].addr].pending)
==>
var i: ReadIndex;
begin
  i := FirstUnserved();
  reads[i].served := true;
  reads[i].line := mem[reads[i].addr];
  fetchCredits := fetchCredits + 1;
end;

rule "memory returns a line"
  readCount > 0 & reads[0].served & memFillCredits > 0
==>
var x: LineId; line: Line; kind: ReadKind;
begin
  x := reads[0].addr;
  line := reads[0].line;
  kind := reads[0].kind;
  for i: ReadIndex do
    if i < READ_DEPTH - 1 then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[READ_DEPTH - 1];
  readCount := readCount - 1;
  memFillCredits := memFillCredits - 1;
  fillUsed := fillUsed + 1;

  if kind = ReadWalk then
    if !IsNode(x) | (pend[x].state != PendFetching & pend[x].state != PendStale) then
      error "read return that no walk expects";
    end;
    if pend[x].state = PendStale then
      FreeFillBuffer();
      pend[x].state := PendLookup;
      opState[LOOKUP_BASE + x] := OpIssued;
    elsif line.sealed & line.tag = pend[x].counter then
      assert line.content = latest[x] "data: stale line passed its check";
      pend[x].state := PendChecked;
      pend[x].line := line;
      pend[x].fromStation := false;
      pend[x].modified := false;
    else
      FreeFillBuffer();
      FailWalk(x);
    end;
  else
    if remac[x].state != RemacFetching | !ovf.busy | Parent(x) != ovf.node then
      error "read return that no re-MAC expects";
    end;
    if line.sealed & line.tag = CounterOf(ovf.old, SlotOf(x)) then
      remac[x].line := line;
      remac[x].line.tag := CounterOf(OverflowContent(), SlotOf(x));
      remac[x].state := RemacSealed;
    else
      FreeFillBuffer();
      ClearRemac(x);
    end;
  end;
end;

rule "memory applies a writeback"
  writeCount > 0
==>
begin
  mem[writes[0].addr] := writes[0].line;
  for i: WriteIndex do
    if i < WB_CREDITS - 1 then
      writes[i] := writes[i + 1];
    end;
  end;
  undefine writes[WB_CREDITS - 1];
  writeCount := writeCount - 1;
  wbCredits := wbCredits + 1;
end;

ruleset d: DataId do
  rule "channel write of a protected line lands"
    channelWrite[d].pending & (CHANNEL_WRITE_AFTER_WRITEBACK = 0 | !WriteInFlight(d))
  ==>
  begin
    undefine mem[d].content;
    mem[d].tag := channelWrite[d].tag;
    mem[d].sealed := true;
    channelWrite[d].pending := false;
    undefine channelWrite[d].tag;
  end;
end;

-- Attacker on the memory bus, once per initialization

ruleset x: LineId do
  rule "attacker records a line"
    ATTACKS = 1 & phase = Enabled & !attacked & !stash.full & x != ROOT & mem[x].sealed
  ==>
  begin
    stash.full := true;
    stash.addr := x;
    stash.line := mem[x];
  end;

  rule "attacker tampers with a line"
    ATTACKS = 1 & phase = Enabled & !attacked & x != ROOT
  ==>
  begin
    mem[x].sealed := false;
    attacked := true;
  end;
end;

rule "attacker replays the recorded line"
  phase = Enabled & !attacked & stash.full
==>
begin
  mem[stash.addr] := stash.line;
  attacked := true;
end;

-- Properties

invariant "ownership: at most one trusted copy of a node"
  forall n: NodeId do n != ROOT -> TrustedCopies(n) <= 1 end;

invariant "data: no stale line in memory passes its check"
  (phase = Enabled & !attacked) ->
  forall n: NodeId do
    (n != ROOT & TrustedCopies(n) = 0 & !WriteInFlight(n) & Acceptable(n))
      -> mem[n].content = latest[n]
  end;

invariant "data: memory holds the newest lines when idle"
  (Quiescent() & !attacked) -> MemoryCurrent();

invariant "data: leaf counters match the reference"
  phase = Enabled -> forall l: LeafId do latest[l] = ref[l] end;

invariant "inclusion: the parent of every dirty node is cached"
  (INCLUSION = 1 & phase = Enabled) ->
  forall n: NodeId do
    (n != ROOT & ((cache[n].present & cache[n].dirty) | StationHolds(n))) -> cache[Parent(n)].present
  end;

invariant "pending node is not cached"
  forall n: NodeId do pend[n].state != PendNone -> !cache[n].present end;

invariant "entries within the pending table"
  ENTRIES = 0 | EntriesUsed() <= ENTRIES;

invariant "ways within each set"
  forall s: SetId do CachedCount(s) <= WAYS end;

invariant "fetch credits conserved"
  fetchCredits + Unserved() = FETCH_CREDITS;

invariant "writeback credits conserved"
  wbCredits + writeCount = WB_CREDITS;

invariant "read-return credits conserved"
  fillUsed + memFillCredits = FILL_BUFFERS & fillUsed = FillBuffersHeld();

-- a reset ends every request, so the deadlock check applies after the last one
liveness "deadlock: every request completes"
  resets > 0 | forall r: RequestId do !req[r].busy end;

liveness "deadlock: the engine drains"
  resets > 0 | Quiescent();
