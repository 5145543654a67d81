-- Level protocol messages

const
  WALKERS: 2;
  BANKS: 2;
  VERTICES: 4;
  REMOTE: VERTICES;
  MAX_DEGREE: 3;
  QUEUE_DEPTH: 2;
  LAST_LEVEL: 3;
  FLITS: 7;
  STALE: FLITS - 1;
  EGRESS_PATH: 2;

type
  Walker: 0..WALKERS-1;
  Source: 0..WALKERS;
  Bank: 0..BANKS-1;
  Vertex: 0..VERTICES-1;
  Node: 0..VERTICES;
  Level: 0..LAST_LEVEL+1;
  Parity: 0..1;
  Flit: 0..FLITS-1;
  Output: 0..BANKS;

  VertexState: enum { UNVISITED, FRONTIER_EVEN, FRONTIER_ODD, EXPANDED };
  Kind: enum { VISIT, MARKER };

  Message: record
    kind: Kind;
    parity: Parity;
    vertex: Vertex;
    parent: Node;
    source: Source;
    expanded: boolean;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Message;
  end;

  VertexRecord: record
    state: VertexState;
    depth: Level;
    parent: Node;
    written: boolean;
  end;

  BankState: record
    level: Level;
    seen: array [Source] of boolean;
    queued: array [Walker] of boolean;
    expanded: boolean;
    closed_expanded: boolean;
    scanned: boolean;
    queue: Queue;
  end;

  WalkerPhase: enum { IDLE, EMIT, MARK, WAIT };

  WalkerState: record
    phase: WalkerPhase;
    level: Level;
    vertex: Vertex;
    next: 0..MAX_DEGREE;
    expanded: boolean;
    marked: array [Output] of boolean;
  end;

  IngressState: record
    level: Level;
    full: boolean;
    flit: Message;
    pending: array [Bank] of boolean;
  end;

  -- level is a check field, the hardware carries only its parity
  EgressEntry: record
    kind: Kind;
    level: Level;
    expanded: boolean;
  end;

  EgressPath: record
    count: 0..EGRESS_PATH;
    entry: array [0..EGRESS_PATH-1] of EgressEntry;
  end;

  EgressState: record
    level: Level;
    markers: 0..WALKERS;
    parity: Parity;
    expanded: boolean;
    queued_seen: array [Bank] of boolean;
    path: array [Walker] of EgressPath;
  end;

var
  running: boolean;
  level: Level;
  vertices: array [Vertex] of VertexRecord;
  banks: array [Bank] of BankState;
  handout: array [Vertex] of boolean;
  walkers: array [Walker] of WalkerState;
  ingress: IngressState;
  egress: EgressState;
  delivered: array [Flit] of boolean;
  stale_seen: boolean;

-- Graph and its BFS answer
-- Local vertices 0 and 2 sit in bank 0, 1 and 3 in bank 1. REMOTE is a
-- vertex of the other tile at depth 1, reached from the root.

function BankOf(v: Vertex): Bank;
begin
  return v % BANKS;
end;

function Degree(v: Vertex): 0..MAX_DEGREE;
begin
  if v = 0 then return 3; end;
  return 1;
end;

function Neighbour(v: Vertex; i: 0..MAX_DEGREE): Node;
begin
  switch v
    case 0:
      if i = 0 then return 1; end;
      if i = 1 then return 2; end;
      return REMOTE;
    case 1:
      return 3;
    case 2:
      return 3;
    else
      return 0;
  endswitch;
end;

function ExpectedDepth(v: Vertex): Level;
begin
  switch v
    case 0: return 0;
    case 1, 2: return 1;
    else return 2;
  endswitch;
end;

function ParentAllowed(v: Vertex; p: Node): boolean;
begin
  switch v
    case 0: return p = 0;
    case 1, 2: return p = 0;
    else return p = 1 | p = 2 | p = REMOTE;
  endswitch;
end;

function LocalExpanded(l: Level): boolean;
begin
  return l <= 2;
end;

-- Flits of the other tile
-- 0 marker of level 0, 1 and 2 visits of level 1 from REMOTE to vertices
-- 3 and 1, 3 to 5 markers of levels 1 to 3, 6 a visit left over from an
-- aborted search, with parity 0 and the old tag.

function FlitLevel(f: Flit): Level;
begin
  switch f
    case 0: return 0;
    case 1, 2, 3: return 1;
    case 4: return 2;
    case 5: return 3;
    else return 0;
  endswitch;
end;

function FlitIsMarker(f: Flit): boolean;
begin
  return f = 0 | f >= 3 & f <= 5;
end;

function FlitVertex(f: Flit): Vertex;
begin
  if f = 2 then return 1; end;
  return 3;
end;

