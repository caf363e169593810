-- DESIGN CHOICES

const
  POOL: 16;                       -- shared entries, the ager's own entry apart
  QUEUE_LIMIT: 11;                -- pool less the five requests still to come
  VERSIONS: 2;                    -- finish time modulo this
  WAYS: 1;                        -- a cut for run time
  MAX_IN_FLIGHT: 3;               -- requests on the two sets, a cut for run time

  -- Stage 4 captures the word of an operation in stage 8, four cycles ahead.
  CAPTURE_STAGE8: true;

  -- Stage 4 captures the word that stage 9 pushes in the same cycle, ahead of
  -- the queued word that the push replaces.
  CAPTURE_STAGE9: true;

  -- Stage 6 takes the word of an operation or ager visit two cycles ahead.
  STAGE6_TAKES_TWO_AHEAD: true;

  -- Operations one or two cycles ahead leave the bank read on, because stage
  -- 5 needs the word from before them.
  NEAR_OPS_KEEP_READ: true;

  -- An ager visit in its stages 6 to 9 suppresses the read of a request in
  -- stage 3 on its set.
  AGER_SUPPRESSES_READ: true;

  -- A request in stage 3 or 4 holds the entry of its set, so that the entry
  -- does not drain between the read decision and the capture.
  HOLD_FROM_STAGE3: true;

  -- Requests match the ager's own entry and push into it.
  MATCH_AGER_ENTRY: true;

  -- A visit does not start while its set has an entry in the pool.
  AGER_WAITS_FOR_QUEUE: true;

  -- A visit does not start while stage 4 reads the bank in the next cycle.
  AGER_WAITS_FOR_BANK: true;

  -- enq_ready counts the entries that requests in stages 3 and 4 may still
  -- take, besides the entries in use.
  CREDIT_COUNTS_HEADS: true;

  -- An overdue visit enters stage 3 only while the credit leaves room.
  INJECT_WAITS_FOR_CREDIT: true;

-- TYPES

-- The state is kept in flat arrays, since the verifier's generator takes
-- far longer over records.
type
  SetIndex: scalarset(2);
  WayIndex: 0 .. WAYS - 1;
  Way: 0 .. VERSIONS;             -- 0 empty, else the version plus one
  Word: array [WayIndex] of Way;
  Count: 0 .. POOL + 8;
  StageIndex: 3 .. 9;
  LaneStage: 0 .. 9;              -- 0 idle, else the visit's stage

  OtherArrival: enum { NO_ARRIVAL, PINS_OTHER, INJECT_OTHER };
  SetArrival: enum { PINS_SET, INJECT_SET };
  Kind: enum { PACKET, TABLE_WRITE, AGE_REMOVE };
  LaneEvent: enum { LANE_NONE, LANE_REMOVE, LANE_REFRESH };

-- STATE

var
  -- requests in stages 3 to 9
  stage_valid: array [StageIndex] of boolean;
  stage_other: array [StageIndex] of boolean;       -- a set outside the two modelled ones
  stage_set: array [StageIndex] of SetIndex;
  stage_read: array [StageIndex] of boolean;        -- stages 4 and 5, bank read in stage 4
  stage_from_s8: array [StageIndex] of boolean;     -- stages 5 and 7
  stage_from_ager: array [StageIndex] of boolean;   -- stages 5 and 7
  stage_from_capture: array [StageIndex] of boolean;
  stage_ager_entry: array [StageIndex] of boolean;  -- pushes into the ager's entry
  stage_word: array [StageIndex] of Word;           -- captured, selected or result word

  -- ager lane and its own entry, whose set is also the visit's
  lane: LaneStage;
  ager_busy: boolean;
  ager_data: boolean;
  ager_set: SetIndex;
  ager_word: Word;

  -- pool entries of the two sets, and those of other sets by count
  pool_busy: array [SetIndex] of boolean;
  pool_data: array [SetIndex] of boolean;
  pool_first: array [SetIndex] of boolean;          -- allocated before the other set's
  pool_word: array [SetIndex] of Word;
  others_waiting: Count;

  sram: array [SetIndex] of Word;
  bank_out: Word;
  bank_was_read: boolean;

  ready: array [0 .. 4] of boolean;                 -- enq_ready now and four cycles back

  -- table contents after every operation, in dispatch order
  golden: array [SetIndex] of Word;

  -- functions of the state above, kept for the guards
  may_arrive_other: boolean;
  may_arrive_set: boolean;
  may_inject: boolean;
  may_drain: array [SetIndex] of boolean;
  may_drain_any: boolean;
  may_start: array [SetIndex] of boolean;

