-- =============================================================================
-- block_fetch_two_lane.m     Block slots, pins and buffer reads, two lanes
-- =============================================================================

const
  SLOT_COUNT      : 2;
  QUEUE_DEPTH     : 2;
  CONTEXT_COUNT   : 3;
  BLOCK_COUNT     : 3;
  EPOCH_COUNT     : 2;
  LANE_COUNT      : 2;
  WORD_COUNT      : 2;
  UNPIN_ONE_A_CYCLE : false;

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

  -- Each slot holds one word in each block-buffer macro, and a word holds
  -- the block that the fill wrote there.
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

  ContextEntry : record
    phase : Phase;
    block : Block;
    slot  : Slot;
    epoch : Epoch;
    need  : Need;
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

  LaneEntry : record
    busy        : boolean;
    context     : Context;
    own_pending : array[Parity] of boolean;
    unpin_valid : boolean;
    unpin_slot  : Slot;
    unpinned    : Context;
    copy        : Copy;
  end;

var
  slot_table   : array[Slot] of SlotEntry;
  context_table: array[Context] of ContextEntry;
  retry_queue  : array[ListIndex] of Context;
  retry_count  : ListCount;
  ready_queue  : array[ListIndex] of Context;
  ready_count  : ListCount;
  miss_queue   : array[QueueIndex] of Slot;
  miss_count   : QueueCount;
  beat_valid   : boolean;
  victim_low   : Victim;
  victim_high  : Victim;
  touched      : Victim;
  wrap         : Victim;
  buffer_read  : array[Parity] of Broadcast;
  lane         : array[Lane] of LaneEntry;

-- =============================================================================
-- Helpers
-- =============================================================================

function NeedsWord(need: Need; parity: Parity): boolean;
begin
  return parity = 0 ? need != 2 : need != 1;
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

procedure ClearVictim(var victim: Victim);
begin
  victim.valid := false;
  undefine victim.slot;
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
end;

procedure PushReady(context: Context);
begin
  context_table[context].phase := Ready;
  ready_queue[ready_count]     := context;
  ready_count                  := ready_count + 1;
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

-- A retry that fails again goes back in front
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

-- =============================================================================
-- Clock cycle
-- =============================================================================

-- A lookup token is a new request (arriving), else the oldest retry.
procedure Cycle(arriving: boolean; new_context: Context; new_block: Block; new_need: Need;
                beat_arrives: boolean);
var token_valid   : boolean;
    token         : Context;
    retried       : boolean;
    victim_valid  : boolean;
    victim        : Slot;
    slot          : Slot;
    allocate      : boolean;
    hit           : boolean;
    fill_end      : boolean;
    fill_slot     : Slot;
    unpins        : array[Slot] of UnpinCount;
    pin_now       : array[Slot] of boolean;
    candidate_low : Victim;
    candidate_high: Victim;
    next_touched  : Victim;
    next_wrap     : Victim;
    wrap_now      : Victim;
    reads_now     : array[Parity] of Broadcast;
    read_valid    : array[Lane] of array[Parity] of boolean;
    read_urgent   : array[Lane] of array[Parity] of boolean;
    grant         : array[Parity] of boolean;
    granted       : array[Lane] of array[Parity] of boolean;
    any_urgent    : boolean;
    context       : Context;
    ready_words   : boolean;
    data          : Block;
    dispatched    : boolean;
    affine        : boolean;
    chosen        : Lane;
    head          : Context;
    free          : array[Lane] of boolean;
    copy_now      : array[Lane] of Copy;
    unpin_now     : array[Lane] of boolean;
    unpin_slot_now: array[Lane] of Slot;
    unpinned_now  : array[Lane] of Context;
