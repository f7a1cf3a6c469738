-- =============================================================================
-- ancestor_cache_two_lane.m     Ancestor cache with two lanes, per cycle
-- =============================================================================

const
  SET_COUNT           : 2;
  SLOT_COUNT          : 2;
  REFILLED_SLOTS      : 1;
  ANCESTOR_COUNT      : 1;
  EPOCH_COUNT         : 2;
  LANE_COUNT          : 2;
  LANE_MASKS          : 4;
  SKIP_WRAP_SCRUB     : false;
  SKIP_PRESENT_CHECK  : false;
  SPLIT_DATA_WRITE    : false;
  SKIP_FORWARD        : false;

type
  Set       : 0..SET_COUNT - 1;
  Slot      : 0..SLOT_COUNT - 1;
  Refilled  : 0..REFILLED_SLOTS - 1;
  Ancestor  : 0..ANCESTOR_COUNT - 1;
  Epoch     : 0..EPOCH_COUNT - 1;
  Lane      : 0..LANE_COUNT - 1;
  LaneMask  : 0..LANE_MASKS - 1;
  Word      : 0..1;
  Half      : 0..1;
  Way       : 0..3;

  ReadOwner : enum { NoRead, ProbeRead, FillRead };
  LaneState : enum { LaneIdle, LaneWalking };
  Event     : enum { NoEvent, Flush };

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

  Request : record
    valid : boolean;
    key   : Key;
  end;

  -- expect is a check only: the key was in the tags or in the fill in
  -- flight when the probe read the macros
  Compare : record
    valid   : boolean;
    read    : boolean;
    forward : boolean;
    expect  : boolean;
    key     : Key;
  end;

  LaneEntry : record
    state : LaneState;
    key   : Key;
  end;

  Fill : record
    valid   : boolean;
    key     : Key;
    corners : Corners;
  end;

  -- Key, data, set and epoch check of the granted fill, held until the
  -- next grant
  Held : record
    set     : Set;
    key     : Key;
    corners : Corners;
    stale   : boolean;
  end;

  Update : record
    valid   : boolean;
    set     : Set;
    way     : Way;
    word    : array[Word] of TagWord;
  end;

  LateData : record
    valid   : boolean;
    set     : Set;
    way     : Way;
    corners : Corners;
  end;

var
  tag_macro      : array[Word] of array[Set] of TagWord;
  data_macro     : array[Way] of array[Set] of Corners;
  read_owner     : ReadOwner;
  read_set       : Set;
  tag_output     : array[Word] of TagWord;
  data_output    : array[Way] of Corners;

  probe_request  : Request;
  compare        : Compare;
  lane           : array[Lane] of LaneEntry;
  fill_register  : array[Lane] of Fill;
  write_pending  : boolean;
  held           : Held;
  update         : Update;
  late_data      : LateData;

  scrub_active   : boolean;
  scrub_set      : Set;
  wrap_pending   : boolean;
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

function LaneBit(mask: LaneMask; index: Lane): boolean;
var value: 0..LANE_MASKS - 1;
begin
  value := mask;
  for bit: Lane do
    if bit < index then
      value := value / 2;
    endif;
  endfor;
  return value % 2 = 1;
end;

function LaneHoldsSlot(index: Lane; slot: Slot): boolean;
begin
  return lane[index].state != LaneIdle & lane[index].key.slot = slot;
end;

-- A slot stays pinned from its lookup until its lane has finished
function SlotInFlight(slot: Slot): boolean;
begin
  return (probe_request.valid & probe_request.key.slot = slot)
       | (compare.valid & compare.key.slot = slot)
       | exists index: Lane do LaneHoldsSlot(index, slot) endexists;
end;

function KeyInTags(key: Key): boolean;
var set: Set;
begin
  set := SetOf(key);
  return exists way: Way do
    !isundefined(tag_macro[way / 2][set].way[way % 2].valid)
  & tag_macro[way / 2][set].way[way % 2].valid
  & SameKey(tag_macro[way / 2][set].way[way % 2].key, key)
  endexists;
end;

procedure ClearRequest(var request: Request);
begin
  request.valid := false;
  undefine request.key;
end;

procedure ClearCompare(var stage: Compare);
begin
  stage.valid := false;
  undefine stage.read;
  undefine stage.forward;
  undefine stage.expect;
  undefine stage.key;
