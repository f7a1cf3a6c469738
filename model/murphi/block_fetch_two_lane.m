-- =============================================================================
-- block_fetch_two_lane.m     Block slots, pins, fills and buffer reads, two lanes
-- =============================================================================

const
  SLOT_COUNT        : 2;
  QUEUE_DEPTH       : 2;
  DRAIN_RUN         : false;
  CONTEXT_COUNT     : DRAIN_RUN ? 2 : 3;
  BLOCK_COUNT       : 3;
  EPOCH_COUNT       : 2;
  LANE_COUNT        : 2;
  WORD_COUNT        : 2;
  BEAT_AGE          : 1;
  UNPIN_ONE_A_CYCLE : false;
  SKIP_BEAT_FORCE   : false;

type
  Slot       : 0..SLOT_COUNT - 1;
  Context    : scalarset(CONTEXT_COUNT);
  Block      : 0..BLOCK_COUNT - 1;
  Epoch      : 0..EPOCH_COUNT - 1;
  Lane       : 0..LANE_COUNT - 1;
  Parity     : 0..WORD_COUNT - 1;
  Need       : 1..3;
  PinCount   : 0..CONTEXT_COUNT;
  UnpinCount : 0..LANE_COUNT;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  ListCount  : 0..CONTEXT_COUNT;
  ListIndex  : 0..CONTEXT_COUNT - 1;
  BeatCount  : 0..2;
  BeatIndex  : 0..1;
  BeatNumber : 0..1;
  WaitCount  : 0..BEAT_AGE;
  ReadClass  : 0..3;

  -- Each slot holds one word in each block-buffer macro. It stands for all
  -- rows of the block and is written by the last write of the last beat.
  Phase : enum { Idle, Retry, WaitFill, Ready, InLane };

  SlotEntry : record
    matching    : boolean;
    filling     : boolean;
    block       : Block;
    epoch       : Epoch;
    pins        : PinCount;
    pin_pending : boolean;
    word        : array[Parity] of Block;
  end;

  -- resident marks a token of the resident path; rank counts the resident
  -- tokens ahead of it in dispatch (a check only)
  ContextEntry : record
    phase    : Phase;
    block    : Block;
    slot     : Slot;
    epoch    : Epoch;
    need     : Need;
    resident : boolean;
    rank     : ListIndex;
  end;

  Victim : record
    valid : boolean;
    slot  : Slot;
  end;

  Copy : record
    valid      : boolean;
    slot       : Slot;
    epoch      : Epoch;
    block      : Block;
    word_valid : array[Parity] of boolean;
    word       : array[Parity] of Block;
  end;

  Broadcast : record
    valid : boolean;
    slot  : Slot;
    epoch : Epoch;
    data  : Block;
  end;

  Token : record
    valid   : boolean;
    context : Context;
    bound   : boolean;
    passed  : boolean;
  end;

  LaneEntry : record
    busy        : boolean;
    context     : Context;
    bound       : boolean;
    own_pending : array[Parity] of boolean;
    unpin_valid : boolean;
    unpin_slot  : Slot;
    unpinned    : Context;
    copy        : Copy;
  end;

  Beat : record
    slot  : Slot;
    final : boolean;
  end;

var
  slot_table     : array[Slot] of SlotEntry;
  context_table  : array[Context] of ContextEntry;
  retry_queue    : array[ListIndex] of Context;
  retry_count    : ListCount;
  ready_queue    : array[ListIndex] of Context;
  ready_count    : ListCount;
  probe_stage    : Token;
  miss_queue     : array[QueueIndex] of Slot;
  miss_count     : QueueCount;
  accept_entry   : QueueCount;
  accept_number  : BeatNumber;
  rsp_ready      : boolean;
  beat           : array[BeatIndex] of Beat;
  beat_count     : BeatCount;
  beat_phase     : Parity;
  beat_wait      : WaitCount;
  fill_end       : Victim;
  victim_low     : Victim;
  victim_high    : Victim;
  touched        : Victim;
  wrap           : Victim;
  buffer_read    : array[Parity] of Broadcast;
  lane           : array[Lane] of LaneEntry;
  lane_older     : array[Lane] of array[Lane] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function NeedsWord(need: Need; parity: Parity): boolean;
begin
  return parity = 0 ? need != 2 : need != 1;
end;

