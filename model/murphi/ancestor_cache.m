-- =============================================================================
-- ancestor_cache.m     Ancestor cache probe, fill and scrub, per cycle
-- =============================================================================

const
  SET_COUNT       : 2;
  SLOT_COUNT      : 2;
  REFILLED_SLOTS  : 1;
  ANCESTOR_COUNT  : 1;
  EPOCH_COUNT     : 4;
  LANE_COUNT      : 2;
  SKIP_WRAP_SCRUB : false;

type
  Set       : 0..SET_COUNT - 1;
  Slot      : 0..SLOT_COUNT - 1;
  Refilled  : 0..REFILLED_SLOTS - 1;
  Ancestor  : 0..ANCESTOR_COUNT - 1;
  Epoch     : 0..EPOCH_COUNT - 1;
  Lane      : 0..LANE_COUNT - 1;
  Word      : 0..1;
  Half      : 0..1;
  Way       : 0..3;
  WaitCount : 0..1;

  ReadOwner  : enum { NoRead, ProbeRead, FillRead };
  LaneAction : enum { LaneWalk, LaneFill };
  Event      : enum { NoEvent, Flush, CoreReset };

  -- slot, epoch and ancestor
  Key : record
    slot     : Slot;
    epoch    : Epoch;
    ancestor : Ancestor;
  end;

  TagWay : record
    valid : boolean;
    key   : Key;
  end;

  TagWord : record
    way     : array[Half] of TagWay;
    pointer : Way;
  end;

  -- Corners are represented by the key they were decoded for. Stale
  -- corners belong to a block that has since left the slot.
  Corners : record
    key   : Key;
    stale : boolean;
  end;

  Probe : record
    valid : boolean;
    read  : boolean;
    key   : Key;
  end;

  Fill : record
    valid   : boolean;
    key     : Key;
    corners : Corners;
  end;

  -- A lane walks from the anchors after a probe miss. It fills the parent
  -- and finishes in one step, since a hit or a finished walk holds nothing
  -- that the cache reads.
  LaneEntry : record
    walking : boolean;
    key     : Key;
  end;

var
  tag_macro      : array[Word] of array[Set] of TagWord;
  data_macro     : array[Way] of array[Set] of Corners;
  read_owner     : ReadOwner;
  read_set       : Set;
  tag_output     : array[Word] of TagWord;
  data_output    : array[Way] of Corners;

  probe_issue    : Probe;
  probe_compare  : Probe;
  probe_wait     : WaitCount;
  lane           : array[Lane] of LaneEntry;
  fill_register  : array[Lane] of Fill;
  fill_write     : Fill;
  fill_turn      : Lane;

  scrub_active   : boolean;
  scrub_set      : Set;
  slot_epoch     : array[Slot] of Epoch;
  accepted_fills : array[Set] of Way;
  disturbances   : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function SetOf(key: Key): Set;
begin
  return key.ancestor % SET_COUNT;
end;

function SameKey(first: Key; second: Key): boolean;
begin
  return first.slot     = second.slot
       & first.epoch    = second.epoch
       & first.ancestor = second.ancestor;
end;

function SlotInFlight(slot: Slot): boolean;
begin
  return (probe_issue.valid & probe_issue.key.slot = slot)
       | (probe_compare.valid & probe_compare.key.slot = slot)
       | exists index: Lane do
           lane[index].walking & lane[index].key.slot = slot
         endexists;
end;

function InFlight(): 0..LANE_COUNT + 2;
var count: 0..LANE_COUNT + 2;
begin
  count := 0;
  if probe_issue.valid then
    count := count + 1;
  endif;
  if probe_compare.valid then
    count := count + 1;
  endif;
  for index: Lane do
    if lane[index].walking then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure ClearProbe(var probe: Probe);
begin
  probe.valid := false;
  undefine probe.read;
  undefine probe.key;
end;

procedure ClearFill(var fill: Fill);
begin
  fill.valid := false;
  undefine fill.key;
  undefine fill.corners;
end;

procedure ClaimPort(var port_busy: boolean);
begin
  assert !port_busy "two accesses to a single-port macro in one cycle";
  port_busy := true;
end;