begin
  victim_valid := VictimValid();
  if victim_valid then
    victim := VictimSlot();
  endif;
  reads_now    := buffer_read;
  wrap_now     := wrap;
  fill_end     := beat_valid;
  if fill_end then
    fill_slot := miss_queue[0];
  endif;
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

  token_valid := false;
  retried     := false;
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

      -- A hit on a slot whose fill ends now is ready at once
      if slot_table[slot].filling & !(fill_end & fill_slot = slot) then
        context_table[token].phase := WaitFill;
      else
        PushReady(token);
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
  -- Fill end and wake-up
  -- ===========================================================================

  if fill_end then
    assert slot_table[fill_slot].filling "beat for a slot that is not filling";
    for parity: Parity do
      slot_table[fill_slot].word[parity] := slot_table[fill_slot].block;
    endfor;
    slot_table[fill_slot].filling := false;
    for index: Context do
      if context_table[index].phase = WaitFill & context_table[index].slot = fill_slot then
        PushReady(index);
      endif;
    endfor;
    PopMiss();
  endif;
  beat_valid := beat_arrives;

  -- ===========================================================================
  -- Block-buffer reads
  -- ===========================================================================

  -- A lane reads every word that its copy lacks, urgently those its step
  -- needs. Reads go to the lowest urgent lane, else the lowest lane, and a
  -- fill beat takes both macros.
  for index: Lane do
    for parity: Parity do
      read_valid[index][parity]  := false;
      read_urgent[index][parity] := false;
      granted[index][parity]     := false;
      if lane[index].busy then
        context := lane[index].context;
        if !lane[index].copy.word_valid[parity] & !lane[index].own_pending[parity] then
          read_valid[index][parity]  := true;
          read_urgent[index][parity] := NeedsWord(context_table[context].need, parity);
        endif;
      endif;
    endfor;
  endfor;

  for parity: Parity do
    grant[parity] := false;
    ClearBroadcast(buffer_read[parity]);
    any_urgent := exists index: Lane do read_urgent[index][parity] endexists;
    for index: Lane do
      if !grant[parity] & !fill_end
       & read_valid[index][parity] & (read_urgent[index][parity] | !any_urgent) then
        grant[parity]          := true;
        granted[index][parity] := true;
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
  endfor;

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
      endif;
    endif;

    for parity: Parity do
      lane[index].own_pending[parity] := granted[index][parity];
    endfor;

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

  -- A free lane that holds the block is taken first, else the lowest free
  -- lane. A lane is free from the cycle after its level step.
  if ready_count > 0 & exists index: Lane do free[index] endexists then
    head := ready_queue[0];
    slot := context_table[head].slot;
    assert slot_table[slot].epoch = context_table[head].epoch "dispatch epoch differs from the lookup";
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

    PopReady();
    context_table[head].phase := InLane;
    lane[chosen].busy    := true;
    lane[chosen].context := head;
    if !(lane[chosen].copy.valid & lane[chosen].copy.slot = slot
         & lane[chosen].copy.epoch = slot_table[slot].epoch) then
      ClearCopy(lane[chosen].copy);
      lane[chosen].copy.valid := true;
      lane[chosen].copy.slot  := slot;
      lane[chosen].copy.epoch := slot_table[slot].epoch;
      lane[chosen].copy.block := context_table[head].block;
    endif;
  endif;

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
  undefine miss_queue;
  miss_count := 0;
  beat_valid := false;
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
    lane[index].unpin_valid := false;
    undefine lane[index].unpin_slot;
    undefine lane[index].unpinned;
    for parity: Parity do
      lane[index].own_pending[parity] := false;
    endfor;
    ClearCopy(lane[index].copy);
  endfor;
end;

-- =============================================================================
-- Cycle rules
-- =============================================================================

-- The L1 answers the oldest miss; its beats end the fill a cycle later
function BeatAllowed(beat: boolean): boolean;
begin
  return !beat | (!beat_valid & miss_count > 0) | (beat_valid & miss_count > 1);
end;

-- Flush is left out of this run; the one-lane model checks it.
ruleset beat: boolean do

  rule "clock"
    BeatAllowed(beat)
  ==>
  var context: Context;
  begin
    undefine context;
    Cycle(false, context, 0, 1, beat);
  end;

endruleset;

ruleset context: Context; block: Block; need: Need; beat: boolean do

  rule "clock with a new request"
    BeatAllowed(beat)
  & context_table[context].phase = Idle
  ==>
  begin
    Cycle(true, context, block, need, beat);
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

liveness "requests drain"
  forall context: Context do
    context_table[context].phase = Idle
  endforall;
