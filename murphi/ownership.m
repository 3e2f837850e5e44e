-- Buffer ownership messages between the shot sequencer, the bank queues and the readout.

const
  BANKS: 4;
  QUEUE_DEPTH: 2;
  MAX_EVENTS: 2;      -- events per pixel
  CHANNEL_DEPTH: 2;
  CLOSED_BANKS_NEEDED: BANKS;

type
  Buffer: 0..1;
  Bank: 0..BANKS-1;
  Count: 0..MAX_EVENTS;
  Level: 0..QUEUE_DEPTH;
  Slot: 0..QUEUE_DEPTH-1;
  ChannelLevel: 0..CHANNEL_DEPTH;
  ChannelSlot: 0..CHANNEL_DEPTH-1;

  Owner: enum { Free, Filling, Closing, Draining };
  Kind: enum { Increment, Token };
  SequencerMode: enum { SeqWait, SeqFill, SeqDrop };
  ReadoutMode: enum { ReadInit, ReadIdle, ReadDrain };

  Entry: record
    kind: Kind;
    tag: Buffer;
  end;

  Queue: record
    level: Level;
    entry: array [Slot] of Entry;
  end;

  Channel: record
    level: ChannelLevel;
    tag: array [ChannelSlot] of Buffer;
  end;

var
  -- SEQUENCER
  seq_mode: SequencerMode;
  seq_fill: Buffer;                      -- undefined unless SeqFill
  seq_last: Buffer;                      -- last buffer filled
  seq_free: array [Buffer] of boolean;
  pixel_events: Count;

  -- BANKS
  queue: array [Bank] of Queue;
  closed_msg: array [Bank] of Channel;   -- bank to readout

  -- READOUT
  read_mode: ReadoutMode;
  read_tag: Buffer;                      -- undefined when idle
  read_next: Buffer;
  read_closed: array [Bank] of array [Buffer] of boolean;
  read_room: boolean;                    -- undefined unless draining
  free_msg: Channel;                     -- readout to sequencer

  -- SRAM AND BOOKKEEPING
  histogram: array [Buffer] of Count;    -- increments held by the buffer
  tagged: array [Buffer] of Count;       -- events tagged with the buffer
  owner: array [Buffer] of Owner;
  cleared: array [Buffer] of boolean;    -- cleared since reset
  pixels_returned: boolean;              -- outcome of the last drain
  pixels_lost: boolean;

-- CHANNELS AND QUEUES

procedure Push(var c: Channel; t: Buffer);
begin
  assert c.level < CHANNEL_DEPTH "channel overflow";
  c.tag[c.level] := t;
  c.level := c.level + 1;
end;

procedure Pop(var c: Channel);
begin
  for i: ChannelSlot do
    if i + 1 < c.level then
      c.tag[i] := c.tag[i + 1];
    end;
  end;
  c.level := c.level - 1;
  undefine c.tag[c.level];
end;

procedure Enqueue(var q: Queue; k: Kind; t: Buffer);
begin
  assert q.level < QUEUE_DEPTH "queue overflow";
  q.entry[q.level].kind := k;
  q.entry[q.level].tag := t;
  q.level := q.level + 1;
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