procedure ClearLane(index: Lane);
begin
  lane[index].walking := false;
  undefine lane[index].key;
end;

procedure MarkStale(var corners: Corners; slot: Slot);
begin
  if !isundefined(corners.key.slot) then
    if corners.key.slot = slot then
      corners.stale := true;
    endif;
  endif;
end;

-- A scrub drops the fills waiting for the port and the fill in its write
-- cycle.
procedure StartScrub();
begin
  scrub_active := true;
  scrub_set    := 0;
  for index: Lane do
    ClearFill(fill_register[index]);
  endfor;
  ClearFill(fill_write);
end;

procedure ResetCore();
begin
  ClearProbe(probe_issue);
  ClearProbe(probe_compare);
  probe_wait := 0;
  for index: Lane do
    ClearLane(index);
  endfor;
  fill_turn := 0;

  -- The block slots empty, but the macros keep their contents.
  for slot: Slot do
    slot_epoch[slot] := 0;
  endfor;
  for way: Way do
    for set: Set do
      if !isundefined(data_macro[way][set].stale) then
        data_macro[way][set].stale := true;
      endif;
    endfor;
  endfor;

  StartScrub();
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

procedure Pipeline(first_action: LaneAction; second_action: LaneAction);
var scrubbing  : boolean;
    port_busy  : boolean;
    next_owner : ReadOwner;
    next_set   : Set;
    set        : Set;
    victim     : Way;
    hit        : boolean;
    hit_way    : Way;
    present    : boolean;
    word       : array[Word] of TagWord;
    action     : LaneAction;
    chosen     : Lane;
    found      : boolean;
