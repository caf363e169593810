-- DESIGN CHOICES

const
  QUEUE_DEPTH: 2;
  VERSIONS: 2;                    -- finish time modulo this
  MAX_IN_FLIGHT: 3;               -- requests in stages 3 to 9, a cut for run time
  DRAIN_WAIT: 2;                  -- cycles the queue head may wait

  -- Stage 4 captures the word that stage 9 or the ager pushes in the same
  -- cycle ahead of the queue. Without it an op five cycles behind another
  -- on its set reads neither the queue nor the bank.
  CAPTURE_TAKES_PUSH: true;

  -- A push whose set matches the queue head that drains in the same cycle is
  -- appended as a new entry. Coalescing into the draining head loses it.
  APPEND_ON_DRAINING_HEAD: true;

-- TYPES

type
  SetIndex: scalarset(2);
  WayIndex: 0 .. 1;
  Version: 0 .. VERSIONS - 1;

  Entry: record
    valid: boolean;
    version: Version;             -- stands for the finish time or rate
  end;

  Word: array [WayIndex] of Entry;

  Source: enum { FROM_NONE, FROM_SRAM, FROM_QUEUE };

  EarlyStage: record
    valid: boolean;
    set: SetIndex;
  end;

  DataStage: record             -- stage 5, SRAM output or captured word
    valid: boolean;
    set: SetIndex;
    source: Source;
    word: Word;
  end;

  SelectStage: record           -- stages 6 and 7, word chosen at stage 5
    valid: boolean;
    set: SetIndex;
    known: boolean;
    word: Word;
  end;

  ResultStage: record           -- stages 8 and 9
    valid: boolean;
    set: SetIndex;
    word: Word;
  end;

  QueueEntry: record
    valid: boolean;
    set: SetIndex;
    word: Word;
  end;

  QueueIndex: 0 .. QUEUE_DEPTH - 1;
  Queue: array [QueueIndex] of QueueEntry;

  Kind: enum { PACKET, TABLE_WRITE };
  AgerAction: enum { AGE_NONE, AGE_REMOVE, AGE_REFRESH };

-- STATE

var
  s3: EarlyStage;
  s4: EarlyStage;
  s5: DataStage;
  s6: SelectStage;
  s7: SelectStage;
  s8: ResultStage;
  s9: ResultStage;

  -- ager lane, read at its own stage 4
  a5: DataStage;
  a6: SelectStage;
  a7: SelectStage;
  a8: ResultStage;
  a9: ResultStage;

  queue: Queue;
  sram: array [SetIndex] of Word;
  enq_ready: boolean;
  head_wait: 0 .. DRAIN_WAIT;

  -- table contents after every operation, in dispatch order
  golden: array [SetIndex] of Word;

-- FUNCTIONS

procedure clear_early(var stage: EarlyStage);
begin
  stage.valid := false;
  undefine stage.set;
end;

procedure clear_data(var stage: DataStage);
begin
  stage.valid := false;
  undefine stage.set;
  stage.source := FROM_NONE;
  undefine stage.word;
end;

procedure clear_select(var stage: SelectStage);
begin
  stage.valid := false;
  undefine stage.set;
  stage.known := false;
  undefine stage.word;
end;

procedure clear_result(var stage: ResultStage);
begin
  stage.valid := false;
  undefine stage.set;
  undefine stage.word;
end;

procedure clear_entry(var entry: QueueEntry);
begin
  entry.valid := false;
  undefine entry.set;
  undefine entry.word;
end;

procedure clear_way(var entry: Entry);
begin
  entry.valid := false;
  entry.version := 0;
end;

function holds(stage: ResultStage; set: SetIndex): boolean;
begin
  return stage.valid & stage.set = set;
end;

function queued(set: SetIndex): boolean;
begin
  return exists i: QueueIndex do queue[i].valid & queue[i].set = set endexists;
end;

function queued_word(set: SetIndex): Word;
begin
  for i: QueueIndex do
    if queue[i].valid & queue[i].set = set then
      return queue[i].word;
    endif;
  endfor;
  error "no queued word for the set";
end;

function queue_count(q: Queue): 0 .. QUEUE_DEPTH;
var
  count: 0 .. QUEUE_DEPTH;