end;

procedure ClearLane(index: Lane);
begin
  lane[index].state := LaneIdle;
  undefine lane[index].key;
end;

procedure ClearFill(var fill: Fill);
begin
  fill.valid := false;
  undefine fill.key;
  undefine fill.corners;
end;

procedure ClearUpdate();
begin
  update.valid := false;
  undefine update.set;
  undefine update.way;
  undefine update.word;
end;

procedure ClearLate();
begin
  late_data.valid := false;
  undefine late_data.set;
  undefine late_data.way;
  undefine late_data.corners;
end;

procedure ClaimPort(var port_busy: boolean);
begin
  assert !port_busy "two accesses to a single-port macro in one cycle";
  port_busy := true;
end;

procedure MarkStale(var corners: Corners; slot: Slot);
begin
  if !isundefined(corners.key.slot) then
    if corners.key.slot = slot then
      corners.stale := true;
    endif;
  endif;
end;

procedure StartScrub();
begin
  scrub_active := true;
  scrub_set    := 0;
end;

procedure ResetCore();
begin
  ClearRequest(probe_request);
  ClearCompare(compare);
  for index: Lane do
    ClearLane(index);
    ClearFill(fill_register[index]);
  endfor;
  write_pending := false;
  undefine held;
  ClearUpdate();
  ClearLate();
  wrap_pending := false;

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

-- The set's other ways must come back as they are in the macro
procedure CheckOtherWays(set: Set; victim: Way; word: array[Word] of TagWord);
begin
  for way: Way do
    if way != victim then
      assert word[way / 2].way[way % 2].valid = tag_macro[way / 2][set].way[way % 2].valid
           & (!tag_macro[way / 2][set].way[way % 2].valid
              | SameKey(word[way / 2].way[way % 2].key, tag_macro[way / 2][set].way[way % 2].key))
             "fill rewrites another way's tag";
    endif;
  endfor;
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

procedure Pipeline(finishing: LaneMask; flush_now: boolean);
var scrubbing   : boolean;
    port_busy   : boolean;
    data_busy   : boolean;
    pending_now : boolean;
    update_now  : Update;
    late_now    : LateData;
    request_now : Request;
    compare_now : Compare;
    fill_now    : array[Lane] of Fill;
    wrap_now    : boolean;
    probe_valid : boolean;
    next_owner  : ReadOwner;
    next_set    : Set;
    set         : Set;
    victim      : Way;
    hit         : boolean;
    hit_way     : Way;
    forward     : boolean;
    present     : boolean;
    commit      : boolean;
    word        : array[Word] of TagWord;
    found       : boolean;
    keep_held   : boolean;
