-- Bank visit and scan pipeline

const
  WORDS: 2;
  SLOTS: 2;
  VERTICES: WORDS * SLOTS;
  PARENTS: 2;
  MAX_VISITS: 3;
  MASK_CREDITS: 1;
  CHOICES: 2 + VERTICES * PARENTS;

type
  Word: 0..WORDS-1;
  Slot: 0..SLOTS-1;
  Vertex: 0..VERTICES-1;
  Parent: 0..PARENTS-1;
  Choice: 0..CHOICES-1;

  VertexState: enum { UNVISITED, FRONTIER_EVEN, FRONTIER_ODD, EXPANDED };
  StateWord: array [Slot] of VertexState;
  Mask: array [Slot] of boolean;
  OpKind: enum { BUBBLE, VISIT, SCAN };

  -- expect_first and expect_mask hold the answer of the in-order reference
  Op: record
    kind: OpKind;
    vertex: Vertex;
    parent: Parent;
    word: Word;
    data: StateWord;
    first: boolean;
    mask: Mask;
    expect_first: boolean;
    expect_mask: Mask;
  end;

  Retired: record
    valid: boolean;
    word: Word;
    data: StateWord;
  end;

var
  state_ram: array [Word] of StateWord;
  record_parent: array [Vertex] of Parent;
  record_written: array [Vertex] of boolean;

  read_stage: Op;
  merge_stage: Op;
  write_stage: Op;
  retired: Retired;

  visits: 0..MAX_VISITS;
  next_scan: 0..WORDS;
  credits: 0..MASK_CREDITS;
  dispatcher: 0..MASK_CREDITS;

  reference_state: array [Vertex] of VertexState;
  reference_parent: array [Vertex] of Parent;

function WordOf(v: Vertex): Word;
begin
  return v / SLOTS;
end;

function SlotOf(v: Vertex): Slot;
begin
  return v % SLOTS;
end;

function Bubble(): Op;
var op: Op;
begin
  undefine op;
  op.kind := BUBBLE;
  return op;
end;

function Empty(): boolean;
begin
  return read_stage.kind = BUBBLE & merge_stage.kind = BUBBLE & write_stage.kind = BUBBLE;
end;

-- Start from every mix of unvisited, frontier and expanded vertices

ruleset initial0: 0..2; initial1: 0..2; initial2: 0..2; initial3: 0..2 do
  startstate "level 0 state"
  var initial: array [Vertex] of 0..2;
  begin
    initial[0] := initial0;
    initial[1] := initial1;
    initial[2] := initial2;
    initial[3] := initial3;

    for v: Vertex do
      switch initial[v]
        case 0: reference_state[v] := UNVISITED;
        case 1: reference_state[v] := FRONTIER_EVEN;
        else reference_state[v] := EXPANDED;
      endswitch;
      state_ram[WordOf(v)][SlotOf(v)] := reference_state[v];
      undefine record_parent[v];
      undefine reference_parent[v];
      record_written[v] := false;
    endfor;

    read_stage := Bubble();
    merge_stage := Bubble();
    write_stage := Bubble();
    undefine retired;
    retired.valid := false;

    visits := 0;
    next_scan := 0;
    credits := MASK_CREDITS;
    dispatcher := 0;
  end;
end;

-- One clock cycle
-- The choice is what enters the pipeline: 0 nothing, 1 a scan of the next
-- word, otherwise a visit from the queue. A scan only takes a cycle in which
-- no visit is read, and only with a mask credit.