-- Every fill is one beat here; the one-lane model counts two and four.
function BeatsOf(block: Block): BeatCount;
begin
  return 1;
end;

function Matches(slot: Slot; block: Block): boolean;
begin
  return slot_table[slot].matching & slot_table[slot].block = block;
end;

function HitSlotExists(block: Block): boolean;
begin
  return exists slot: Slot do Matches(slot, block) endexists;
end;

function HitSlot(block: Block): Slot;
begin
  for slot: Slot do
    if Matches(slot, block) then
      return slot;
    endif;
  endfor;
  error "no slot matches";
end;

function Candidate(slot: Slot): boolean;
begin
  return slot_table[slot].pins = 0
       & !slot_table[slot].pin_pending
       & !slot_table[slot].filling;
end;

-- Unused candidates go first
function InPool(slot: Slot): boolean;
begin
  if exists other: Slot do Candidate(other) & !slot_table[other].matching endexists then
    return Candidate(slot) & !slot_table[slot].matching;
  else
    return Candidate(slot);
  endif;
end;

-- The lookup of the cycle before may have pinned or taken one of the two
-- registered victims, so the other stands in for it.
function VictimValid(): boolean;
begin
  return (victim_low.valid & !(touched.valid & touched.slot = victim_low.slot))
       | (victim_high.valid & !(touched.valid & touched.slot = victim_high.slot));
end;

function VictimSlot(): Slot;
begin
  if victim_low.valid & !(touched.valid & touched.slot = victim_low.slot) then
    return victim_low.slot;
  else
    return victim_high.slot;
  endif;
end;

function Attached(context: Context): boolean;
begin
  return context_table[context].phase = WaitFill
       | context_table[context].phase = Ready
       | context_table[context].phase = InLane;
end;

function AttachedCount(slot: Slot): PinCount;
var count: PinCount;
begin
  count := 0;
  for context: Context do
    if Attached(context) & context_table[context].slot = slot then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Resident tokens in the queue or the probe stage
function ResidentWaiting(): ListCount;
var count: ListCount;
begin
  count := 0;
  for index: ListIndex do
    if index < ready_count then
      if context_table[ready_queue[index]].resident then
        count := count + 1;
      endif;
    endif;
  endfor;
  if probe_stage.valid then
    if context_table[probe_stage.context].resident then
      count := count + 1;
    endif;
  endif;
  return count;
end;

procedure ClearVictim(var victim: Victim);
begin
  victim.valid := false;
  undefine victim.slot;
end;

procedure ClearToken(var token: Token);
begin
  token.valid := false;
  undefine token.context;
  undefine token.bound;
  undefine token.passed;
end;

procedure ClearBroadcast(var read: Broadcast);
begin
  read.valid := false;
  undefine read.slot;
  undefine read.epoch;
  undefine read.data;
end;

procedure ClearCopy(var copy: Copy);
begin
  copy.valid := false;
  undefine copy.slot;
  undefine copy.epoch;
  undefine copy.block;
  for parity: Parity do
    copy.word_valid[parity] := false;
    undefine copy.word[parity];
  endfor;
end;

procedure ClearContext(context: Context);
begin
  context_table[context].phase := Idle;
  undefine context_table[context].block;
  undefine context_table[context].slot;
  undefine context_table[context].epoch;
  undefine context_table[context].need;
  undefine context_table[context].resident;
  undefine context_table[context].rank;
  undefine context_table[context].resident;
end;

procedure PushReady(context: Context);
begin
  ready_queue[ready_count] := context;
  ready_count              := ready_count + 1;
end;

procedure PopReady();
begin
  for index: ListIndex do
    if index + 1 < ready_count then
      ready_queue[index] := ready_queue[index + 1];
    else
      undefine ready_queue[index];
    endif;
  endfor;
  ready_count := ready_count - 1;
end;

procedure PushRetry(context: Context);
begin
  context_table[context].phase := Retry;
  retry_queue[retry_count]     := context;
  retry_count                  := retry_count + 1;
end;

procedure PopRetry();
begin
  for index: ListIndex do
    if index + 1 < retry_count then
      retry_queue[index] := retry_queue[index + 1];
    else
      undefine retry_queue[index];
    endif;
  endfor;
  retry_count := retry_count - 1;
end;

procedure PopMiss();
begin
  for index: QueueIndex do
    if index + 1 < miss_count then
      miss_queue[index] := miss_queue[index + 1];
    else
      undefine miss_queue[index];
    endif;
  endfor;
  miss_count := miss_count - 1;