begin
  scrubbing   := scrub_active;
  pending_now := write_pending;
  update_now  := update;
  late_now    := late_data;
  request_now := probe_request;
  compare_now := compare;
  fill_now    := fill_register;
  wrap_now    := wrap_pending;
  port_busy   := false;
  data_busy   := false;
  next_owner  := NoRead;
  keep_held   := false;

  assert !(pending_now & compare_now.valid) "fill reread and probe compare share a read";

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
  endif;

  -- ===========================================================================
  -- Probe compare on the read of the cycle before
  -- ===========================================================================

  ClearCompare(compare);
  if compare_now.valid then
    hit := false;
    if compare_now.read then
      set := SetOf(compare_now.key);
      assert read_owner = ProbeRead & read_set = set "probe compare without its read";
      for way: Way do
        if tag_output[way / 2].way[way % 2].valid
         & SameKey(tag_output[way / 2].way[way % 2].key, compare_now.key) then
          assert !hit "probe hits two ways";
          hit     := true;
          hit_way := way;
        endif;
      endfor;
      if hit then
        assert !isundefined(data_output[hit_way].stale)
             & SameKey(data_output[hit_way].key, compare_now.key)
             & !data_output[hit_way].stale
               "probe hit returns corners of another key";
      endif;
    endif;

    -- the fill in flight, forwarded on its key
    forward := compare_now.forward & !SKIP_FORWARD;
    if forward then
      forward := SameKey(held.key, compare_now.key);
    endif;
    if forward then
      assert SameKey(held.corners.key, compare_now.key) & !held.corners.stale
             "forwarded corners of another key";
    endif;
    hit := hit | forward;

    assert !compare_now.expect | hit "probe of a held or in-flight key misses";

    -- A miss walks in the lowest free lane. A hit reads nothing more from
    -- the cache, so its lane is left out.
    if !hit then
      found := false;
      for index: Lane do
        if !found & lane[index].state = LaneIdle then
          found               := true;
          lane[index].state   := LaneWalking;
          lane[index].key     := compare_now.key;
        endif;
      endfor;
      assert found "no free lane for a probe miss";
    endif;
  endif;

  -- ===========================================================================
  -- Lanes that finish, a walk filling its parent
  -- ===========================================================================

  for index: Lane do
    if LaneBit(finishing, index) then
      assert lane[index].state = LaneWalking "idle lane finishes";
      if !fill_now[index].valid then
        fill_register[index].valid         := true;
        fill_register[index].key           := lane[index].key;
        fill_register[index].corners.key   := lane[index].key;
        fill_register[index].corners.stale := false;
      endif;
      ClearLane(index);
    endif;
  endfor;

  -- The dispatch head offers the probe while a lane is free for its result
  -- after this cycle's dispatch, and the cache always takes it.
  probe_valid := request_now.valid
               & exists index: Lane do lane[index].state = LaneIdle endexists;

  -- ===========================================================================
  -- Fill: tag reread result, registered update, update write
  -- ===========================================================================

  write_pending := false;
  if pending_now & !scrubbing then
    set := held.set;
    assert read_owner = FillRead & read_set = set "fill update without its reread";

    present := exists way: Way do
      tag_output[way / 2].way[way % 2].valid
    & SameKey(tag_output[way / 2].way[way % 2].key, held.key)
    endexists;
    if SKIP_PRESENT_CHECK then
      present := false;
    endif;
    commit := !held.stale & !present;

    if commit then
      word[0] := tag_output[0];
      word[1] := tag_output[1];
      victim  := tag_output[0].pointer;
      word[victim / 2].way[victim % 2].valid := true;
      word[victim / 2].way[victim % 2].key   := held.key;
      word[0].pointer                        := (victim + 1) % 4;
      update.valid := true;
      update.set   := set;
      update.way   := victim;
      update.word  := word;
    endif;
  endif;

  -- Tags and data are written together in a cycle without a probe. A scrub
  -- drops the update.
  if update_now.valid then
    if scrubbing then
      ClearUpdate();
    elsif !probe_valid then
      set := update_now.set;
      CheckOtherWays(set, update_now.way, update_now.word);
      tag_macro[0][set] := update_now.word[0];
      tag_macro[1][set] := update_now.word[1];
      ClaimPort(port_busy);
      if SPLIT_DATA_WRITE then
        late_data.valid   := true;
        late_data.set     := set;
        late_data.way     := update_now.way;
        late_data.corners := held.corners;
      else
        data_macro[update_now.way][set] := held.corners;
        ClaimPort(data_busy);
      endif;
      accepted_fills[set] := (accepted_fills[set] + 1) % 4;
      ClearUpdate();
    else
      keep_held := true;
    endif;
  endif;

  -- data a cycle after its tag, in a cycle without a probe (fault variant)
  if late_now.valid then
    if scrubbing then
      ClearLate();
    elsif !probe_valid then
      data_macro[late_now.way][late_now.set] := late_now.corners;
      ClaimPort(data_busy);
      ClearLate();
    endif;
  endif;

  -- ===========================================================================
  -- Probe issue
  -- ===========================================================================

  if probe_valid then
    compare.valid   := true;
    compare.read    := !scrubbing;
    compare.key     := request_now.key;
    compare.forward := false;
    compare.expect  := false;
    if !scrubbing then
      compare.expect := KeyInTags(request_now.key);
      if pending_now | update_now.valid then
        compare.forward := !held.stale;
        compare.expect  := compare.expect | (!held.stale & SameKey(held.key, request_now.key));
      endif;
    endif;
    if compare.forward then
      keep_held := true;
    endif;
    if !scrubbing then
      next_owner := ProbeRead;
      next_set   := SetOf(request_now.key);
      ClaimPort(port_busy);
      ClaimPort(data_busy);
    endif;
    ClearRequest(probe_request);
  endif;

  -- ===========================================================================
  -- Fill grant, lowest lane first, one fill in flight
  -- ===========================================================================

  if !pending_now & !update_now.valid & !late_now.valid & !probe_valid then
    found := false;
    for index: Lane do
      if !found & fill_now[index].valid then
        found := true;
        if !scrubbing then
          next_owner    := FillRead;
          next_set      := SetOf(fill_now[index].key);
          write_pending := true;
          held.set      := next_set;
          held.key      := fill_now[index].key;
          held.corners  := fill_now[index].corners;
          held.stale    := fill_now[index].key.epoch != slot_epoch[fill_now[index].key.slot];
          keep_held     := true;
          ClaimPort(port_busy);
        endif;
        ClearFill(fill_register[index]);
      endif;
    endfor;
  endif;

  if update.valid then
    keep_held := true;
  endif;
  if !keep_held then
    undefine held;
  endif;

  -- a scrub drops every waiting fill
  if scrubbing then
    for index: Lane do
      if fill_now[index].valid then
        ClearFill(fill_register[index]);
      endif;
    endfor;
  endif;

  -- scrub address, restarted by a flush or a wrap
  wrap_pending := false;
  if flush_now | (wrap_now & !SKIP_WRAP_SCRUB) then
    StartScrub();
  elsif scrubbing then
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