begin
  count := 0;
  for i: QueueIndex do
    if q[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function requests_in_flight(): 0 .. 7;
begin
  return (s3.valid ? 1 : 0) + (s4.valid ? 1 : 0) + (s5.valid ? 1 : 0)
       + (s6.valid ? 1 : 0) + (s7.valid ? 1 : 0) + (s8.valid ? 1 : 0)
       + (s9.valid ? 1 : 0);
end;

-- The packet compare at stage 4 covers stages 5 to 9, the ager lane and the
-- queue.
function in_flight_for_packet(set: SetIndex): boolean;
begin
  return (s5.valid & s5.set = set) | (s6.valid & s6.set = set)
       | (s7.valid & s7.set = set) | holds(s8, set) | holds(s9, set)
       | (a5.valid & a5.set = set) | (a6.valid & a6.set = set)
       | (a7.valid & a7.set = set) | holds(a8, set) | holds(a9, set)
       | queued(set);
end;

-- The ager also covers stages 3 and 4, since it reads at stage 4 itself.
function in_flight_for_ager(set: SetIndex): boolean;
begin
  return (s3.valid & s3.set = set) | (s4.valid & s4.set = set)
       | in_flight_for_packet(set);
end;

-- Newest first: three dispatches back, four back, the captured queue word,
-- then the bank.
procedure select_at_stage5(stage: DataStage; var next: SelectStage);
begin
  next.valid := stage.valid;
  if !stage.valid then
    clear_select(next);
    return;
  endif;
  next.set := stage.set;
  next.known := true;
  if holds(s8, stage.set) then
    next.word := s8.word;
  elsif holds(a8, stage.set) then
    next.word := a8.word;
  elsif holds(s9, stage.set) then
    next.word := s9.word;
  elsif holds(a9, stage.set) then
    next.word := a9.word;
  elsif stage.source != FROM_NONE then
    next.word := stage.word;
  else
    next.known := false;
    undefine next.word;
  endif;
end;

-- Newest first: one dispatch back, two back, then the stage 5 choice.
function select_at_stage7(stage: SelectStage): Word;
begin
  if holds(s8, stage.set) then
    return s8.word;
  elsif holds(a8, stage.set) then
    return a8.word;
  elsif holds(s9, stage.set) then
    return s9.word;
  elsif holds(a9, stage.set) then
    return a9.word;
  endif;
  assert stage.known "update uses a bank word that was never read";
  return stage.word;
end;

function apply_op(word: Word; kind: Kind; way: WayIndex): Word;
var
  result: Word;
begin
  result := word;
  switch kind
    case PACKET:
      if result[way].valid then
        result[way].version := (result[way].version + 1) % VERSIONS;
      else
        result[way].valid := true;
        result[way].version := 0;
      endif;
    case TABLE_WRITE:
      result[way].valid := true;
      result[way].version := VERSIONS - 1;
  endswitch;
  return result;
end;

-- The ager removes an idle way, or moves its finish time to now if it is
-- pinned. Which of the two applies is left open.
function apply_ager(word: Word; action: AgerAction; way: WayIndex): Word;
var
  result: Word;
begin
  result := word;
  if result[way].valid then
    switch action
      case AGE_REMOVE:
        clear_way(result[way]);
      case AGE_REFRESH:
        result[way].version := (result[way].version + 1) % VERSIONS;
      else
    endswitch;
  endif;
  return result;
end;

-- Newest copy of a set: stage 8, stage 9, the queue, then the bank.
function newest_is_golden(set: SetIndex): boolean;
begin
  if holds(s8, set) then
    return s8.word = golden[set];
  elsif holds(a8, set) then
    return a8.word = golden[set];
  elsif holds(s9, set) then
    return s9.word = golden[set];
  elsif holds(a9, set) then
    return a9.word = golden[set];
  endif;
  for i: QueueIndex do
    if queue[i].valid & queue[i].set = set then
      return queue[i].word = golden[set];
    endif;
  endfor;
  return sram[set] = golden[set];
end;

procedure push(var next: Queue; pushed: ResultStage; drain: boolean);
var
  matched: boolean;
  slot: 0 .. QUEUE_DEPTH;
begin
  if !pushed.valid then
    return;
  endif;

  -- match on the queue as it stood at the start of the cycle
  matched := false;
  for i: QueueIndex do
    if queue[i].valid & queue[i].set = pushed.set then
      matched := true;
      slot := i;
    endif;
  endfor;

  if matched & drain & slot = 0 & !APPEND_ON_DRAINING_HEAD then
    return;
  endif;
  if matched & !(drain & slot = 0) then
    if drain then
      slot := slot - 1;
    endif;
    next[slot].word := pushed.word;
    return;
  endif;

  for i: QueueIndex do
    if !next[i].valid then
      next[i].valid := true;
      next[i].set := pushed.set;
      next[i].word := pushed.word;
      return;
    endif;
  endfor;
  error "write queue overflow";
end;

startstate "after table clear"
begin
  clear_early(s3);
  clear_early(s4);
  clear_data(s5);
  clear_select(s6);
  clear_select(s7);
  clear_result(s8);
  clear_result(s9);
  clear_data(a5);
  clear_select(a6);
  clear_select(a7);
  clear_result(a8);
  clear_result(a9);
  for i: QueueIndex do
    clear_entry(queue[i]);
  endfor;
  for set: SetIndex do
    for way: WayIndex do
      clear_way(sram[set][way]);
      clear_way(golden[set][way]);
    endfor;
  endfor;
  enq_ready := true;
  head_wait := 0;
end;

-- CLOCK

-- The ager slot may come in any cycle in which its lane is empty. That covers
-- every period longer than the lane, and visits never overlap.
ruleset arrive: boolean; arrive_set: SetIndex; kind: Kind; way: WayIndex;
        ager_slot: boolean; ager_set: SetIndex; action: AgerAction; aged_way: WayIndex do
  rule "clock"
    (!arrive | requests_in_flight() < MAX_IN_FLIGHT)
    & (s7.valid | (kind = PACKET & way = 0))
    & (a7.valid | (action = AGE_NONE & aged_way = 0))
    & (action != AGE_NONE | aged_way = 0)
    & (!ager_slot | !(a5.valid | a6.valid | a7.valid | a8.valid | a9.valid))
  ==>
  var
    next5: DataStage;
    next6: SelectStage;
    next8: ResultStage;
    next_a5: DataStage;
    next_a6: SelectStage;
    next_a8: ResultStage;
    next_queue: Queue;
    bank_read: boolean;
    ager_read: boolean;
    drain: boolean;
    seen: Word;
  begin
    -- STAGE 4
    clear_data(next5);
    bank_read := false;
    if s4.valid then
      next5.valid := true;
      next5.set := s4.set;
      if !in_flight_for_packet(s4.set) then
        bank_read := true;
        next5.source := FROM_SRAM;
        next5.word := sram[s4.set];
      elsif CAPTURE_TAKES_PUSH & holds(s9, s4.set) then
        next5.source := FROM_QUEUE;
        next5.word := s9.word;
      elsif CAPTURE_TAKES_PUSH & holds(a9, s4.set) then
        next5.source := FROM_QUEUE;
        next5.word := a9.word;
      elsif queued(s4.set) then
        next5.source := FROM_QUEUE;
        next5.word := queued_word(s4.set);
      endif;
    endif;

    -- AGER SLOT
    clear_data(next_a5);
    ager_read := false;
    if ager_slot & !bank_read then
      if !in_flight_for_ager(ager_set) then
        ager_read := true;
        next_a5.valid := true;
        next_a5.set := ager_set;
        next_a5.source := FROM_SRAM;
        next_a5.word := sram[ager_set];
      endif;
    endif;

    -- STAGE 5
    select_at_stage5(s5, next6);
    select_at_stage5(a5, next_a6);

    -- STAGE 7
    clear_result(next8);
    if s7.valid then
      seen := select_at_stage7(s7);
      assert seen = golden[s7.set] "update sees a stale word";
      next8.valid := true;
      next8.set := s7.set;
      next8.word := apply_op(seen, kind, way);
      golden[s7.set] := apply_op(golden[s7.set], kind, way);
    endif;
    clear_result(next_a8);
    if a7.valid then
      seen := select_at_stage7(a7);
      assert seen = golden[a7.set] "ager sees a stale word";
      next_a8.valid := true;
      next_a8.set := a7.set;
      next_a8.word := apply_ager(seen, action, aged_way);
      golden[a7.set] := apply_ager(golden[a7.set], action, aged_way);
    endif;

    -- WRITE QUEUE
    drain := !bank_read & !ager_read & queue[0].valid;
    if queue[0].valid & !drain then
      assert head_wait < DRAIN_WAIT "write queue head starved";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    endif;
    next_queue := queue;
    if drain then
      sram[queue[0].set] := queue[0].word;
      for i: QueueIndex do
        if i < QUEUE_DEPTH - 1 then
          next_queue[i] := queue[i + 1];
        else
          clear_entry(next_queue[i]);
        endif;
      endfor;
    endif;
    push(next_queue, s9, drain);
    push(next_queue, a9, drain);
    queue := next_queue;
    enq_ready := queue_count(queue) < QUEUE_DEPTH;

    -- ADVANCE
    s9 := s8;
    s8 := next8;
    s7 := s6;
    s6 := next6;
    s5 := next5;
    s4 := s3;
    if arrive then
      s3.valid := true;
      s3.set := arrive_set;
    else
      clear_early(s3);
    endif;

    a9 := a8;
    a8 := next_a8;
    a7 := a6;
    a6 := next_a6;
    a5 := next_a5;
  end;
endruleset;

-- PROPERTIES

invariant "newest copy of every set is the table state"
  forall set: SetIndex do newest_is_golden(set) endforall;
