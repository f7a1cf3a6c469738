-- =============================================================================
-- block_fetch.m     Block slots, miss queue, flush and reset
-- =============================================================================

const
  SLOT_COUNT                : 2;
  QUEUE_DEPTH               : 2;
  CONTEXT_COUNT             : 3;
  BLOCK_COUNT               : 3;
  EPOCH_COUNT               : 4;
  SKIP_WRAP_LANE_INVALIDATE : false;

type
  Slot       : scalarset(SLOT_COUNT);
  Context    : scalarset(CONTEXT_COUNT);
  Block      : 0..BLOCK_COUNT - 1;
  Epoch      : 0..EPOCH_COUNT - 1;
  BeatCount  : 0..4;
  PinCount   : 0..CONTEXT_COUNT;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  RetryCount : 0..CONTEXT_COUNT;
  RetryIndex : 0..CONTEXT_COUNT - 1;

  SlotState  : enum { SlotFree, SlotFilling, SlotValid };
  Phase      : enum { Idle, Retry, WaitFill, Ready };
  FlushState : enum { FlushIdle, FlushStarted };
  Scenario   : enum { FlushScenario, WrapScenario };

  -- Data is current when the L1 read it after the last flush request.
  -- A flush rewrites every address, so one flag stands in for a version.

  SlotEntry : record
    state    : SlotState;
    matching : boolean;
    block    : Block;
    epoch    : Epoch;
    pins     : PinCount;
    current  : boolean;
  end;

  -- A fresh request was accepted with no flush outstanding, so it must
  -- see current data only.
  ContextEntry : record
    phase : Phase;
    block : Block;
    slot  : Slot;
    epoch : Epoch;
    fresh : boolean;
  end;

  BlockCopy : record
    valid   : boolean;
    slot    : Slot;
    epoch   : Epoch;
    block   : Block;
    current : boolean;
  end;

  L1Entry : record
    block   : Block;
    current : boolean;
  end;

var
  slot_table     : array[Slot] of SlotEntry;
  context_table  : array[Context] of ContextEntry;
  retry_queue    : array[RetryIndex] of Context;
  retry_count    : RetryCount;
  miss_queue     : array[QueueIndex] of Slot;
  miss_count     : QueueCount;
  head_beats     : BeatCount;
  l1_queue       : array[QueueIndex] of L1Entry;
  l1_count       : QueueCount;
  lane_copy      : BlockCopy;
  cache_entry    : BlockCopy;
  scrub_active   : boolean;
  flush_state    : FlushState;
  scenario       : Scenario;
  resets_allowed : boolean;

-- =============================================================================
-- Lookup
-- =============================================================================

-- Block 1 is the 128-byte block at block 0's address.
function BeatsOf(block: Block): BeatCount;
begin
  if block = 1 then
    return 4;
  else
    return 2;
  endif;
end;

function Matches(slot: Slot; block: Block): boolean;
begin
  return slot_table[slot].state != SlotFree
       & slot_table[slot].matching
       & slot_table[slot].block = block;
end;

function AnyMatch(block: Block): boolean;
begin
  return exists slot: Slot do Matches(slot, block) endexists;
end;

function Replaceable(slot: Slot): boolean;
begin
  return slot_table[slot].state = SlotFree
       | (slot_table[slot].state = SlotValid & slot_table[slot].pins = 0);
end;

function CanAllocate(): boolean;
begin
  return miss_count < QUEUE_DEPTH
       & exists slot: Slot do Replaceable(slot) endexists;
end;

-- The oldest retry takes the lookup whenever it can go on.
function RetryReady(): boolean;
begin
  return retry_count > 0
       & (AnyMatch(context_table[retry_queue[0]].block) | CanAllocate());
end;

function Attached(context: Context): boolean;
begin
  return context_table[context].phase = WaitFill
       | context_table[context].phase = Ready;
end;

-- =============================================================================
-- State changes
-- =============================================================================

procedure ClearCopy(var copy: BlockCopy);
begin
  copy.valid := false;
  undefine copy.slot;
  undefine copy.epoch;
  undefine copy.block;
  undefine copy.current;