-- A new request reaches the probe stage after its block lookup, which pins
-- its slot. It waits upstream while the stage is full.
procedure Arrive(slot: Slot; ancestor: Ancestor);
begin
  if probe_request.valid then
    return;
  endif;
  probe_request.valid        := true;
  probe_request.key.slot     := slot;
  probe_request.key.epoch    := slot_epoch[slot];
  probe_request.key.ancestor := ancestor;
end;

-- Block fetch gives an unpinned slot a new block. The wrap reaches the
-- cache a cycle later.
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
  MarkStale(held.corners, slot);
  if late_data.valid then
    MarkStale(late_data.corners, slot);
  endif;

  wrap_pending := slot_epoch[slot] = 0;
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
  disturbances := true;
  ResetCore();
end;

-- Flushes, resets and epoch wraps drop fills, so the liveness check looks
-- for a drain after they stop.
rule "disturbances stop"
  disturbances
==>
begin
  disturbances := false;
end;

-- =============================================================================
-- Cycle rules
-- =============================================================================

function LanesAllowed(finishing: LaneMask): boolean;
begin
  return forall index: Lane do
    !LaneBit(finishing, index) | lane[index].state = LaneWalking
  endforall;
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

ruleset finishing: LaneMask; event: Event do

  rule "clock"
    LanesAllowed(finishing)
  & EventAllowed(event)
  ==>
  begin
    Pipeline(finishing, event = Flush);
  end;

endruleset;

ruleset finishing: LaneMask; event: Event;
        slot: Slot; ancestor: Ancestor do

  rule "clock with a new request"
    LanesAllowed(finishing)
  & EventAllowed(event)
  ==>
  begin
    Pipeline(finishing, event = Flush);
    Arrive(slot, ancestor);
  end;

endruleset;

ruleset finishing: LaneMask; refill_slot: Refilled do

  rule "clock with a slot refill"
    LanesAllowed(finishing)
  & RefillAllowed(refill_slot)
  ==>
  begin
    Pipeline(finishing, false);
    Refill(refill_slot);
  end;

endruleset;

ruleset finishing: LaneMask; refill_slot: Refilled;
        slot: Slot; ancestor: Ancestor do

  rule "clock with a new request and a slot refill"
    LanesAllowed(finishing)
  & RefillAllowed(refill_slot)
  & slot != refill_slot
  ==>
  begin
    Pipeline(finishing, false);
    Arrive(slot, ancestor);
    Refill(refill_slot);
  end;

endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

-- A core reset can leave tags whose data write it dropped, so the check
-- waits for the scrub.
invariant "valid tags and corners agree"
  scrub_active
| late_data.valid
| forall set: Set do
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
| (  !probe_request.valid
   & !compare.valid
   & !write_pending
   & !update.valid
   & !late_data.valid
   & !scrub_active
   & forall index: Lane do
       lane[index].state = LaneIdle & !fill_register[index].valid
     endforall);
