-- One histogram bank cycle by cycle, with its merge queue, two operations in flight and the close token.

const
  QUEUE_DEPTH: 3;
  WORDS: 2;
  BIN_MAX: 2;          -- bin saturates here
  COUNT_MAX: 2;        -- largest count of a queue entry or operation
  SENT_MAX: 3;         -- increments to one word in one pixel
  MATCH_TAG: true;     -- in-flight match compares tag and word
  HOLD_SECOND_ISSUE: true;

type
  Tag: 0..1;
  Word: 0..WORDS-1;
  Bin: 0..BIN_MAX;
  Count: 1..COUNT_MAX;
  Sent: 0..SENT_MAX;
  Phase: 0..3;
  Level: 0..QUEUE_DEPTH;
  Slot: 0..QUEUE_DEPTH-1;
  Lane: 0..1;
  LaneInput: 0..WORDS;   -- WORDS means no increment

  Kind: enum { Increment, Token };
  TagState: enum { Free, Filling, Closing, Closed };

  Entry: record
    kind: Kind;
    tag: Tag;
    word: Word;          -- undefined for a token
    count: Count;        -- undefined for a token
  end;

  Queue: record
    level: Level;
    entry: array [Slot] of Entry;
  end;

  Operation: record
    valid: boolean;
    tag: Tag;
    word: Word;
    count: Count;
    data: Bin;           -- defined from the read edge on
  end;

var
  phase: Phase;
  queue: Queue;
  operation: array [Lane] of Operation;   -- slot 0 issues in phase 0, slot 1 in phase 1
  sram: array [Tag] of array [Word] of Bin;

  fill_tag: Tag;
  tag_state: array [Tag] of TagState;
  sent: array [Tag] of array [Word] of Sent;
  written: array [Tag] of array [Word] of Sent;

  cross_pixel_hit: boolean;
  second_issue_held: boolean;
  entry_split: boolean;

-- FUNCTIONS

procedure ClearOperation(var op: Operation);
begin
  op.valid := false;
  undefine op.tag;
  undefine op.word;
  undefine op.count;
  undefine op.data;
end;

procedure Dequeue(var q: Queue);
begin
  for i: Slot do
    if i + 1 < q.level then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.level := q.level - 1;
  undefine q.entry[q.level];
end;

function Saturate(a: 0..BIN_MAX + COUNT_MAX): Bin;
begin
  if a > BIN_MAX then
    return BIN_MAX;
  end;
  return a;
end;

function Pending(t: Tag; w: Word): 0..QUEUE_DEPTH*COUNT_MAX + 2*COUNT_MAX;
var n: 0..QUEUE_DEPTH*COUNT_MAX + 2*COUNT_MAX;
begin
  n := 0;
  for i: Slot do
    if i < queue.level & queue.entry[i].kind = Increment & queue.entry[i].tag = t & queue.entry[i].word = w then
      n := n + queue.entry[i].count;
    end;
  end;
  for s: Lane do
    if operation[s].valid & operation[s].tag = t & operation[s].word = w then
      n := n + operation[s].count;
    end;
  end;
  return n;
end;

function InFlightMatch(op: Operation; t: Tag; w: Word): boolean;
begin
  if !op.valid | op.word != w then
    return false;
  end;
  return !MATCH_TAG | op.tag = t;
end;

function Min(a: Sent; b: Sent): Sent;
begin
  if a < b then return a; end;
  return b;
end;

function LanesFit(lane0: LaneInput; lane1: LaneInput; t: Tag): boolean;
begin
  for w: Word do
    if sent[t][w] + (lane0 = w ? 1 : 0) + (lane1 = w ? 1 : 0) > SENT_MAX then
      return false;
    end;
  end;
  return true;
end;

-- RESET

startstate "reset"
begin
  phase := 0;
  queue.level := 0;
  undefine queue.entry;
  for s: Lane do
    ClearOperation(operation[s]);
  end;
  for t: Tag do
    tag_state[t] := Free;
    for w: Word do
      sram[t][w] := 0;
      sent[t][w] := 0;
      written[t][w] := 0;
    end;
  end;
  fill_tag := 0;
  tag_state[0] := Filling;
  cross_pixel_hit := false;
  second_issue_held := false;
  entry_split := false;
end;

-- ONE CLOCK CYCLE

ruleset lane0: LaneInput; lane1: LaneInput; boundary: boolean; drain_done: boolean do
rule "cycle"
  (!boundary | tag_state[1 - fill_tag] = Free)
  & LanesFit(lane0, lane1, boundary ? 1 - fill_tag : fill_tag)
  & (!drain_done | exists t: Tag do tag_state[t] = Closed endexists)
==>
var
  q: Queue;
  ops: array [Lane] of Operation;
  t: Tag;
  w: Word;
  merged: boolean;
  accepted: boolean;
  input: array [Lane] of LaneInput;
  last_token: 0..QUEUE_DEPTH;