end;

procedure ClearContext(context: Context);
begin
  context_table[context].phase := Idle;
  undefine context_table[context].block;
  undefine context_table[context].slot;
  undefine context_table[context].epoch;
  undefine context_table[context].fresh;
end;

procedure FreeSlot(slot: Slot);
begin
  slot_table[slot].state    := SlotFree;
  slot_table[slot].matching := false;
  slot_table[slot].pins     := 0;
  undefine slot_table[slot].block;
  undefine slot_table[slot].current;
end;

procedure StartScrub();
begin
  scrub_active := true;
  ClearCopy(cache_entry);
end;

procedure Accept(context: Context; block: Block);
begin
  context_table[context].block := block;
  context_table[context].fresh := flush_state = FlushIdle;
end;

procedure Attach(context: Context; slot: Slot);
begin
  context_table[context].slot  := slot;
  context_table[context].epoch := slot_table[slot].epoch;
  slot_table[slot].pins        := slot_table[slot].pins + 1;

  if slot_table[slot].state = SlotValid then
    context_table[context].phase := Ready;
  else
    context_table[context].phase := WaitFill;
  endif;
end;

procedure Detach(context: Context);
var slot: Slot;
begin
  slot := context_table[context].slot;
  slot_table[slot].pins := slot_table[slot].pins - 1;
  if slot_table[slot].pins = 0 & !slot_table[slot].matching then
    FreeSlot(slot);
  endif;
  ClearContext(context);
end;

procedure Allocate(context: Context; slot: Slot);
begin
  assert slot_table[slot].pins = 0 & slot_table[slot].state != SlotFilling
         "reallocation of a pinned or filling slot";

  -- new epoch, scrub on wrap
  slot_table[slot].epoch := (slot_table[slot].epoch + 1) % EPOCH_COUNT;
  if slot_table[slot].epoch = 0 then
    StartScrub();
    if !SKIP_WRAP_LANE_INVALIDATE then
      ClearCopy(lane_copy);
    endif;
  endif;

  -- tag and queue
  slot_table[slot].state    := SlotFilling;
  slot_table[slot].matching := true;
  slot_table[slot].block    := context_table[context].block;
  slot_table[slot].pins     := 0;
  undefine slot_table[slot].current;

  miss_queue[miss_count]     := slot;
  miss_count                 := miss_count + 1;
  l1_queue[l1_count].block   := context_table[context].block;
  l1_queue[l1_count].current := true;
  l1_count                   := l1_count + 1;

  Attach(context, slot);
end;

procedure Park(context: Context);
begin
  context_table[context].phase := Retry;
  retry_queue[retry_count]     := context;
  retry_count                  := retry_count + 1;
end;

procedure PopRetry();
begin
  for index: RetryIndex do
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
      l1_queue[index]   := l1_queue[index + 1];
    else
      undefine miss_queue[index];
      undefine l1_queue[index];
    endif;
  endfor;
  miss_count := miss_count - 1;
  l1_count   := l1_count - 1;
  head_beats := 0;
end;

procedure CompleteFill(slot: Slot; current: boolean);
begin
  slot_table[slot].state   := SlotValid;
  slot_table[slot].current := current;

  for context: Context do
    if context_table[context].phase = WaitFill
     & context_table[context].slot = slot then
      context_table[context].phase := Ready;
    endif;
  endfor;
end;

procedure CoreReset();
begin
  for slot: Slot do
    FreeSlot(slot);
    slot_table[slot].epoch := 0;
  endfor;
  for context: Context do
    ClearContext(context);
  endfor;
  for index: RetryIndex do
    undefine retry_queue[index];
  endfor;
  retry_count := 0;

  -- The L1 drops its pending responses with the same reset.
  for index: QueueIndex do
    undefine miss_queue[index];
    undefine l1_queue[index];
  endfor;
  miss_count := 0;
  l1_count   := 0;
  head_beats := 0;

  ClearCopy(lane_copy);
  StartScrub();
  flush_state := FlushIdle;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- Flushes and the tracked lane copy together exceed the time limit, so