-- FUNCTIONS

procedure clear_stage(k: StageIndex);
begin
  stage_valid[k] := false;
  stage_other[k] := false;
  undefine stage_set[k];
  stage_read[k] := false;
  stage_from_s8[k] := false;
  stage_from_ager[k] := false;
  stage_from_capture[k] := false;
  stage_ager_entry[k] := false;
  undefine stage_word[k];
end;

function modelled(k: StageIndex): boolean;
begin
  return stage_valid[k] & !stage_other[k];
end;

function other(k: StageIndex): boolean;
begin
  return stage_valid[k] & stage_other[k];
end;

function holds(k: StageIndex; set: SetIndex): boolean;
begin
  return stage_valid[k] & !stage_other[k] & stage_set[k] = set;
end;

function in_stages(set: SetIndex): boolean;
begin
  return exists k: StageIndex do holds(k, set) endexists;
end;

function requests_in_flight(): Count;
var
  count: Count;
begin
  count := 0;
  for k: StageIndex do
    if modelled(k) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function others_in_flight(): boolean;
begin
  return exists k: StageIndex do other(k) endexists;
end;

function lane_at(position: LaneStage; set: SetIndex): boolean;
begin
  return lane = position & ager_set = set;
end;

-- Queue lookups, on the entries as they stand at the start of the cycle

function ager_match(set: SetIndex): boolean;
begin
  return MATCH_AGER_ENTRY & ager_busy & ager_set = set;
end;

function queued_data(set: SetIndex): boolean;
begin
  return (pool_busy[set] & pool_data[set]) | (ager_match(set) & ager_data);
end;

function queued_word(set: SetIndex): Word;
begin
  if ager_match(set) then
    return ager_word;
  endif;
  return pool_word[set];
end;

function pool_used(): Count;
var
  count: Count;
begin
  count := others_waiting;
  for set: SetIndex do
    if pool_busy[set] then
      count := count + 1;
    endif;
  endfor;
  for k: StageIndex do
    if k >= 5 & other(k) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- An entry that a request in stage 3 or 4 looks up, or that a request in
-- stages 5 to 9 will push into, does not drain.
function looks_up(k: StageIndex; set: SetIndex): boolean;
begin
  return HOLD_FROM_STAGE3 & holds(k, set);
end;

function pushes_into(set: SetIndex; ager: boolean): boolean;
begin
  return exists k: StageIndex do
    k >= 5 & holds(k, set) & stage_ager_entry[k] = ager
  endexists;
end;

function pool_held(set: SetIndex): boolean;
begin
  return looks_up(3, set) | looks_up(4, set) | pushes_into(set, false);
end;

function ager_held(): boolean;
begin
  return lane != 0
       | (MATCH_AGER_ENTRY & (looks_up(3, ager_set) | looks_up(4, ager_set)))
       | pushes_into(ager_set, true);
end;

-- The read is decided in stage 3 from flops. Stage 4 then compares with
-- stages 7 to 9 and the ager, which is what these stage 3 terms become.
function reads_at_stage3(): boolean;
var
  set: SetIndex;