begin
  cross_pixel_hit := false;
  second_issue_held := false;
  entry_split := false;

  -- issue from the queue head
  if (phase = 0 | phase = 1) & queue.level > 0 then
    if queue.entry[0].kind = Token then
      if !operation[0].valid & !operation[1].valid then
        t := queue.entry[0].tag;
        assert tag_state[t] = Closing "token for a tag that is not closing";
        for x: Word do
          assert written[t][x] = sent[t][x] "closed before every increment was written back";
          assert sram[t][x] = Min(sent[t][x], BIN_MAX) "histogram differs from increments sent";
        end;
        tag_state[t] := Closed;
        Dequeue(queue);
      end;
    else
      if phase = 1 & operation[0].valid & operation[0].tag = queue.entry[0].tag & operation[0].word = queue.entry[0].word & HOLD_SECOND_ISSUE then
        second_issue_held := true;
      else
        operation[phase].valid := true;
        operation[phase].tag := queue.entry[0].tag;
        operation[phase].word := queue.entry[0].word;
        operation[phase].count := queue.entry[0].count;
        Dequeue(queue);
      end;
    end;
  end;

  -- accept the lanes, or stall them all
  q := queue;
  ops := operation;
  accepted := true;
  if boundary then
    if q.level < QUEUE_DEPTH then
      q.entry[q.level].kind := Token;
      q.entry[q.level].tag := fill_tag;
      q.level := q.level + 1;
    else
      accepted := false;
    end;
  end;
  if boundary then
    t := 1 - fill_tag;
  else
    t := fill_tag;
  end;

  input[0] := lane0;
  input[1] := lane1;
  for l: Lane do
    if accepted & input[l] < WORDS then
      w := input[l];
      merged := false;

      for s: Lane do
        if !merged & InFlightMatch(ops[s], t, w) & ops[s].count < COUNT_MAX then
          if ops[s].tag != t then
            cross_pixel_hit := true;
          end;
          ops[s].count := ops[s].count + 1;
          merged := true;
        end;
        if ops[s].valid & ops[s].tag != t & ops[s].word = w then
          cross_pixel_hit := true;
        end;
      end;

      last_token := 0;
      for i: Slot do
        if i < q.level & q.entry[i].kind = Token then
          last_token := i + 1;
        end;
      end;
      for i: Slot do
        if !merged & i >= last_token & i < q.level then
          if q.entry[i].tag = t & q.entry[i].word = w then
            if q.entry[i].count < COUNT_MAX then
              q.entry[i].count := q.entry[i].count + 1;
              merged := true;
            else
              entry_split := true;
            end;
          end;
        end;
      end;

      if !merged then
        if q.level < QUEUE_DEPTH then
          q.entry[q.level].kind := Increment;
          q.entry[q.level].tag := t;
          q.entry[q.level].word := w;
          q.entry[q.level].count := 1;
          q.level := q.level + 1;
        else
          accepted := false;
        end;
      end;
    end;
  end;

  if accepted then
    queue := q;
    operation := ops;
    if boundary then
      tag_state[fill_tag] := Closing;
      fill_tag := 1 - fill_tag;
      tag_state[fill_tag] := Filling;
    end;
    for l: Lane do
      if input[l] < WORDS then
        sent[fill_tag][input[l]] := sent[fill_tag][input[l]] + 1;
      end;
    end;
  else
    cross_pixel_hit := false;
    entry_split := false;
  end;

  -- clock edge
  switch phase
  case 0, 1:
    if operation[phase].valid then
      operation[phase].data := sram[operation[phase].tag][operation[phase].word];
    end;
  case 2, 3:
    if operation[phase - 2].valid then
      t := operation[phase - 2].tag;
      w := operation[phase - 2].word;
      if tag_state[t] = Closed | tag_state[t] = Free then
        error "write to a tag that has already been reported closed";
      end;
      sram[t][w] := Saturate(operation[phase - 2].data + operation[phase - 2].count);
      written[t][w] := written[t][w] + operation[phase - 2].count;
      ClearOperation(operation[phase - 2]);
    end;
  end;

  -- readout drains and clears a closed tag
  if drain_done then
    for x: Tag do
      if tag_state[x] = Closed then
        for y: Word do
          sram[x][y] := 0;
          sent[x][y] := 0;
          written[x][y] := 0;
        end;
        tag_state[x] := Free;
      end;
    end;
  end;

  phase := (phase + 1) % 4;
end;
end;

-- PROPERTIES

invariant "no increment lost or doubled"
  forall t: Tag do forall w: Word do
    sent[t][w] = written[t][w] + Pending(t, w)
  endforall endforall;

invariant "no read after write hazard"
  !(operation[0].valid & operation[1].valid
    & operation[0].tag = operation[1].tag & operation[0].word = operation[1].word);

invariant "only the first slot issues in phase 0"
  phase = 1 -> !operation[1].valid;

liveness "pipeline can empty"
  queue.level = 0 & !operation[0].valid & !operation[1].valid;

liveness "closing tag gets closed"
  tag_state[0] != Closing & tag_state[1] != Closing;

cover "new pixel hits word of old in-flight operation" cross_pixel_hit;
cover "head held out of second slot" second_issue_held;
cover "full entry makes a second entry" entry_split;
cover "bin saturated" exists t: Tag do exists w: Word do sent[t][w] > BIN_MAX & written[t][w] = sent[t][w] endexists endexists;