begin
  scrubbing  := scrub_active;
  port_busy  := false;
  next_owner := NoRead;

  -- scrub write
  if scrubbing then
    for index: Word do
      tag_macro[index][scrub_set].pointer := 0;
      for half: Half do
        tag_macro[index][scrub_set].way[half].valid := false;
        undefine tag_macro[index][scrub_set].way[half].key;
      endfor;
    endfor;
    -- Data of invalid ways is never read, so the model leaves it unknown.
    for way: Way do
      undefine data_macro[way][scrub_set];
    endfor;
    accepted_fills[scrub_set] := 0;
    ClaimPort(port_busy);

  -- fill write from reread
  elsif fill_write.valid then
    set := SetOf(fill_write.key);
    assert read_owner = FillRead & read_set = set "fill write without its reread";

    present := exists way: Way do
      tag_output[way / 2].way[way % 2].valid
    & SameKey(tag_output[way / 2].way[way % 2].key, fill_write.key)
    endexists;

    if !present then
      victim  := tag_output[0].pointer;
      word[0] := tag_output[0];
      word[1] := tag_output[1];
      word[victim / 2].way[victim % 2].valid := true;
      word[victim / 2].way[victim % 2].key   := fill_write.key;
      word[0].pointer                        := (victim + 1) % 4;

      for way: Way do
        if way != victim then
          assert word[way / 2].way[way % 2].valid = tag_macro[way / 2][set].way[way % 2].valid
               & (!tag_macro[way / 2][set].way[way % 2].valid
                  | SameKey(word[way / 2].way[way % 2].key, tag_macro[way / 2][set].way[way % 2].key))
                 "fill rewrites another way's tag";
        endif;
      endfor;

      tag_macro[0][set]       := word[0];
      tag_macro[1][set]       := word[1];
      data_macro[victim][set] := fill_write.corners;
      accepted_fills[set]     := (accepted_fills[set] + 1) % 4;
    endif;

    ClearFill(fill_write);
    ClaimPort(port_busy);
  endif;

  -- probe compare
  if probe_compare.valid then
    hit := false;
    if !scrubbing & probe_compare.read then
      set := SetOf(probe_compare.key);
      assert read_owner = ProbeRead & read_set = set "probe compare without its read";

      for way: Way do
        if tag_output[way / 2].way[way % 2].valid
         & SameKey(tag_output[way / 2].way[way % 2].key, probe_compare.key) then
          assert !hit "probe hits two ways";
          hit     := true;
          hit_way := way;
        endif;
      endfor;

      if hit then
        assert SameKey(data_output[hit_way].key, probe_compare.key)
             & !data_output[hit_way].stale
               "probe hit returns corners of another key";
      endif;
    endif;

    if !hit then
      found := false;
      for index: Lane do
        if !found & !lane[index].walking then
          found               := true;
          lane[index].walking := true;
          lane[index].key     := probe_compare.key;
        endif;
      endfor;
      assert found "no free lane for a probe miss";
    endif;
    ClearProbe(probe_compare);
  endif;

  -- probe issue
  if probe_issue.valid then
    if scrubbing then
      probe_compare      := probe_issue;
      probe_compare.read := false;
      ClearProbe(probe_issue);
      probe_wait         := 0;
    elsif port_busy then
      assert probe_wait = 0 "probe waits a second cycle";
      probe_wait := 1;
    else
      next_owner         := ProbeRead;
      next_set           := SetOf(probe_issue.key);
      probe_compare      := probe_issue;
      probe_compare.read := true;
      ClearProbe(probe_issue);
      probe_wait         := 0;
      ClaimPort(port_busy);
    endif;
  endif;

  -- fill reread without probe
  if !port_busy & !scrubbing then
    found := false;
    for offset: Lane do
      chosen := (fill_turn + offset) % LANE_COUNT;
      if !found & fill_register[chosen].valid then
        found      := true;
        next_owner := FillRead;
        next_set   := SetOf(fill_register[chosen].key);
        fill_write := fill_register[chosen];
        ClearFill(fill_register[chosen]);
        fill_turn  := (chosen + 1) % LANE_COUNT;
        ClaimPort(port_busy);
      endif;
    endfor;
  endif;

  -- A lane whose fill register is still full drops its new fill.
  for index: Lane do
    action := (index = 0) ? first_action : second_action;
    if action = LaneFill then
      if !scrubbing & !fill_register[index].valid then
        fill_register[index].valid         := true;
        fill_register[index].key           := lane[index].key;
        fill_register[index].corners.key   := lane[index].key;
        fill_register[index].corners.stale := false;
      endif;
      ClearLane(index);
    endif;
  endfor;

  -- scrub step
  if scrubbing then
    if scrub_set = SET_COUNT - 1 then
      scrub_active := false;
      undefine scrub_set;
    else
      scrub_set := scrub_set + 1;
    endif;
  endif;

  -- macro outputs, unknown unless read
  read_owner := next_owner;
  if next_owner = NoRead then
    undefine read_set;
    undefine tag_output;
    undefine data_output;
  else
    read_set      := next_set;
    tag_output[0] := tag_macro[0][next_set];
    tag_output[1] := tag_macro[1][next_set];
    if next_owner = ProbeRead then
      for way: Way do
        data_output[way] := data_macro[way][next_set];
      endfor;
    else
      undefine data_output;
    endif;
  endif;
end;

-- A new request arrives after its block lookup, which pins its slot.
procedure Arrive(slot: Slot; ancestor: Ancestor);
begin
  probe_issue.valid        := true;
  probe_issue.key.slot     := slot;
  probe_issue.key.epoch    := slot_epoch[slot];
  probe_issue.key.ancestor := ancestor;
  undefine probe_issue.read;
end;

-- Block fetch gives an unpinned slot a new block.
procedure Refill(slot: Slot);
begin
  slot_epoch[slot] := (slot_epoch[slot] + 1) % EPOCH_COUNT;

  for way: Way do
    for set: Set do
      MarkStale(data_macro[way][set], slot);
    endfor;
  endfor;
  for index: Lane do
    if fill_register[index].valid then
      MarkStale(fill_register[index].corners, slot);
    endif;
  endfor;
  if fill_write.valid then
    MarkStale(fill_write.corners, slot);
  endif;

  if slot_epoch[slot] = 0 & !SKIP_WRAP_SCRUB then
    StartScrub();
  endif;
end;

procedure Happen(event: Event);
begin
  if event = Flush then
    StartScrub();
  elsif event = CoreReset then
    ResetCore();
  endif;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- Macro contents are unknown at power-up.