end;

procedure PopBeat();
begin
  beat[0] := beat[1];
  undefine beat[1];
  beat_count := beat_count - 1;
  if beat_count = 0 then
    undefine beat[0];
  endif;
end;

-- A token enters dispatch. A resident token counts the resident tokens
-- ahead of it.
procedure EnterDispatch(context: Context; resident: boolean);
begin
  context_table[context].phase    := Ready;
  context_table[context].resident := resident;
  if resident then
    context_table[context].rank := ResidentWaiting();
  endif;
end;

-- A token leaves for the head stage
procedure LeaveForHead(context: Context);
begin
  if context_table[context].resident then
    assert context_table[context].rank = 0 "resident tokens leave out of order";
    for other: Context do
      if other != context & context_table[other].phase = Ready then
        if context_table[other].resident & context_table[other].rank > 0 then
          context_table[other].rank := context_table[other].rank - 1;
        endif;
      endif;
    endfor;
  endif;
  undefine context_table[context].rank;
  undefine context_table[context].resident;
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

-- A lookup token is a new request (arriving), else the oldest retry.
procedure Cycle(arriving: boolean; new_context: Context; new_block: Block; new_need: Need;
                beat_arrives: boolean);
var token_valid    : boolean;
    token          : Context;
    retried        : boolean;
    victim_valid   : boolean;
    victim         : Slot;
    slot           : Slot;
    allocate       : boolean;
    hit            : boolean;
    end_now        : Victim;
    unpins         : array[Slot] of UnpinCount;
    pin_now        : array[Slot] of boolean;
    candidate_low  : Victim;
    candidate_high : Victim;
    next_touched   : Victim;
    next_wrap      : Victim;
    wrap_now       : Victim;
    reads_now      : array[Parity] of Broadcast;
    read_class     : array[Lane] of array[Parity] of ReadClass;
    read_older     : array[Lane] of array[Lane] of boolean;
    start          : array[Lane] of boolean;
    grant          : array[Lane] of array[Parity] of boolean;
    grants         : 0..LANE_COUNT;
    entry_reading  : boolean;
    beat_write     : boolean;
    beat_done      : boolean;
    beat_take      : boolean;
    count_now      : BeatCount;
    context        : Context;
    ready_words    : boolean;
    data           : Block;
    dispatched     : boolean;
    affine         : boolean;
    chosen         : Lane;
    free           : array[Lane] of boolean;
    copy_now       : array[Lane] of Copy;
    unpin_now      : array[Lane] of boolean;
    unpin_slot_now : array[Lane] of Slot;
    unpinned_now   : array[Lane] of Context;
    resident_valid : boolean;
    resident       : Context;
    head_free      : boolean;
    resident_pick  : boolean;
    resident_direct: boolean;
    stage_move     : boolean;
    stage_leaving  : boolean;
    moving         : Token;
    waiting        : ListCount;