function FlitMessage(f: Flit): Message;
var m: Message;
begin
  undefine m;
  m.parity := FlitLevel(f) % 2;
  if FlitIsMarker(f) then
    m.kind := MARKER;
    m.source := WALKERS;
    m.expanded := f = 3;
  else
    m.kind := VISIT;
    m.vertex := FlitVertex(f);
    if f = STALE then
      m.parent := 0;
    else
      m.parent := REMOTE;
    end;
  end;
  return m;
end;

-- Network ordering
-- The other tile starts level L once it has this tile's marker of L-1.
-- Visits of one level go in any order, never past the marker behind them.

function Deliverable(f: Flit): boolean;
begin
  if delivered[f] then return false; end;
  if f = STALE then return true; end;
  if FlitLevel(f) > egress.level then return false; end;
  return forall g: Flit do
    g = STALE | g = f | delivered[g] | FlitLevel(g) > FlitLevel(f) |
    FlitLevel(g) = FlitLevel(f) & (FlitIsMarker(g) | !FlitIsMarker(f))
  endforall;
end;

-- Queue helpers

function Room(b: Bank): boolean;
begin
  return banks[b].queue.count < QUEUE_DEPTH;
end;

procedure Push(b: Bank; m: Message);
begin
  banks[b].queue.entry[banks[b].queue.count] := m;
  banks[b].queue.count := banks[b].queue.count + 1;
end;

function PathRoom(w: Walker): boolean;
begin
  return egress.path[w].count < EGRESS_PATH;
end;

procedure PathPush(w: Walker; k: Kind);
var e: EgressEntry;
begin
  e.kind := k;
  e.level := walkers[w].level;
  e.expanded := walkers[w].expanded;
  egress.path[w].entry[egress.path[w].count] := e;
  egress.path[w].count := egress.path[w].count + 1;
end;

procedure Pop(b: Bank);
begin
  for i: 0..QUEUE_DEPTH-2 do
    banks[b].queue.entry[i] := banks[b].queue.entry[i+1];
  endfor;
  undefine banks[b].queue.entry[QUEUE_DEPTH-1];
  banks[b].queue.count := banks[b].queue.count - 1;
end;

function FrontierState(l: Level): VertexState;
begin
  if l % 2 = 0 then return FRONTIER_EVEN; end;
  return FRONTIER_ODD;
end;

function FrontierEmpty(): boolean;
begin
  return forall b: Bank do banks[b].scanned endforall &
         forall v: Vertex do !handout[v] endforall;
end;

-- Level traffic still ahead of a bank
-- Used when the bank closes a level. Walkers are done by then, because
-- their markers are in.

function TrafficLeft(b: Bank; l: Level): boolean;
begin
  if exists i: 0..QUEUE_DEPTH-1 do
       i < banks[b].queue.count &
       banks[b].queue.entry[i].kind = VISIT &
       banks[b].queue.entry[i].parity = l % 2
     endexists then
    return true;
  end;
  if ingress.full & ingress.flit.kind = VISIT &
     BankOf(ingress.flit.vertex) = b & ingress.flit.parity = l % 2 then
    return true;
  end;
  return exists f: Flit do
    f != STALE & !delivered[f] & !FlitIsMarker(f) & FlitLevel(f) = l &
    BankOf(FlitVertex(f)) = b
  endexists;
end;

startstate "root of level 0"
begin
  running := true;
  level := 0;
  stale_seen := false;

  for v: Vertex do
    undefine vertices[v];
    vertices[v].state := UNVISITED;
    vertices[v].written := false;
    handout[v] := false;
  endfor;
  vertices[0].state := FRONTIER_EVEN;
  vertices[0].depth := 0;
  vertices[0].parent := 0;
  vertices[0].written := true;

  for b: Bank do
    undefine banks[b];
    banks[b].level := 0;
    banks[b].expanded := false;
    banks[b].closed_expanded := false;
    banks[b].scanned := false;
    banks[b].queue.count := 0;
    for s: Source do banks[b].seen[s] := false; endfor;
  endfor;

  for w: Walker do
    undefine walkers[w];
    walkers[w].phase := IDLE;
    walkers[w].level := 0;
    walkers[w].expanded := false;
    for o: Output do walkers[w].marked[o] := false; endfor;
  endfor;

  undefine ingress;
  ingress.level := 0;
  ingress.full := false;
  for b: Bank do ingress.pending[b] := false; endfor;

  undefine egress;
  egress.level := 0;
  egress.markers := 0;
  egress.expanded := false;
  for b: Bank do
    egress.queued_seen[b] := false;
    for w: Walker do banks[b].queued[w] := false; endfor;
  endfor;
  for w: Walker do egress.path[w].count := 0; endfor;

  for f: Flit do delivered[f] := false; endfor;
end;

-- Bank scan with a mask credit