startstate "power-up reset"
begin
  undefine tag_macro;
  undefine data_macro;
  read_owner := NoRead;
  undefine read_set;
  undefine tag_output;
  undefine data_output;
  for set: Set do
    accepted_fills[set] := 0;
  endfor;
  for index: Lane do
    ClearFill(fill_register[index]);
  endfor;
  ClearFill(fill_write);
  disturbances := true;
  ResetCore();
end;

-- Flushes, resets and epoch wraps drop every fill, so the liveness check
-- looks for a drain after they stop.
rule "disturbances stop"
  disturbances
==>
begin
  disturbances := false;
end;

-- =============================================================================
-- Cycle rules
-- =============================================================================

function LanesAllowed(first_action: LaneAction; second_action: LaneAction): boolean;
begin
  return (first_action = LaneWalk | lane[0].walking)
       & (second_action = LaneWalk | lane[1].walking);
end;

-- A new request needs the issue register free after this cycle and a lane
-- free for its result.
function ArrivalAllowed(): boolean;
begin
  return InFlight() < LANE_COUNT
       & (!probe_issue.valid | scrub_active | !fill_write.valid);
end;

function EventAllowed(event: Event): boolean;
begin
  return event = NoEvent | disturbances;
end;

function RefillAllowed(slot: Slot): boolean;
begin
  return !SlotInFlight(slot)
       & (disturbances | slot_epoch[slot] != EPOCH_COUNT - 1);
end;

ruleset first_action: LaneAction; second_action: LaneAction; event: Event do

  rule "clock"
    LanesAllowed(first_action, second_action)
  & EventAllowed(event)
  ==>
  begin
    Pipeline(first_action, second_action);
    Happen(event);
  end;

endruleset;

ruleset first_action: LaneAction; second_action: LaneAction; event: Event;
        slot: Slot; ancestor: Ancestor do

  rule "clock with a new request"
    LanesAllowed(first_action, second_action)
  & EventAllowed(event)
  & ArrivalAllowed()
  ==>
  begin
    Pipeline(first_action, second_action);
    Arrive(slot, ancestor);
    Happen(event);
  end;

endruleset;

ruleset first_action: LaneAction; second_action: LaneAction; refill_slot: Refilled do

  rule "clock with a slot refill"
    LanesAllowed(first_action, second_action)
  & RefillAllowed(refill_slot)
  ==>
  begin
    Pipeline(first_action, second_action);
    Refill(refill_slot);
  end;

endruleset;

ruleset first_action: LaneAction; second_action: LaneAction; refill_slot: Refilled;
        slot: Slot; ancestor: Ancestor do

  rule "clock with a new request and a slot refill"
    LanesAllowed(first_action, second_action)
  & ArrivalAllowed()
  & RefillAllowed(refill_slot)
  & slot != refill_slot
  ==>
  begin
    Pipeline(first_action, second_action);
    Arrive(slot, ancestor);
    Refill(refill_slot);
  end;

endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "valid tags and corners agree"
  forall set: Set do
    forall way: Way do
      !isundefined(tag_macro[way / 2][set].way[way % 2].valid)
    & tag_macro[way / 2][set].way[way % 2].valid
      -> !isundefined(data_macro[way][set].stale)
       & SameKey(data_macro[way][set].key, tag_macro[way / 2][set].way[way % 2].key)
    endforall
  endforall;

invariant "a key is held once per set"
  forall set: Set do
    forall first: Way do
      forall second: Way do
        first != second
      & !isundefined(tag_macro[first / 2][set].way[first % 2].valid)
      & tag_macro[first / 2][set].way[first % 2].valid
      & tag_macro[second / 2][set].way[second % 2].valid
        -> !SameKey(tag_macro[first / 2][set].way[first % 2].key,
                    tag_macro[second / 2][set].way[second % 2].key)
      endforall
    endforall
  endforall;

invariant "replacement pointer counts accepted fills"
  forall set: Set do
    !isundefined(tag_macro[0][set].pointer)
    -> tag_macro[0][set].pointer = accepted_fills[set]
  endforall;

liveness "pipeline drains"
  disturbances
| (  !probe_issue.valid
   & !probe_compare.valid
   & !fill_write.valid
   & !scrub_active
   & forall index: Lane do
       !lane[index].walking & !fill_register[index].valid
     endforall);