begin
  if !stage_valid[3] | stage_other[3] then
    return stage_valid[3];
  endif;
  set := stage_set[3];
  return !queued_data(set)
       & (NEAR_OPS_KEEP_READ | (!holds(4, set) & !holds(5, set)))
       & !holds(6, set) & !holds(7, set) & !holds(8, set) & !holds(9, set)
       & !(AGER_SUPPRESSES_READ & lane >= 6 & ager_set = set);
end;

function bank_read(): boolean;
begin
  return (stage_valid[4] & stage_read[4]) | lane = 4;
end;

function stage4_head(): boolean;
var
  set: SetIndex;
begin
  if !stage_valid[4] | stage_other[4] then
    return stage_valid[4];
  endif;
  set := stage_set[4];
  return !pool_busy[set] & !ager_match(set);
end;

function stage3_head(): boolean;
var
  set: SetIndex;
begin
  if !stage_valid[3] | stage_other[3] then
    return stage_valid[3];
  endif;
  set := stage_set[3];
  return !pool_busy[set] & !ager_match(set) & !holds(4, set);
end;

function queue_held(): Count;
begin
  if !CREDIT_COUNTS_HEADS then
    return pool_used();
  endif;
  return pool_used() + (stage4_head() ? 1 : 0) + (stage3_head() ? 1 : 0);
end;

function ager_can_start(set: SetIndex): boolean;
begin
  return !ager_busy
       & (!AGER_WAITS_FOR_QUEUE | !pool_busy[set])
       & !in_stages(set)
       & (!AGER_WAITS_FOR_BANK | !reads_at_stage3());
end;

function ager_drains(): boolean;
begin
  return !bank_read() & ager_data & !ager_held();
end;

function other_drains(): boolean;
begin
  return !bank_read() & !ager_drains() & others_waiting > 0;
end;

function pool_drains(set: SetIndex): boolean;
begin
  return !bank_read() & !ager_drains() & others_waiting = 0 & pool_data[set]
       & !pool_held(set);
end;

-- Requests to other sets come only while the two sets have no request in
-- flight and no pool entry, and the reverse, so that the queue's fill and
-- the words are not explored together. A pool drain of the two sets may be
-- held back, which stands for an entry of another set that drains first.
-- Of two entries that may drain, the first allocated does.
procedure derive();
begin
  may_arrive_other := requests_in_flight() = 0
                    & !exists set: SetIndex do pool_busy[set] endexists;
  may_arrive_set := requests_in_flight() < MAX_IN_FLIGHT & !others_in_flight()
                  & others_waiting = 0;
  may_inject := !INJECT_WAITS_FOR_CREDIT | queue_held() < QUEUE_LIMIT;
  for set: SetIndex do
    may_drain[set] := pool_drains(set)
                    & (pool_first[set]
                       | !exists s: SetIndex do s != set & pool_drains(s) endexists);
    may_start[set] := ager_can_start(set);
  endfor;
  may_drain_any := exists set: SetIndex do may_drain[set] endexists;
end;

function apply_op(word: Word; kind: Kind; way: WayIndex): Word;
var
  result: Word;
begin
  result := word;
  switch kind
    case PACKET:
      result[way] := word[way] % VERSIONS + 1;
    case TABLE_WRITE:
      result[way] := VERSIONS;
    case AGE_REMOVE:
      result[way] := 0;
  endswitch;
  return result;
end;

-- The ager removes an idle way, or moves its finish time to now if it is
-- pinned. Which of the two applies is left open.
function apply_ager(word: Word; event: LaneEvent; way: WayIndex): Word;
var
  result: Word;
begin
  result := word;
  if word[way] != 0 then
    switch event
      case LANE_REMOVE:
        result[way] := 0;
      case LANE_REFRESH:
        result[way] := word[way] % VERSIONS + 1;
      else
    endswitch;
  endif;
  return result;
end;