ruleset b: Bank do
  rule "bank scans its word"
    running & !banks[b].scanned &
    forall v: Vertex do BankOf(v) != b | !handout[v] endforall
  ==>
  begin
    for v: Vertex do
      if BankOf(v) = b & vertices[v].state = FrontierState(level) then
        vertices[v].state := EXPANDED;
        handout[v] := true;
      end;
    endfor;
    banks[b].scanned := true;
  end;
end;

-- Bank takes its queue head

ruleset b: Bank do
  rule "bank takes a visit"
    banks[b].queue.count > 0 & banks[b].queue.entry[0].kind = VISIT
  ==>
  var m: Message;
  begin
    m := banks[b].queue.entry[0];
    assert BankOf(m.vertex) = b "visit in the wrong bank";
    assert m.parity = banks[b].level % 2 "next-level visit before the bank closed its level";

    if vertices[m.vertex].state = UNVISITED then
      assert !vertices[m.vertex].written "second writer of a vertex";
      vertices[m.vertex].state := FrontierState(banks[b].level + 1);
      vertices[m.vertex].depth := banks[b].level + 1;
      vertices[m.vertex].parent := m.parent;
      vertices[m.vertex].written := true;
    end;

    Pop(b);
  end;

  rule "bank takes a marker"
    banks[b].queue.count > 0 & banks[b].queue.entry[0].kind = MARKER
  ==>
  var m: Message;
  begin
    m := banks[b].queue.entry[0];
    assert m.parity = banks[b].level % 2 "marker of another level";
    assert !banks[b].seen[m.source] "second marker from one source";
    banks[b].seen[m.source] := true;
    banks[b].expanded := banks[b].expanded | m.expanded;
    Pop(b);

    -- close the level
    if forall s: Source do banks[b].seen[s] endforall then
      assert !TrafficLeft(b, banks[b].level) "marker passed a visit";
      banks[b].closed_expanded := banks[b].expanded;
      banks[b].expanded := false;
      banks[b].level := banks[b].level + 1;
      for s: Source do banks[b].seen[s] := false; endfor;
      for w: Walker do banks[b].queued[w] := false; endfor;
    end;
  end;
end;

-- Walkers

ruleset w: Walker; v: Vertex do
  rule "walker takes a frontier vertex"
    running & walkers[w].phase = IDLE & handout[v]
  ==>
  begin
    handout[v] := false;
    walkers[w].phase := EMIT;
    walkers[w].vertex := v;
    walkers[w].next := 0;
    walkers[w].expanded := true;
  end;
end;

ruleset w: Walker do
  rule "walker sends a visit"
    walkers[w].phase = EMIT &
    (Neighbour(walkers[w].vertex, walkers[w].next) = REMOTE & PathRoom(w) |
     Neighbour(walkers[w].vertex, walkers[w].next) != REMOTE &
     Room(BankOf(Neighbour(walkers[w].vertex, walkers[w].next))))
  ==>
  var n: Node;
      m: Message;
  begin
    n := Neighbour(walkers[w].vertex, walkers[w].next);

    if n = REMOTE then
      PathPush(w, VISIT);
    else
      undefine m;
      m.kind := VISIT;
      m.parity := walkers[w].level % 2;
      m.vertex := n;
      m.parent := walkers[w].vertex;
      Push(BankOf(n), m);
    end;

    if walkers[w].next + 1 = Degree(walkers[w].vertex) then
      walkers[w].phase := IDLE;
      undefine walkers[w].vertex;
      undefine walkers[w].next;
    else
      walkers[w].next := walkers[w].next + 1;
    end;
  end;

  rule "walker ends its level"
    running & walkers[w].phase = IDLE & FrontierEmpty()
  ==>
  begin
    walkers[w].phase := MARK;
  end;
end;

ruleset w: Walker; o: Output do
  rule "walker sends a marker"
    walkers[w].phase = MARK & !walkers[w].marked[o] &
    (o = BANKS & PathRoom(w) | o != BANKS & Room(o))
  ==>
  var m: Message;
  begin
    if o = BANKS then
      PathPush(w, MARKER);
    else
      undefine m;
      m.kind := MARKER;
      m.parity := walkers[w].level % 2;
      m.source := w;
      m.expanded := walkers[w].expanded;
      Push(o, m);

      -- the egress keeps walkers_queued from the level start
      banks[o].queued[w] := true;
      if forall v: Walker do banks[o].queued[v] endforall then
        egress.queued_seen[o] := true;
      end;
    end;

    walkers[w].marked[o] := true;
    if forall p: Output do walkers[w].marked[p] endforall then
      walkers[w].phase := WAIT;
    end;
  end;
end;

-- Start the next level from WAIT