begin
  victim_valid := VictimValid();
  if victim_valid then
    victim := VictimSlot();
  endif;
  reads_now := buffer_read;
  wrap_now  := wrap;
  end_now   := fill_end;
  count_now := beat_count;
  for index: Lane do
    free[index]      := !lane[index].busy;
    copy_now[index]  := lane[index].copy;
    unpin_now[index] := lane[index].unpin_valid;
    if unpin_now[index] then
      unpin_slot_now[index] := lane[index].unpin_slot;
      unpinned_now[index]   := lane[index].unpinned;
    endif;
  endfor;

  -- replacement candidates for the next cycle, from this cycle's state
  ClearVictim(candidate_low);
  ClearVictim(candidate_high);
  for index: Slot do
    if InPool(index) then
      if !candidate_low.valid then
        candidate_low.valid := true;
        candidate_low.slot  := index;
      endif;
      candidate_high.valid := candidate_low.slot != index;
      candidate_high.slot  := index;
    endif;
  endfor;
  if !candidate_high.valid then
    ClearVictim(candidate_high);
  endif;

  -- ===========================================================================
  -- Lookup
  -- ===========================================================================

  token_valid    := false;
  retried        := false;
  resident_valid := false;
  if arriving then
    token_valid := true;
    token       := new_context;
    context_table[token].block := new_block;
    context_table[token].need  := new_need;
  elsif retry_count > 0 & victim_valid & miss_count < QUEUE_DEPTH then
    token_valid := true;
    retried     := true;
    token       := retry_queue[0];
    PopRetry();
  endif;

  ClearVictim(next_touched);
  ClearVictim(next_wrap);
  for index: Slot do
    pin_now[index] := false;
  endfor;
  allocate := false;

  if token_valid then
    hit := HitSlotExists(context_table[token].block);
    if hit then
      slot := HitSlot(context_table[token].block);
    endif;
    allocate := !hit & victim_valid & miss_count < QUEUE_DEPTH & (retried | retry_count = 0);

    if hit | allocate then
      if allocate then
        slot := victim;
        assert AttachedCount(slot) = 0 & slot_table[slot].pins = 0 & !slot_table[slot].filling
          "allocation of a pinned or filling slot";

        slot_table[slot].epoch   := (slot_table[slot].epoch + 1) % EPOCH_COUNT;
        if slot_table[slot].epoch = 0 then
          next_wrap.valid := true;
          next_wrap.slot  := slot;
        endif;
        slot_table[slot].filling := true;
        slot_table[slot].block   := context_table[token].block;
        for parity: Parity do
          undefine slot_table[slot].word[parity];
        endfor;
        miss_queue[miss_count]    := slot;
        miss_count                := miss_count + 1;
        slot_table[slot].matching := true;
      endif;

      context_table[token].slot  := slot;
      context_table[token].epoch := slot_table[slot].epoch;
      pin_now[slot]              := true;
      next_touched.valid         := true;
      next_touched.slot          := slot;

      -- A hit on a slot whose fill ends now is not parked. A retry that
      -- hits takes the wake-up path.
      if slot_table[slot].filling & !(end_now.valid & end_now.slot = slot) then
        context_table[token].phase := WaitFill;
      elsif retried then
        EnterDispatch(token, false);
        PushReady(token);
      else
        resident_valid := true;
        resident       := token;
      endif;
    else
      if retried then
        -- back in front
        for index := CONTEXT_COUNT - 1 to 1 by -1 do
          if index <= retry_count then
            retry_queue[index] := retry_queue[index - 1];
          endif;
        endfor;
        retry_queue[0] := token;
        retry_count    := retry_count + 1;
        context_table[token].phase := Retry;
      else
        PushRetry(token);
      endif;
    endif;
  endif;

  -- ===========================================================================
  -- Fill end, a cycle after the last write of the last beat, and wake-up
  -- ===========================================================================

  if end_now.valid then
    assert slot_table[end_now.slot].filling & miss_count > 0 & miss_queue[0] = end_now.slot
      "fill end for a slot that is not filling";
    slot_table[end_now.slot].filling := false;
    for index: Context do
      if context_table[index].phase = WaitFill & context_table[index].slot = end_now.slot then
        EnterDispatch(index, false);
        PushReady(index);
      endif;
    endfor;
    PopMiss();
    assert accept_entry > 0 "fill ends before its beats are taken";
    accept_entry := accept_entry - 1;
  endif;

  -- ===========================================================================
  -- Lanes
  -- ===========================================================================

  for index: Lane do
    lane[index].unpin_valid := false;
    undefine lane[index].unpin_slot;
    undefine lane[index].unpinned;

    -- words read in the cycle before, taken by every copy of that block
    for parity: Parity do
      if reads_now[parity].valid & lane[index].copy.valid
       & lane[index].copy.slot = reads_now[parity].slot
       & lane[index].copy.epoch = reads_now[parity].epoch then
        assert reads_now[parity].data = lane[index].copy.block "copy takes a word of another block";
        lane[index].copy.word_valid[parity] := true;
        lane[index].copy.word[parity]       := reads_now[parity].data;
      endif;
    endfor;

    -- Level step once the needed words are in the copy or are the lane's
    -- own reads on the bus. Other lanes' reads count from the next cycle.
    if lane[index].busy then
      context     := lane[index].context;
      ready_words := true;
      for parity: Parity do
        if NeedsWord(context_table[context].need, parity) & ready_words then
          if lane[index].own_pending[parity] then
            data := reads_now[parity].data;
          elsif copy_now[index].word_valid[parity] then
            data := copy_now[index].word[parity];
          else
            ready_words := false;
          endif;
          if ready_words then
            assert data = context_table[context].block "step decodes a word of another block";
          endif;
        endif;
      endfor;
      if ready_words then
        lane[index].busy        := false;
        lane[index].unpin_valid := true;
        lane[index].unpin_slot  := context_table[context].slot;
        lane[index].unpinned    := context;
        undefine lane[index].context;
        undefine lane[index].bound;
      endif;
    endif;

    -- a wrapped epoch may name an old copy again
    if wrap_now.valid & lane[index].copy.valid then
      if lane[index].copy.slot = wrap_now.slot then
        ClearCopy(lane[index].copy);
      endif;
    endif;
  endfor;

  -- ===========================================================================
  -- Dispatch
  -- ===========================================================================

  -- The probe stage and the dispatch head are one step here: a token that
  -- moves on goes straight to a free lane.
  head_free       := exists index: Lane do free[index] endexists;
  waiting         := ResidentWaiting();
  resident_pick   := resident_valid & waiting = 0 & !(probe_stage.valid & probe_stage.passed);
  resident_direct := resident_pick & head_free;
  stage_move      := probe_stage.valid & head_free & !resident_direct;
  stage_leaving   := false;

  if resident_valid then
    EnterDispatch(resident, true);
  endif;

  ClearToken(moving);
  if resident_direct then
    assert !(probe_stage.valid & probe_stage.passed) "woken token passed twice";
    moving.valid   := true;
    moving.context := resident;
    moving.bound   := true;
  elsif stage_move then
    moving.valid   := true;
    moving.context := probe_stage.context;
    moving.bound   := probe_stage.bound;
    stage_leaving  := context_table[probe_stage.context].resident;
  endif;

  -- to a free lane that holds the block, else the lowest free lane; a lane
  -- is free from the cycle after its level step
  for index: Lane do
    start[index] := false;
  endfor;
  if moving.valid then
    LeaveForHead(moving.context);
    context := moving.context;
    slot    := context_table[context].slot;
    assert slot_table[slot].epoch = context_table[context].epoch "dispatch epoch differs from the lookup";
    dispatched := false;
    for index: Lane do
      affine := free[index] & lane[index].copy.valid
              & lane[index].copy.slot = slot & lane[index].copy.epoch = slot_table[slot].epoch;
      if !dispatched & affine then
        dispatched := true;
        chosen     := index;
      endif;
    endfor;
    for index: Lane do
      if !dispatched & free[index] then
        dispatched := true;
        chosen     := index;
      endif;
    endfor;

    context_table[context].phase := InLane;
    start[chosen]         := true;
    lane[chosen].busy     := true;
    lane[chosen].context  := context;
    lane[chosen].bound    := moving.bound;
    if !(lane[chosen].copy.valid & lane[chosen].copy.slot = slot
         & lane[chosen].copy.epoch = slot_table[slot].epoch) then
      ClearCopy(lane[chosen].copy);
      lane[chosen].copy.valid := true;
      lane[chosen].copy.slot  := slot;
      lane[chosen].copy.epoch := slot_table[slot].epoch;
      lane[chosen].copy.block := context_table[context].block;
    endif;
  endif;

  -- probe stage: kept, refilled from the queue, or takes the resident token
  if probe_stage.valid & !stage_move then
    probe_stage.passed := probe_stage.passed | resident_direct;
  else
    ClearToken(probe_stage);
    if ready_count > 0 then
      probe_stage.valid   := true;
      probe_stage.context := ready_queue[0];
      probe_stage.bound   := false;
      probe_stage.passed  := false;
      PopReady();
    elsif resident_valid & !resident_direct
        & waiting = (stage_leaving ? 1 : 0) then
      probe_stage.valid   := true;
      probe_stage.context := resident;
      probe_stage.bound   := true;
      probe_stage.passed  := false;
    endif;
  endif;

  if resident_valid & !resident_direct
   & !(probe_stage.valid & probe_stage.context = resident) then
    PushReady(resident);
  endif;

  -- ===========================================================================
  -- Block-buffer reads and fill writes
  -- ===========================================================================

  -- A lane asks for every word that its copy lacks: those its step needs in
  -- the entry class for a token of the resident path, else the walk class,
  -- and the rest in the background class. A lane that starts now asks only
  -- for the needed words. Classes are 3, 2, 1, and 0 for no request.
  entry_reading := false;
  for index: Lane do
    for parity: Parity do
      read_class[index][parity] := 0;
      if lane[index].busy then
        context := lane[index].context;
        if !lane[index].copy.word_valid[parity] & !lane[index].own_pending[parity] then
          if NeedsWord(context_table[context].need, parity) then
            read_class[index][parity] := lane[index].bound ? 3 : 2;
          elsif !start[index] then
            read_class[index][parity] := 1;
          endif;
        endif;
      endif;
      if read_class[index][parity] = 3 then
        entry_reading := true;
      endif;
    endfor;
  endfor;

  -- A beat's write waits while a lane reads entry words, and goes ahead of
  -- every read once it has waited BEAT_AGE cycles in a row.
  beat_write := count_now > 0
              & (!entry_reading | (beat_wait = BEAT_AGE & !SKIP_BEAT_FORCE));

  -- A lane that starts now is the youngest
  for index: Lane do
    for other: Lane do
      read_older[index][other] := !start[index] & (start[other] | lane_older[index][other]);
    endfor;
  endfor;

  for parity: Parity do
    grants := 0;
    ClearBroadcast(buffer_read[parity]);
    for index: Lane do
      grant[index][parity] := read_class[index][parity] > 0 & !beat_write;
      for other: Lane do
        if other != index & read_class[other][parity] > 0
         & (read_class[other][parity] > read_class[index][parity]
            | (read_class[other][parity] = read_class[index][parity] & read_older[other][index])) then
          grant[index][parity] := false;
        endif;
      endfor;
      if grant[index][parity] then
        grants  := grants + 1;
        context := lane[index].context;
        buffer_read[parity].valid := true;
        buffer_read[parity].slot  := context_table[context].slot;
        buffer_read[parity].epoch := context_table[context].epoch;
        buffer_read[parity].data  := slot_table[context_table[context].slot].word[parity];
        assert !isundefined(buffer_read[parity].data)
             & buffer_read[parity].data = context_table[context].block
               "lane reads a word of another block";
      endif;
    endfor;
    assert grants <= 1 "two reads of one block-buffer macro";
  endfor;

  for index: Lane do
    for parity: Parity do
      lane[index].own_pending[parity] := grant[index][parity];
    endfor;
  endfor;

  for index: Lane do
    for other: Lane do
      if start[index] then
        lane_older[index][other] := false;
      elsif start[other] then
        lane_older[index][other] := true;
      endif;
    endfor;
  endfor;

  -- The age of an idle lane is set again when it starts, so the model
  -- clears it.
  if exists index: Lane do !lane[index].busy endexists then
    for index: Lane do
      for other: Lane do
        lane_older[index][other] := false;
      endfor;
    endfor;
  endif;

  -- fill write, two cycles a beat
  beat_done := false;
  ClearVictim(fill_end);
  if beat_write then
    slot := beat[0].slot;
    assert slot_table[slot].filling "beat for a slot that is not filling";
    if beat[0].final & beat_phase = 1 then
      fill_end.valid := true;
      fill_end.slot  := slot;
    endif;
    if beat[0].final & beat_phase = 1 then
      for parity: Parity do
        slot_table[slot].word[parity] := slot_table[slot].block;
      endfor;
    endif;
    if beat_phase = 1 then
      beat_done := true;
      PopBeat();
    endif;
    beat_phase := 1 - beat_phase;
    beat_wait  := 0;
  elsif count_now > 0 then
    assert beat_wait < BEAT_AGE "beat write waits too long";
    beat_wait := beat_wait + 1;
  endif;

  -- beat taken from the L1 into a free beat register
  beat_take := beat_arrives;
  if beat_take then
    assert rsp_ready & accept_entry < miss_count "beat without a request";
    assert beat_count < 2 "beat taken with both beat registers full";
    slot := miss_queue[accept_entry];
    beat[beat_count].slot  := slot;
    beat[beat_count].final := accept_number + 1 = BeatsOf(slot_table[slot].block);
    beat_count := beat_count + 1;
    if beat[beat_count - 1].final then
      accept_entry  := accept_entry + 1;
      accept_number := 0;
    else
      accept_number := accept_number + 1;
    endif;
  endif;

  -- ready rises only when at most one beat is held after the edge
  rsp_ready := count_now = 0 | (count_now = 1 & !beat_take);

  -- ===========================================================================
  -- Pins and registers
  -- ===========================================================================

  for index: Slot do
    unpins[index] := 0;
  endfor;
  for index: Lane do
    if unpin_now[index] then
      if !UNPIN_ONE_A_CYCLE | unpins[unpin_slot_now[index]] = 0 then
        unpins[unpin_slot_now[index]] := unpins[unpin_slot_now[index]] + 1;
      endif;
    endif;
  endfor;

  -- The unpin detaches the context in the same cycle as the count drops
  for index: Lane do
    if unpin_now[index] then
      ClearContext(unpinned_now[index]);
    endif;
  endfor;

  for index: Slot do
    assert slot_table[index].pins >= unpins[index] "slot unpinned below zero";
    slot_table[index].pins := slot_table[index].pins - unpins[index]
                            + (slot_table[index].pin_pending ? 1 : 0);
    slot_table[index].pin_pending := pin_now[index];
  endfor;

  victim_low  := candidate_low;
  victim_high := candidate_high;
  touched     := next_touched;
  wrap        := next_wrap;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "after reset"