-- each scenario has one of them.
ruleset start_scenario: Scenario do
  startstate "after reset"
  begin
    scenario       := start_scenario;
    resets_allowed := true;
    CoreReset();
  end;
endruleset;

-- A reset empties every queue, so the liveness check looks for a drain
-- after resets stop.
rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- =============================================================================
-- Request lookup
-- =============================================================================

ruleset context: Context; block: Block; slot: Slot do

  rule "request hits a slot"
    context_table[context].phase = Idle
  & !RetryReady()
  & Matches(slot, block)
  ==>
  begin
    Accept(context, block);
    Attach(context, slot);
  end;

  rule "request allocates a slot"
    context_table[context].phase = Idle
  & !RetryReady()
  & !AnyMatch(block)
  & CanAllocate()
  & Replaceable(slot)
  ==>
  begin
    assert retry_count = 0 "new request allocates ahead of a parked retry";
    Accept(context, block);
    Allocate(context, slot);
  end;

endruleset;

ruleset context: Context; block: Block do

  rule "request parks for retry"
    context_table[context].phase = Idle
  & !RetryReady()
  & !AnyMatch(block)
  & !CanAllocate()
  ==>
  begin
    Accept(context, block);
    Park(context);
  end;

endruleset;

-- A retry that would park again leaves the state as it is, so only the
-- lookups that go on are modelled.
ruleset slot: Slot do

  rule "retry hits a slot"
    retry_count > 0
  & Matches(slot, context_table[retry_queue[0]].block)
  ==>
  var context: Context;
  begin
    context := retry_queue[0];
    PopRetry();
    Attach(context, slot);
  end;

  rule "retry allocates a slot"
    retry_count > 0
  & !AnyMatch(context_table[retry_queue[0]].block)
  & CanAllocate()
  & Replaceable(slot)
  ==>
  var context: Context;
  begin
    context := retry_queue[0];
    PopRetry();
    Allocate(context, slot);
  end;

endruleset;

-- =============================================================================
-- L1 response
-- =============================================================================

rule "L1 returns a beat"
  l1_count > 0
==>
var slot: Slot;
begin
  assert miss_count > 0 "beat with the miss queue empty";
  slot := miss_queue[0];
  assert slot_table[slot].state = SlotFilling
       & slot_table[slot].block = l1_queue[0].block
         "beat for another block than the queue head";

  head_beats := head_beats + 1;
  if head_beats = BeatsOf(l1_queue[0].block) then
    CompleteFill(slot, l1_queue[0].current);
    PopMiss();
  endif;
end;

-- =============================================================================
-- Ancestor cache and decode
-- =============================================================================

-- Lane copies never interact, so one lane keeps a copy and the other
-- lanes read the block buffer directly.
procedure Decode(context: Context; tracked_lane: boolean);
var cache_hit : boolean;
    data      : BlockCopy;
begin
  alias request: context_table[context] do
  alias buffer: slot_table[request.slot] do

    -- ancestor probe
    cache_hit := !scrub_active
               & cache_entry.valid
               & cache_entry.slot  = request.slot
               & cache_entry.epoch = request.epoch;
    if cache_hit then
      assert cache_entry.block = request.block "ancestor of another block";
      assert !request.fresh | cache_entry.current "ancestor from before the flush";
    endif;

    assert buffer.state = SlotValid
         & buffer.block = request.block
         & buffer.epoch = request.epoch
           "request reads a slot of another block";

    -- lane copy by slot and epoch
    data.valid   := true;
    data.slot    := request.slot;
    data.epoch   := request.epoch;
    data.block   := buffer.block;
    data.current := buffer.current;
    if tracked_lane then
      if !(lane_copy.valid
         & lane_copy.slot  = request.slot
         & lane_copy.epoch = request.epoch) then
        lane_copy := data;
      endif;
      data := lane_copy;
    endif;

    assert data.block = request.block "lane copy of another block";
    assert !request.fresh | data.current "lane copy from before the flush";

    -- ancestor fill
    if !cache_hit & !scrub_active then
      cache_entry := data;
    endif;

  endalias;
  endalias;

  Detach(context);
end;