ruleset w: Walker do
  rule "walker starts the next level"
    running & walkers[w].phase = WAIT & walkers[w].level < level
  ==>
  begin
    walkers[w].phase := IDLE;
    walkers[w].level := level;
    walkers[w].expanded := false;
    for o: Output do walkers[w].marked[o] := false; endfor;
  end;
end;

-- Egress
-- Entries from one walker stay in order, entries from different walkers
-- interleave freely. Once it holds a marker from every walker the egress
-- passes nothing more until its own marker has gone.

ruleset w: Walker do
  rule "egress takes a walker entry"
    egress.path[w].count > 0 & egress.markers < WALKERS
  ==>
  var e: EgressEntry;
  begin
    e := egress.path[w].entry[0];
    if e.kind = VISIT then
      assert e.level >= egress.level "visit sent after the marker of its level";
    else
      egress.markers := egress.markers + 1;
      egress.parity := e.level % 2;
      egress.expanded := egress.expanded | e.expanded;
    end;

    for i: 0..EGRESS_PATH-2 do
      egress.path[w].entry[i] := egress.path[w].entry[i+1];
    endfor;
    undefine egress.path[w].entry[EGRESS_PATH-1];
    egress.path[w].count := egress.path[w].count - 1;
  end;
end;

-- Send the marker only once every bank has held all walker markers, so the
-- other tile's next level lands behind this tile's traffic.

rule "egress sends its marker"
  egress.markers = WALKERS & forall b: Bank do egress.queued_seen[b] endforall
==>
begin
  assert egress.parity = egress.level % 2 "egress marker of the wrong level";
  assert egress.expanded = LocalExpanded(egress.level) "wrong expanded bit on the egress marker";
  egress.markers := 0;
  egress.expanded := false;
  undefine egress.parity;
  egress.level := egress.level + 1;
end;

-- Network into the ingress

ruleset f: Flit do
  rule "ingress accepts a flit"
    running & !ingress.full & Deliverable(f)
  ==>
  var m: Message;
  begin
    delivered[f] := true;
    m := FlitMessage(f);

    -- drop flits of an aborted search
    if f = STALE then
      stale_seen := true;
    else
      assert m.parity = ingress.level % 2 "flit of the wrong level at the ingress";
      ingress.full := true;
      ingress.flit := m;
      if m.kind = MARKER then
        for b: Bank do ingress.pending[b] := true; endfor;
        ingress.level := ingress.level + 1;
      end;
    end;
  end;
end;

rule "ingress writes a visit"
  ingress.full & ingress.flit.kind = VISIT & Room(BankOf(ingress.flit.vertex))
==>
begin
  Push(BankOf(ingress.flit.vertex), ingress.flit);
  ingress.full := false;
  undefine ingress.flit;
end;

ruleset b: Bank do
  rule "ingress writes a marker"
    ingress.full & ingress.flit.kind = MARKER & ingress.pending[b] & Room(b)
  ==>
  begin
    Push(b, ingress.flit);
    ingress.pending[b] := false;
    if forall c: Bank do !ingress.pending[c] endforall then
      ingress.full := false;
      undefine ingress.flit;
    end;
  end;
end;

-- Tile barrier and termination

-- Wait for the egress marker too. A walker marker held in the crossbar
-- would otherwise be counted after a marker of the next level.

rule "all banks closed the level"
  running & forall b: Bank do banks[b].level > level endforall &
  egress.level > level
==>
begin
  assert forall w: Walker do forall b: Bank do walkers[w].marked[b] endforall endforall
    "barrier before every walker marker reached the banks";

  if !exists b: Bank do banks[b].closed_expanded endexists then
    running := false;
  else
    level := level + 1;
    for b: Bank do
      banks[b].scanned := false;
      egress.queued_seen[b] := false;
    endfor;
  end;
end;

-- Ownership and data

invariant "depth and parent match the BFS"
  forall v: Vertex do
    vertices[v].state = UNVISITED |
    vertices[v].depth = ExpectedDepth(v) & ParentAllowed(v, vertices[v].parent)
  endforall;

invariant "search ends with every vertex expanded at its depth"
  running |
  level = LAST_LEVEL & forall v: Vertex do vertices[v].state = EXPANDED endforall;

liveness "search ends" !running & egress.level > LAST_LEVEL;

-- Collisions reached

cover "three visits to vertex 3 in one level"
  banks[1].queue.count = 2 & ingress.full &
  banks[1].queue.entry[0].kind = VISIT & banks[1].queue.entry[0].vertex = 3 &
  banks[1].queue.entry[1].kind = VISIT & banks[1].queue.entry[1].vertex = 3 &
  ingress.flit.kind = VISIT & ingress.flit.vertex = 3;

cover "next-level visit taken while the other bank is open"
  banks[1].level = 1 & banks[0].level = 0 & vertices[3].state != UNVISITED;

cover "stale flit discarded" stale_seen;
