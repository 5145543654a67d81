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
    write: boolean;
    mask: Mask;
    expect_first: boolean;
    expect_mask: Mask;
  end;

  Copy: record
    valid: boolean;
    word: Word;
    data: StateWord;
  end;

var
  state_ram: array [Word] of StateWord;
  record_parent: array [Vertex] of Parent;
  record_written: array [Vertex] of boolean;

  stage1: Op;
  stage2: Op;
  stage3: Op;
  stage4: Op;
  stage5: Copy;
  stage6: Copy;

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
  return stage1.kind = BUBBLE & stage2.kind = BUBBLE & stage3.kind = BUBBLE & stage4.kind = BUBBLE;
end;

function CopyOf(op: Op): Copy;
var copy: Copy;
begin
  undefine copy;
  copy.valid := op.kind != BUBBLE;
  if copy.valid then
    copy.word := op.word;
    copy.data := op.data;
  end;
  return copy;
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

    stage1 := Bubble();
    stage2 := Bubble();
    stage3 := Bubble();
    stage4 := Bubble();
    stage5 := CopyOf(stage4);
    stage6 := CopyOf(stage4);

    visits := 0;
    next_scan := 0;
    credits := MASK_CREDITS;
    dispatcher := 0;
  end;
end;

-- One clock cycle
-- The choice is what the bank issues: 0 nothing, 1 a scan of the next word,
-- otherwise a visit from the queue. A scan takes only a slot that no visit
-- uses, and only with a mask credit. The state word is read at the end of
-- stage 1 and merged in stage 3, so the three words ahead of it (stages 4 to
-- 6) can be newer than the memory.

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
    if stage1.kind != BUBBLE then
      read_data := state_ram[stage1.word];
    end;

    -- take the newest copy of the word
    merged := stage3;
    if merged.kind != BUBBLE then
      if stage4.kind != BUBBLE & stage4.word = merged.word then
        merged.data := stage4.data;
      elsif stage5.valid & stage5.word = merged.word then
        merged.data := stage5.data;
      elsif stage6.valid & stage6.word = merged.word then
        merged.data := stage6.data;
      end;

      -- decide the visit or find the frontier
      if merged.kind = VISIT then
        merged.first := merged.data[SlotOf(merged.vertex)] = UNVISITED;
        assert merged.first = merged.expect_first "visit did not see the one before it";
        if merged.first then
          merged.data[SlotOf(merged.vertex)] := FRONTIER_ODD;
        end;
        merged.write := merged.first;
      else
        merged.write := false;
        for s: Slot do
          merged.mask[s] := merged.data[s] = FRONTIER_EVEN;
          if merged.mask[s] then
            merged.data[s] := EXPANDED;
            merged.write := true;
          end;
        endfor;
        assert merged.mask = merged.expect_mask "scan mask differs from the state";

        -- report the mask, or give the credit back for an empty one
        if merged.write then
          assert dispatcher < MASK_CREDITS "mask dropped at the dispatcher";
          dispatcher := dispatcher + 1;
        else
          credits := credits + 1;
        end;
      end;
    end;

    -- write the whole state word, and the record on a first visit
    if stage4.kind != BUBBLE & stage4.write then
      state_ram[stage4.word] := stage4.data;
      if stage4.kind = VISIT then
        assert !record_written[stage4.vertex] "second writer of a vertex";
        record_parent[stage4.vertex] := stage4.parent;
        record_written[stage4.vertex] := true;
      end;
    end;

    -- return a credit for a mask the dispatcher used up
    if pop then
      dispatcher := dispatcher - 1;
      credits := credits + 1;
    end;

    -- issue, and run the operation through the in-order reference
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
    stage6 := stage5;
    stage5 := CopyOf(stage4);
    stage4 := merged;
    stage3 := stage2;
    stage2 := stage1;
    if stage1.kind != BUBBLE then
      stage2.data := read_data;
    end;
    stage1 := incoming;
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
  stage3.kind = VISIT & stage4.kind = VISIT & stage3.vertex = stage4.vertex;

cover "back-to-back visits to two vertices of one word"
  stage3.kind = VISIT & stage4.kind = VISIT & stage3.word = stage4.word &
  stage3.vertex != stage4.vertex & stage4.first;

cover "visits to one word three cycles apart"
  stage3.kind = VISIT & stage6.valid & stage6.word = stage3.word &
  stage4.kind != BUBBLE & stage4.word != stage3.word &
  stage5.valid & stage5.word != stage3.word;

cover "scan right behind a visit to its word"
  stage3.kind = SCAN & stage4.kind = VISIT & stage4.word = stage3.word & stage4.first;