-- Newest copy of a set: stage 8 or the ager there, stage 9 or the ager
-- there, the queue, then the bank.
function newest(set: SetIndex): Word;
begin
  if holds(8, set) then
    return stage_word[8];
  elsif lane_at(8, set) then
    return ager_word;
  elsif holds(9, set) then
    return stage_word[9];
  elsif lane_at(9, set) then
    return ager_word;
  elsif pool_busy[set] & pool_data[set] then
    return pool_word[set];
  elsif ager_busy & ager_set = set & ager_data then
    return ager_word;
  endif;
  return sram[set];
end;

function newest_is_golden(set: SetIndex): boolean;
var
  word: Word;
begin
  word := newest(set);
  return word = golden[set];
end;

startstate "after table clear"
begin
  for k: StageIndex do
    clear_stage(k);
  endfor;
  lane := 0;
  ager_busy := false;
  ager_data := false;
  undefine ager_set;
  undefine ager_word;
  for set: SetIndex do
    pool_busy[set] := false;
    pool_data[set] := false;
    pool_first[set] := false;
    undefine pool_word[set];
    for way: WayIndex do
      sram[set][way] := 0;
      golden[set][way] := 0;
    endfor;
  endfor;
  others_waiting := 0;
  undefine bank_out;
  bank_was_read := false;
  for age: 0 .. 4 do
    ready[age] := true;
  endfor;
  derive();
end;

-- CLOCK

-- One clock edge. The rule that calls it then fills stage 3, starts a lane
-- visit if it chose one, and derives the guard terms.
procedure cycle(arrives: boolean; kind: Kind; way: WayIndex; event: LaneEvent;
                aged_way: WayIndex; hold: boolean);
var
  next_valid: array [StageIndex] of boolean;
  next_other: array [StageIndex] of boolean;
  next_set: array [StageIndex] of SetIndex;
  next_read: array [StageIndex] of boolean;
  next_from_s8: array [StageIndex] of boolean;
  next_from_ager: array [StageIndex] of boolean;
  next_from_capture: array [StageIndex] of boolean;
  next_ager_entry: array [StageIndex] of boolean;
  next_word: array [StageIndex] of Word;
  next_pool_busy: array [SetIndex] of boolean;
  next_pool_data: array [SetIndex] of boolean;
  next_pool_first: array [SetIndex] of boolean;
  next_pool_word: array [SetIndex] of Word;
  next_ager_busy: boolean;
  next_ager_data: boolean;
  next_ager_word: Word;
  next_bank_out: Word;
  next_ready: boolean;
  next_others: Count;
  set: SetIndex;
  word: Word;
  flight3: boolean;
  flight4: boolean;
  flight5: boolean;
  ager3: boolean;
  ager4: boolean;
  ager5: boolean;
  data: boolean;
  capture: boolean;
  used: Count;
  reading: boolean;