begin
  for slot: Slot do
    slot_table[slot].matching    := false;
    slot_table[slot].filling     := false;
    slot_table[slot].epoch       := 0;
    slot_table[slot].pins        := 0;
    slot_table[slot].pin_pending := false;
    undefine slot_table[slot].block;
    undefine slot_table[slot].word;
  endfor;
  for context: Context do
    ClearContext(context);
  endfor;
  undefine retry_queue;
  retry_count := 0;
  undefine ready_queue;
  ready_count := 0;
  ClearToken(probe_stage);
  undefine miss_queue;
  miss_count    := 0;
  accept_entry  := 0;
  accept_number := 0;
  rsp_ready     := false;
  undefine beat;
  beat_count    := 0;
  beat_phase    := 0;
  beat_wait     := 0;
  ClearVictim(fill_end);
  ClearVictim(victim_low);
  ClearVictim(victim_high);
  ClearVictim(touched);
  ClearVictim(wrap);
  for parity: Parity do
    ClearBroadcast(buffer_read[parity]);
  endfor;
  for index: Lane do
    lane[index].busy        := false;
    undefine lane[index].context;
    undefine lane[index].bound;
    lane[index].unpin_valid := false;
    undefine lane[index].unpin_slot;
    undefine lane[index].unpinned;
    for parity: Parity do
      lane[index].own_pending[parity] := false;
    endfor;
    ClearCopy(lane[index].copy);
    for other: Lane do
      lane_older[index][other] := false;
    endfor;
  endfor;