ruleset choice: Choice; pop: boolean do
  rule "clock"
    (choice != 1 | credits > 0 & next_scan < WORDS) &
    (choice < 2 | visits < MAX_VISITS) &
    (!pop | dispatcher > 0)
  ==>
  var read_data: StateWord;
      merged: Op;
      incoming: Op;
      v: Vertex;
  begin
    -- read the state word, before this edge's write
    if read_stage.kind != BUBBLE then
      read_data := state_ram[read_stage.word];
    end;

    -- merge with the in-flight words, youngest last
    merged := merge_stage;
    if merged.kind != BUBBLE then
      if retired.valid & retired.word = merged.word then
        merged.data := retired.data;
      end;
      if write_stage.kind != BUBBLE & write_stage.word = merged.word then
        merged.data := write_stage.data;
      end;

      for s: Slot do merged.mask[s] := false; endfor;
      if merged.kind = VISIT then
        merged.first := merged.data[SlotOf(merged.vertex)] = UNVISITED;
        assert merged.first = merged.expect_first "visit did not see the one before it";
        if merged.first then
          merged.data[SlotOf(merged.vertex)] := FRONTIER_ODD;
          merged.mask[SlotOf(merged.vertex)] := true;
        end;
      else
        for s: Slot do
          if merged.data[s] = FRONTIER_EVEN then
            merged.data[s] := EXPANDED;
            merged.mask[s] := true;
          end;
        endfor;
        assert merged.mask = merged.expect_mask "scan mask differs from the state";
      end;
    end;

    -- write the state word with its mask, and the record on a first visit
    if write_stage.kind != BUBBLE then
      for s: Slot do
        if write_stage.mask[s] then
          state_ram[write_stage.word][s] := write_stage.data[s];
        end;
      endfor;

      if write_stage.kind = VISIT & write_stage.first then
        assert !record_written[write_stage.vertex] "second writer of a vertex";
        record_parent[write_stage.vertex] := write_stage.parent;
        record_written[write_stage.vertex] := true;
      end;

      -- hand the mask to the dispatcher
      if write_stage.kind = SCAN then
        assert dispatcher < MASK_CREDITS "mask dropped at the dispatcher";
        dispatcher := dispatcher + 1;
      end;

      retired.valid := true;
      retired.word := write_stage.word;
      retired.data := write_stage.data;
    else
      undefine retired;
      retired.valid := false;
    end;

    -- return a credit for a mask the dispatcher used up
    if pop then
      dispatcher := dispatcher - 1;
      credits := credits + 1;
    end;

    -- take a visit or a scan, and run it through the reference in order
    incoming := Bubble();
    if choice = 1 then
      incoming.kind := SCAN;
      incoming.word := next_scan;
      for s: Slot do
        v := next_scan * SLOTS + s;
        incoming.expect_mask[s] := reference_state[v] = FRONTIER_EVEN;
        if reference_state[v] = FRONTIER_EVEN then
          reference_state[v] := EXPANDED;
        end;
      endfor;
      next_scan := next_scan + 1;
      credits := credits - 1;
    elsif choice >= 2 then
      incoming.kind := VISIT;
      incoming.vertex := (choice - 2) / PARENTS;
      incoming.parent := (choice - 2) % PARENTS;
      incoming.word := WordOf(incoming.vertex);
      incoming.expect_first := reference_state[incoming.vertex] = UNVISITED;
      if incoming.expect_first then
        reference_state[incoming.vertex] := FRONTIER_ODD;
        reference_parent[incoming.vertex] := incoming.parent;
      end;
      visits := visits + 1;
    end;

    -- advance the stages
    write_stage := merged;
    merge_stage := read_stage;
    if read_stage.kind != BUBBLE then
      merge_stage.data := read_data;
    end;
    read_stage := incoming;
  end;
end;

invariant "no write lost once the pipeline drains"
  !Empty() |
  forall v: Vertex do
    state_ram[WordOf(v)][SlotOf(v)] = reference_state[v] &
    record_written[v] = !isundefined(reference_parent[v]) &
    (!record_written[v] | record_parent[v] = reference_parent[v])
  endforall;

cover "back-to-back visits to one vertex"
  merge_stage.kind = VISIT & write_stage.kind = VISIT &
  merge_stage.vertex = write_stage.vertex;

cover "visits to one word two cycles apart"
  merge_stage.kind = VISIT & retired.valid & write_stage.kind != BUBBLE &
  retired.word = merge_stage.word & write_stage.word != merge_stage.word;

cover "scan right behind a visit to its word"
  merge_stage.kind = SCAN & write_stage.kind = VISIT &
  write_stage.word = merge_stage.word & write_stage.first;