begin
  -- held unless changed below
  next_pool_busy := pool_busy;
  next_pool_data := pool_data;
  next_pool_first := pool_first;
  next_pool_word := pool_word;
  next_ager_busy := ager_busy;
  next_ager_data := ager_data;
  next_ager_word := ager_word;
  next_others := others_waiting;
  undefine next_bank_out;
  used := pool_used();
  reading := bank_read();
  next_ready := queue_held() + (arrives ? 1 : 0) <= QUEUE_LIMIT;

  -- stage 3 moves to stage 4 as it is, with the read decided there
  for k: StageIndex do
    next_valid[k] := false;
    next_other[k] := false;
    undefine next_set[k];
    next_read[k] := false;
    next_from_s8[k] := false;
    next_from_ager[k] := false;
    next_from_capture[k] := false;
    next_ager_entry[k] := false;
    undefine next_word[k];
  endfor;
  next_valid[4] := stage_valid[3];
  next_other[4] := stage_other[3];
  if modelled(3) then
    next_set[4] := stage_set[3];
  endif;
  next_read[4] := reads_at_stage3();

  -- BANK PORT
  if stage_valid[4] & stage_read[4] & lane = 4 then
    error "two reads of the bank in one cycle";
  endif;
  if stage_valid[4] & stage_read[4] & !stage_other[4] then
    next_bank_out := sram[stage_set[4]];
  elsif lane = 4 then
    next_bank_out := sram[ager_set];
  endif;

  -- STAGE 4
  next_valid[5] := stage_valid[4];
  next_other[5] := stage_other[4];
  if modelled(4) then
    set := stage_set[4];
    flight3 := holds(7, set);
    flight4 := holds(8, set);
    flight5 := holds(9, set);
    ager3 := lane_at(7, set);
    ager4 := lane_at(8, set);
    ager5 := lane_at(9, set);
    data := queued_data(set);
    if pool_busy[set] & ager_match(set) then
      error "two queue entries for one set";
    endif;
    assert stage_read[4] = !(data | flight3 | flight4 | flight5 | ager3 | ager4 | ager5)
      "read decided in stage 3 disagrees with stage 4";

    capture := !flight3 & !ager3
      & ((CAPTURE_STAGE8 & flight4) | ager4 | (CAPTURE_STAGE9 & flight5) | ager5 | data);
    next_set[5] := set;
    next_from_s8[5] := flight3;
    next_from_ager[5] := !flight3 & ager3;
    next_from_capture[5] := capture;
    next_read[5] := !flight3 & !ager3 & !capture & stage_read[4];
    next_ager_entry[5] := ager_match(set);
    if capture then
      if CAPTURE_STAGE8 & flight4 then
        next_word[5] := stage_word[8];
      elsif ager4 then
        next_word[5] := ager_word;
      elsif CAPTURE_STAGE9 & flight5 then
        next_word[5] := stage_word[9];
      elsif ager5 then
        next_word[5] := ager_word;
      else
        next_word[5] := queued_word(set);
      endif;
    endif;
  endif;

  -- new entry for a set without one
  if stage4_head() then
    assert stage_read[4] "request that takes a new entry does not read the bank";
    if used >= POOL then
      error "write queue overflow";
    endif;
    if !stage_other[4] then
      set := stage_set[4];
      if ager_busy & ager_set = set then
        error "two queue entries for one set";
      endif;
      next_pool_busy[set] := true;
      next_pool_data[set] := false;
      next_pool_first[set] := false;
      undefine next_pool_word[set];
    endif;
  endif;

  -- STAGE 5
  next_valid[6] := stage_valid[5];
  next_other[6] := stage_other[5];
  if modelled(5) then
    set := stage_set[5];
    if stage_from_s8[5] then
      word := stage_word[8];
    elsif stage_from_ager[5] then
      word := ager_word;
    elsif stage_from_capture[5] then
      word := stage_word[5];
    else
      assert stage_read[5] & bank_was_read "stage 5 has no word";
      word := bank_out;
    endif;
    assert word = golden[set] "stage 5 sees a stale word";
    next_set[6] := set;
    next_ager_entry[6] := stage_ager_entry[5];
    if !(STAGE6_TAKES_TWO_AHEAD & (holds(7, set) | lane_at(7, set))) then
      next_word[6] := word;
    endif;
  endif;

  -- STAGE 6
  next_valid[7] := stage_valid[6];
  next_other[7] := stage_other[6];
  if modelled(6) then
    set := stage_set[6];
    if STAGE6_TAKES_TWO_AHEAD & holds(8, set) then
      word := stage_word[8];
    elsif STAGE6_TAKES_TWO_AHEAD & lane_at(8, set) then
      word := ager_word;
    else
      word := stage_word[6];
    endif;
    assert word = golden[set] "stage 6 sees a stale word";
    next_set[7] := set;
    next_ager_entry[7] := stage_ager_entry[6];
    next_from_s8[7] := holds(7, set);
    next_from_ager[7] := !holds(7, set) & lane_at(7, set);
    if !holds(7, set) & !lane_at(7, set) then
      next_word[7] := word;
    endif;
  endif;

  -- STAGE 7
  next_valid[8] := stage_valid[7];
  next_other[8] := stage_other[7];
  if modelled(7) then
    set := stage_set[7];
    if stage_from_s8[7] then
      word := stage_word[8];
    elsif stage_from_ager[7] then
      word := ager_word;
    else
      word := stage_word[7];
    endif;
    assert word = golden[set] "update sees a stale word";
    next_set[8] := set;
    next_ager_entry[8] := stage_ager_entry[7];
    next_word[8] := apply_op(word, kind, way);
    golden[set] := apply_op(golden[set], kind, way);
  endif;

  -- STAGE 8
  next_valid[9] := stage_valid[8];
  next_other[9] := stage_other[8];
  if modelled(8) then
    next_set[9] := stage_set[8];
    next_ager_entry[9] := stage_ager_entry[8];
    next_word[9] := stage_word[8];
  endif;

  -- AGER LANE
  if lane = 5 then
    assert bank_was_read "ager loads a bank word that was never read";
    next_ager_word := bank_out;
  elsif lane = 7 then
    assert ager_word = golden[ager_set] "ager sees a stale word";
    next_ager_word := apply_ager(ager_word, event, aged_way);
    golden[ager_set] := apply_ager(golden[ager_set], event, aged_way);
  elsif lane = 9 then
    next_ager_data := true;
  endif;

  -- DRAIN
  if ager_drains() then
    sram[ager_set] := ager_word;
    next_ager_busy := false;
    next_ager_data := false;
    undefine next_ager_word;
  elsif !hold & may_drain_any then
    for drained: SetIndex do
      if may_drain[drained] then
        sram[drained] := pool_word[drained];
        next_pool_busy[drained] := false;
        next_pool_data[drained] := false;
        next_pool_first[drained] := false;
        undefine next_pool_word[drained];
      endif;
    endfor;
  elsif other_drains() then
    next_others := next_others - 1;
  endif;

  -- STAGE 9 PUSH
  if other(9) then
    next_others := next_others + 1;
  elsif stage_valid[9] then
    set := stage_set[9];
    if stage_ager_entry[9] then
      if !ager_busy | lane = 5 | lane = 7 then
        error "push into the ager's entry meets its load";
      endif;
      next_ager_data := true;
      next_ager_word := stage_word[9];
    else
      if !pool_busy[set] | !next_pool_busy[set] then
        error "push into a free entry";
      endif;
      next_pool_data[set] := true;
      next_pool_word[set] := stage_word[9];
    endif;
  endif;

  -- an entry alone in the pool is the first
  for s: SetIndex do
    if next_pool_busy[s]
       & !exists t: SetIndex do t != s & next_pool_busy[t] endexists then
      next_pool_first[s] := true;
    endif;
  endfor;

  -- ADVANCE
  stage_valid := next_valid;
  stage_other := next_other;
  stage_set := next_set;
  stage_read := next_read;
  stage_from_s8 := next_from_s8;
  stage_from_ager := next_from_ager;
  stage_from_capture := next_from_capture;
  stage_ager_entry := next_ager_entry;
  stage_word := next_word;

  pool_busy := next_pool_busy;
  pool_data := next_pool_data;
  pool_first := next_pool_first;
  pool_word := next_pool_word;
  ager_busy := next_ager_busy;
  ager_data := next_ager_data;
  if !next_ager_busy then
    undefine ager_set;
  endif;
  ager_word := next_ager_word;
  others_waiting := next_others;

  if lane = 9 then
    lane := 0;
  elsif lane != 0 then
    lane := lane + 1;
  endif;

  bank_was_read := reading;
  bank_out := next_bank_out;

  ready[4] := ready[3];
  ready[3] := ready[2];
  ready[2] := ready[1];
  ready[1] := ready[0];
  ready[0] := next_ready;