end;

-- =============================================================================
-- Cycle rules
-- =============================================================================

-- The L1 answers the misses in order, a beat at a time while ready is high.
function BeatAllowed(arrives: boolean): boolean;
begin
  return !arrives | (rsp_ready & accept_entry < miss_count);
end;

-- Flush is left out of this run; the one-lane model checks it.
ruleset arrives: boolean do

  rule "clock"
    BeatAllowed(arrives)
  ==>
  var context: Context;
  begin
    undefine context;
    Cycle(false, context, 0, 1, arrives);
  end;

endruleset;

ruleset context: Context; block: Block; need: Need; arrives: boolean do

  rule "clock with a new request"
    BeatAllowed(arrives)
  & context_table[context].phase = Idle
  ==>
  begin
    Cycle(true, context, block, need, arrives);
  end;

endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "pins count the attached requests"
  forall slot: Slot do
    slot_table[slot].pins + (slot_table[slot].pin_pending ? 1 : 0)
    = AttachedCount(slot)
  endforall;

invariant "attached requests own their slot"
  forall context: Context do
    Attached(context)
    -> slot_table[context_table[context].slot].block = context_table[context].block
     & slot_table[context_table[context].slot].epoch = context_table[context].epoch
  endforall;

invariant "a block matches one slot at most"
  forall block: Block do
    forall first: Slot do
      forall second: Slot do
        first != second & Matches(first, block) -> !Matches(second, block)
      endforall
    endforall
  endforall;

invariant "lane copies hold words of their block"
  forall index: Lane do
    lane[index].copy.valid
    -> forall parity: Parity do
         lane[index].copy.word_valid[parity] -> lane[index].copy.word[parity] = lane[index].copy.block
       endforall
  endforall;

-- The drain is checked at two contexts only, since at three the liveness
-- pass alone runs past five minutes.
liveness "requests drain"
  !DRAIN_RUN
| forall context: Context do
    context_table[context].phase = Idle
  endforall;