function QueuedIncrements(t: Buffer): 0..BANKS*QUEUE_DEPTH;
var n: 0..BANKS*QUEUE_DEPTH;
begin
  n := 0;
  for b: Bank do
    for i: Slot do
      if i < queue[b].level & queue[b].entry[i].kind = Increment & queue[b].entry[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function QueuesHoldTag(t: Buffer): boolean;
begin
  return exists b: Bank do exists i: Slot do
    i < queue[b].level & queue[b].entry[i].tag = t
  endexists endexists;
end;

function QueuesHaveRoom(): boolean;
begin
  return forall b: Bank do queue[b].level < QUEUE_DEPTH endforall;
end;

function ClosedBanks(t: Buffer): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for b: Bank do
    if read_closed[b][t] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure StartFill(t: Buffer);
begin
  assert seq_free[t] "filling a buffer that is not free";
  assert owner[t] = Free "filling a buffer owned elsewhere";
  assert histogram[t] = 0 "filling a buffer that was not cleared";
  assert cleared[0] & cleared[1] "event accepted before both buffers were cleared";
  seq_free[t] := false;
  seq_fill := t;
  seq_last := t;
  seq_mode := SeqFill;
  owner[t] := Filling;
end;

-- RESET

ruleset garbage0: Count; garbage1: Count do
startstate "datapath reset"
begin
  seq_mode := SeqWait;
  undefine seq_fill;
  seq_last := 1;
  for t: Buffer do
    seq_free[t] := false;
    tagged[t] := 0;
    owner[t] := Draining;
    cleared[t] := false;
  end;
  pixel_events := 0;

  for b: Bank do
    queue[b].level := 0;
    undefine queue[b].entry;
    closed_msg[b].level := 0;
    undefine closed_msg[b].tag;
    for t: Buffer do
      read_closed[b][t] := false;
    end;
  end;

  read_mode := ReadInit;
  undefine read_tag;
  read_next := 0;
  undefine read_room;
  free_msg.level := 0;
  undefine free_msg.tag;

  histogram[0] := garbage0;
  histogram[1] := garbage1;
  pixels_returned := false;
  pixels_lost := false;
end;
end;

-- READOUT CLEARS BOTH BUFFERS AFTER RESET

rule "readout clears both buffers"
  read_mode = ReadInit & free_msg.level = 0
==>
begin
  for t: Buffer do
    histogram[t] := 0;
    cleared[t] := true;
    owner[t] := Free;
    Push(free_msg, t);
  end;
  read_mode := ReadIdle;
end;

-- SEQUENCER

ruleset b: Bank do
  rule "event into filling buffer"
    seq_mode = SeqFill & pixel_events < MAX_EVENTS & queue[b].level < QUEUE_DEPTH
  ==>
  begin
    assert owner[seq_fill] = Filling "event tagged with a buffer that is not filling";
    Enqueue(queue[b], Increment, seq_fill);
    tagged[seq_fill] := tagged[seq_fill] + 1;
    pixel_events := pixel_events + 1;
  end;
end;

rule "event of dropped pixel"
  seq_mode = SeqDrop & pixel_events < MAX_EVENTS
==>
begin
  pixel_events := pixel_events + 1;
end;

rule "pixel boundary while filling"
  seq_mode = SeqFill & QueuesHaveRoom()
==>
var old: Buffer;
begin
  old := seq_fill;
  for b: Bank do
    Enqueue(queue[b], Token, old);
  end;
  owner[old] := Closing;
  undefine seq_fill;
  pixel_events := 0;
  if seq_free[1 - old] then
    StartFill(1 - old);
  else
    seq_mode := SeqDrop;
  end;
end;

rule "pixel boundary while dropping"
  seq_mode = SeqDrop
==>
begin
  pixel_events := 0;
  if seq_free[1 - seq_last] then
    StartFill(1 - seq_last);
  end;
end;

rule "sequencer takes free message"
  free_msg.level > 0
==>
var t: Buffer;
begin
  t := free_msg.tag[0];
  Pop(free_msg);
  if seq_free[t] | (seq_mode = SeqFill & seq_fill = t) then
    error "unexpected free message";
  end;
  seq_free[t] := true;
  if seq_mode = SeqWait & seq_free[0] & seq_free[1] then
    StartFill(0);
  end;
end;

-- BANKS

ruleset b: Bank do
  rule "bank writes back increment"
    queue[b].level > 0 & queue[b].entry[0].kind = Increment
  ==>
  var t: Buffer;
  begin
    t := queue[b].entry[0].tag;
    if owner[t] != Filling & owner[t] != Closing then
      error "increment written into a buffer that is draining or free";
    end;
    histogram[t] := histogram[t] + 1;
    Dequeue(queue[b]);
  end;

  rule "bank passes close token"
    queue[b].level > 0 & queue[b].entry[0].kind = Token & closed_msg[b].level < CHANNEL_DEPTH
  ==>
  begin
    Push(closed_msg[b], queue[b].entry[0].tag);
    Dequeue(queue[b]);
  end;
end;

-- READOUT

ruleset b: Bank do
  rule "readout takes closed message"
    closed_msg[b].level > 0
  ==>
  var t: Buffer;
  begin
    t := closed_msg[b].tag[0];
    Pop(closed_msg[b]);
    if read_closed[b][t] | read_mode = ReadInit | (read_mode = ReadDrain & read_tag = t) then
      error "unexpected closed message";
    end;
    assert owner[t] = Closing "closed message for a buffer that is not closing";
    read_closed[b][t] := true;
  end;
end;

ruleset room: boolean do
  rule "readout takes closed buffer"
    read_mode = ReadIdle & ClosedBanks(read_next) >= CLOSED_BANKS_NEEDED
  ==>
  var t: Buffer;
  begin
    t := read_next;
    assert owner[t] = Closing "readout takes a buffer that is not closing";
    assert QueuedIncrements(t) = 0 "drain starts with increments still queued";
    assert histogram[t] = tagged[t] "drain starts before every increment is written back";
    read_mode := ReadDrain;
    read_tag := t;
    read_room := room;
    owner[t] := Draining;
    for b: Bank do
      read_closed[b][t] := false;
    end;
  end;
end;

rule "readout drains and clears buffer"
  read_mode = ReadDrain & free_msg.level < CHANNEL_DEPTH
==>
var t: Buffer;
begin
  t := read_tag;
  pixels_returned := read_room;
  pixels_lost := !read_room;
  histogram[t] := 0;
  tagged[t] := 0;
  owner[t] := Free;
  Push(free_msg, t);
  read_next := 1 - t;
  read_mode := ReadIdle;
  undefine read_tag;
  undefine read_room;
end;

-- PROPERTIES

invariant "one owner per buffer"
  forall t: Buffer do
    (read_mode = ReadDrain & read_tag = t ->
       !(seq_mode = SeqFill & seq_fill = t) & !QueuesHoldTag(t) & !seq_free[t])
    & (seq_mode = SeqFill & seq_fill = t ->
       !seq_free[t] & owner[t] = Filling)
    & (seq_free[t] -> owner[t] = Free & !QueuesHoldTag(t))
  endforall;

invariant "every event counted once"
  forall t: Buffer do
    (owner[t] = Filling | owner[t] = Closing) -> histogram[t] + QueuedIncrements(t) = tagged[t]
  endforall;

invariant "pixel outcome exactly one"
  !(pixels_returned & pixels_lost);

invariant "drop only when no buffer is filling"
  seq_mode = SeqDrop -> isundefined(seq_fill);

liveness "system can reach idle"
  forall b: Bank do queue[b].level = 0 & closed_msg[b].level = 0 endforall
  & free_msg.level = 0 & read_mode = ReadIdle
  & forall t: Buffer do owner[t] = Free | owner[t] = Filling endforall;

cover "pixel dropped" seq_mode = SeqDrop;
cover "pixel lost for lack of return room" pixels_lost;
cover "both buffers closed" owner[0] = Closing & owner[1] = Closing;