ruleset context: Context do

  rule "tracked lane decodes"
    scenario = WrapScenario
  & context_table[context].phase = Ready
  ==>
  begin
    Decode(context, true);
  end;

  rule "other lane decodes"
    context_table[context].phase = Ready
  ==>
  begin
    Decode(context, false);
  end;

endruleset;

-- =============================================================================
-- Flush, scrub and reset
-- =============================================================================

function OldTagMatches(): boolean;
begin
  return exists slot: Slot do
    slot_table[slot].state != SlotFree
  & slot_table[slot].matching
  & (  (slot_table[slot].state = SlotValid & !slot_table[slot].current)
     | (slot_table[slot].state = SlotFilling
        & exists index: QueueIndex do
            index < l1_count & miss_queue[index] = slot & !l1_queue[index].current
          endexists))
  endexists;
end;

-- Memory is rewritten before the flush request.
rule "flush requested"
  scenario = FlushScenario
& flush_state = FlushIdle
==>
begin
  -- older data not current
  for slot: Slot do
    if slot_table[slot].state = SlotValid then
      slot_table[slot].current := false;
    endif;
  endfor;
  for index: QueueIndex do
    if index < l1_count then
      l1_queue[index].current := false;
    endif;
  endfor;
  if lane_copy.valid then
    lane_copy.current := false;
  endif;
  if cache_entry.valid then
    cache_entry.current := false;
  endif;
  for context: Context do
    if context_table[context].phase != Idle then
      context_table[context].fresh := false;
    endif;
  endfor;

  -- every tag stops matching
  for slot: Slot do
    slot_table[slot].matching := false;
    if slot_table[slot].state = SlotValid & slot_table[slot].pins = 0 then
      FreeSlot(slot);
    endif;
  endfor;

  StartScrub();
  flush_state := FlushStarted;
end;

rule "flush acknowledged"
  flush_state = FlushStarted
==>
begin
  assert !OldTagMatches() "flush acknowledged while an old tag matches";
  flush_state := FlushIdle;
end;

rule "scrub ends"
  scrub_active
==>
begin
  scrub_active := false;
end;

rule "core reset"
  resets_allowed
==>
begin
  CoreReset();
end;

-- =============================================================================
-- Properties
-- =============================================================================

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

function QueuedCount(slot: Slot): QueueCount;
var count: QueueCount;
begin
  count := 0;
  for index: QueueIndex do
    if index < miss_count & miss_queue[index] = slot then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function RetryQueued(context: Context): boolean;
begin
  return exists index: RetryIndex do
    index < retry_count & retry_queue[index] = context
  endexists;
end;

invariant "pins count the attached requests"
  forall slot: Slot do
    slot_table[slot].pins = AttachedCount(slot)
  endforall;

invariant "attached requests own their slot"
  forall context: Context do
    Attached(context)
    -> slot_table[context_table[context].slot].state != SlotFree
     & slot_table[context_table[context].slot].block = context_table[context].block
     & slot_table[context_table[context].slot].epoch = context_table[context].epoch
  endforall;

invariant "waiting requests wait on a filling slot"
  forall context: Context do
    Attached(context)
    -> ((context_table[context].phase = WaitFill)
        = (slot_table[context_table[context].slot].state = SlotFilling))
  endforall;

invariant "a block matches one slot at most"
  forall block: Block do
    forall first: Slot do
      forall second: Slot do
        first != second & Matches(first, block) -> !Matches(second, block)
      endforall
    endforall
  endforall;

invariant "filling slots are queued once"
  forall slot: Slot do
    QueuedCount(slot) = (slot_table[slot].state = SlotFilling ? 1 : 0)
  endforall;

invariant "miss queue matches the L1 requests in order"
  miss_count = l1_count
& forall index: QueueIndex do
    index < miss_count
    -> slot_table[miss_queue[index]].block = l1_queue[index].block
  endforall;

invariant "parked requests are in the retry queue"
  forall context: Context do
    (context_table[context].phase = Retry) = RetryQueued(context)
  endforall;

liveness "requests drain"
  resets_allowed
| forall context: Context do
    context_table[context].phase = Idle
  endforall;