end;

procedure start_visit(set: SetIndex);
begin
  lane := 4;
  ager_busy := true;
  ager_data := false;
  ager_set := set;
  undefine ager_word;
end;

-- A request on the pins needs enq_ready four cycles earlier. An overdue ager
-- visit may take any cycle that the pins cannot use, and since its stage 7
-- work is left open, any request may age its set. A lane visit may start in
-- any cycle that the built start rule allows. A hold is offered only where a
-- pool entry would drain, to avoid repeating a transition. The guards are
-- written out, because a guard that calls a function with parameters costs
-- more than the rest of the cycle.
ruleset hold: boolean; kind: Kind; way: WayIndex do

  ruleset arrival: OtherArrival do
    ruleset event: LaneEvent; aged_way: WayIndex do
      rule "clock"
        ((kind = PACKET & way = 0) | (stage_valid[7] & !stage_other[7]))
        & (!hold | may_drain_any)
        & (event = LANE_NONE ? aged_way = 0 : lane = 7 & ager_word[aged_way] != 0)
        & (arrival = NO_ARRIVAL
           | (may_arrive_other
              & (arrival = PINS_OTHER ? ready[4] : !ready[4] & may_inject)))
      ==>
        cycle(arrival != NO_ARRIVAL, kind, way, event, aged_way, hold);
        stage_valid[3] := arrival != NO_ARRIVAL;
        stage_other[3] := arrival != NO_ARRIVAL;
        derive();
      end;
    endruleset;

    ruleset candidate: SetIndex do
      rule "clock, ager start"
        ((kind = PACKET & way = 0) | (stage_valid[7] & !stage_other[7]))
        & (!hold | may_drain_any)
        & may_start[candidate]
        & (arrival = NO_ARRIVAL | (may_arrive_other & arrival = PINS_OTHER & ready[4]))
      ==>
        cycle(arrival != NO_ARRIVAL, kind, way, LANE_NONE, 0, hold);
        stage_valid[3] := arrival != NO_ARRIVAL;
        stage_other[3] := arrival != NO_ARRIVAL;
        start_visit(candidate);
        derive();
      end;
    endruleset;
  endruleset;

  ruleset arrival: SetArrival; arrival_set: SetIndex do
    ruleset event: LaneEvent; aged_way: WayIndex do
      rule "clock, request"
        ((kind = PACKET & way = 0) | (stage_valid[7] & !stage_other[7]))
        & (!hold | may_drain_any)
        & (event = LANE_NONE ? aged_way = 0 : lane = 7 & ager_word[aged_way] != 0)
        & may_arrive_set
        & (arrival = PINS_SET ? ready[4] : !ready[4] & may_inject)
      ==>
        cycle(true, kind, way, event, aged_way, hold);
        stage_valid[3] := true;
        stage_set[3] := arrival_set;
        derive();
      end;
    endruleset;

    ruleset candidate: SetIndex do
      rule "clock, request, ager start"
        arrival = PINS_SET
        & ((kind = PACKET & way = 0) | (stage_valid[7] & !stage_other[7]))
        & (!hold | may_drain_any)
        & may_start[candidate] & may_arrive_set & ready[4]
      ==>
        cycle(true, kind, way, LANE_NONE, 0, hold);
        stage_valid[3] := true;
        stage_set[3] := arrival_set;
        start_visit(candidate);
        derive();
      end;
    endruleset;
  endruleset;
endruleset;

-- PROPERTIES

-- An entry in use holds a word to drain, or a request or the ager visit
-- will write one into it.
function pool_owned(set: SetIndex): boolean;
begin
  return !pool_busy[set] | pool_data[set] | pushes_into(set, false);
end;

function ager_owned(): boolean;
begin
  return !ager_busy | ager_data | lane != 0 | pushes_into(ager_set, true);
end;

invariant "newest copy of every set is the table state"
  forall set: SetIndex do newest_is_golden(set) endforall;

invariant "every queue entry in use has an owner"
  ager_owned() & forall set: SetIndex do pool_owned(set) endforall;

liveness "enq_ready rises again"
  ready[0];
