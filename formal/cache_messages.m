-- Brick cache messages between lanes, arbiter and fill port

const
  LANES : 2;
  SLOTS : 1;
  BRICKS : 2;
  REQUEST_CREDITS : 2;
  MAX_OUTSTANDING : 2;
  FILL_BEATS : 2;

  WAIT_FOR_ARBITER : true;

type
  lane_t : 0..LANES-1;
  slot_t : 0..SLOTS-1;
  brick_t : 0..BRICKS-1;
  entry_t : 0..MAX_OUTSTANDING-1;
  held_t : 0..MAX_OUTSTANDING;
  credit_t : 0..REQUEST_CREDITS;
  request_t : 0..REQUEST_CREDITS-1;
  beat_t : 0..FILL_BEATS-1;
  written_t : 0..FILL_BEATS;
  volume_t : 0..1;
  slot_state_t : enum { INVALID, PENDING, VALID };
  fill_mode_t : enum { NO_FILL, INSTALL, IGNORE, SKIP };

  brick_set_t : array [brick_t] of boolean;
  slot_set_t : array [slot_t] of boolean;

  cache_slot_t : record
    state : slot_state_t;
    tag : brick_t;
    owner : entry_t;
    data_brick : brick_t;
    data_volume : volume_t;
    written : written_t;
  end;

  lane_state_t : record
    waiting : boolean;
    bricks : brick_set_t;
    relook : boolean;
    hit_pin : slot_set_t;
    install_pin : slot_set_t;
    to_request : brick_set_t;
    credits : credit_t;
    requests : array [request_t] of brick_t;
    request_count : credit_t;
    cache : array [slot_t] of cache_slot_t;
    victim_pointer : slot_t;
    fill_mode : fill_mode_t;
    fill_slot : slot_t;
    fill_beat : beat_t;
  end;

  held_brick_t : record
    brick : brick_t;
    issued : boolean;
    volume : volume_t;
  end;

var
  lanes : array [lane_t] of lane_state_t;
  held : array [entry_t] of held_brick_t;
  held_head : entry_t;
  held_count : held_t;
  grant_pointer : lane_t;
  r_beat : beat_t;
  volume : volume_t;
  changing : boolean;

function entry_at(i : held_t) : entry_t;
begin
  return (held_head + i) % MAX_OUTSTANDING;
end;

function lane_idle(l : lane_t) : boolean;
begin
  return !lanes[l].waiting & lanes[l].request_count = 0
         & forall b : brick_t do !lanes[l].to_request[b] end;
end;

procedure clear_slots(var set : slot_set_t);
begin
  for s : slot_t do
    set[s] := false;
  end;
end;

procedure invalidate_slot(var slot : cache_slot_t);
begin
  slot.state := INVALID;
  undefine slot.tag;
  undefine slot.owner;
  undefine slot.data_brick;
  undefine slot.data_volume;
  undefine slot.written;
end;

procedure end_sample(var lane : lane_state_t);
begin
  lane.waiting := false;
  undefine lane.bricks;
  lane.relook := false;
  clear_slots(lane.hit_pin);
  clear_slots(lane.install_pin);
  for b : brick_t do
    lane.to_request[b] := false;
  end;
end;

-- Take one fill beat in one lane
procedure fill_beat(l : lane_t; e : entry_t; b : brick_t; beat : beat_t; data_volume : volume_t);
var
  held_here : boolean;
  found : boolean;
  v : slot_t;
  s : slot_t;
begin
  alias lane : lanes[l] do

  if beat = 0 then
    assert lane.fill_mode = NO_FILL "first beat while a fill is in progress";
    held_here := false;
    for i : slot_t do
      if lane.cache[i].state != INVALID then
        if lane.cache[i].tag = b then
          held_here := true;
        end;
      end;
    end;

    -- choose a victim that is neither PENDING nor pinned
    found := false;
    if !held_here then
      for i := 0 to SLOTS - 1 do
        v := (lane.victim_pointer + i) % SLOTS;
        if !found & lane.cache[v].state != PENDING
           & !(lane.waiting & (lane.hit_pin[v] | lane.install_pin[v])) then
          found := true;
          s := v;
        end;
      end;
    end;

    if held_here then
      lane.fill_mode := IGNORE;
    elsif found then
      lane.fill_mode := INSTALL;
      lane.fill_slot := s;
      lane.victim_pointer := (s + 1) % SLOTS;
      lane.cache[s].state := PENDING;
      lane.cache[s].tag := b;
      lane.cache[s].owner := e;
      lane.cache[s].data_brick := b;
      lane.cache[s].data_volume := data_volume;
      lane.cache[s].written := 1;
      if lane.waiting then
        if lane.bricks[b] then
          lane.install_pin[s] := true;
        end;
      end;
    else
      lane.fill_mode := SKIP;
    end;
    lane.fill_beat := 0;
  else
    assert lane.fill_mode != NO_FILL "fill beat without its first beat";
    assert lane.fill_beat + 1 = beat "fill beats out of order";
    lane.fill_beat := beat;
    if lane.fill_mode = INSTALL then
      s := lane.fill_slot;
      assert lane.cache[s].state = PENDING & lane.cache[s].owner = e
        "slot written by a fill that did not claim it";
      lane.cache[s].data_brick := b;
      lane.cache[s].data_volume := data_volume;
      lane.cache[s].written := lane.cache[s].written + 1;
    end;
  end;

  -- finish the fill and look the waiting sample up again
  if beat = FILL_BEATS - 1 then
    if lane.fill_mode = INSTALL then
      s := lane.fill_slot;
      lane.cache[s].state := VALID;
      undefine lane.cache[s].owner;
    end;
    lane.fill_mode := NO_FILL;
    undefine lane.fill_slot;
    undefine lane.fill_beat;
    if lane.waiting then
      lane.relook := true;
    end;
  end;

  endalias;
end;

startstate
begin
  for l : lane_t do
    end_sample(lanes[l]);
    for b : brick_t do
      lanes[l].to_request[b] := false;
    end;
    lanes[l].credits := REQUEST_CREDITS;
    undefine lanes[l].requests;
    lanes[l].request_count := 0;
    for s : slot_t do
      invalidate_slot(lanes[l].cache[s]);
    end;
    lanes[l].victim_pointer := 0;
    lanes[l].fill_mode := NO_FILL;
    undefine lanes[l].fill_slot;
    undefine lanes[l].fill_beat;
  end;
  undefine held;
  held_head := 0;
  held_count := 0;
  grant_pointer := LANES - 1;
  r_beat := 0;
  volume := 0;
  changing := false;
end;

-- Start a sample that needs one brick, or two when a lane has two slots
ruleset l : lane_t; x : brick_t; y : brick_t do
  rule "sample arrives"
    !lanes[l].waiting & !changing & x <= y & (SLOTS = 1 -> x = y)
  ==>
  begin
    lanes[l].waiting := true;
    for b : brick_t do
      lanes[l].bricks[b] := b = x | b = y;
    end;
    lanes[l].relook := true;
  end;
end;

-- Look the waiting sample up and read it when every brick hits
ruleset l : lane_t do
  rule "lookup"
    lanes[l].waiting & lanes[l].relook
  ==>
  var
    hit : boolean;
    found : boolean;
  begin
    alias lane : lanes[l] do
    hit := true;
    clear_slots(lane.hit_pin);
    clear_slots(lane.install_pin);
    for b : brick_t do
      lane.to_request[b] := false;
      if lane.bricks[b] then
        found := false;
        for s : slot_t do
          if !found & lane.cache[s].state = VALID then
            if lane.cache[s].tag = b then
              found := true;
              lane.hit_pin[s] := true;
              assert lane.cache[s].data_brick = b & lane.cache[s].data_volume = volume
                     & lane.cache[s].written = FILL_BEATS
                "sample read a brick other than its tag names";
            end;
          end;
        end;
        if !found then
          hit := false;
          lane.to_request[b] := true;
        end;
      end;
    end;
    lane.relook := false;
    if hit then
      end_sample(lane);
    end;
    endalias;
  end;
end;

-- Send a request against a credit
ruleset l : lane_t; b : brick_t do
  rule "request"
    lanes[l].to_request[b] & lanes[l].credits > 0
  ==>
  begin
    alias lane : lanes[l] do
    lane.to_request[b] := false;
    lane.credits := lane.credits - 1;
    lane.requests[lane.request_count] := b;
    lane.request_count := lane.request_count + 1;
    endalias;
  end;
end;

-- Take the next lane's request in round-robin order
ruleset l : lane_t do
  rule "arbiter takes a request"
    lanes[l].request_count > 0 & held_count < MAX_OUTSTANDING
    & forall i : 1..LANES-1 do
        i < (l + LANES - grant_pointer) % LANES
        -> lanes[(grant_pointer + i) % LANES].request_count = 0
      end
  ==>
  var
    b : brick_t;
    merged : boolean;
  begin
    alias lane : lanes[l] do
    b := lane.requests[0];
    for i : request_t do
      if i + 1 < lane.request_count then
        lane.requests[i] := lane.requests[i + 1];
      end;
    end;
    lane.request_count := lane.request_count - 1;
    undefine lane.requests[lane.request_count];
    assert lane.credits < REQUEST_CREDITS "credit returned to a full lane";
    lane.credits := lane.credits + 1;
    grant_pointer := l;

    -- drop a request for a brick already held
    merged := false;
    for i := 0 to MAX_OUTSTANDING - 1 do
      if i < held_count then
        if held[entry_at(i)].brick = b then
          merged := true;
        end;
      end;
    end;
    if !merged then
      held[entry_at(held_count)].brick := b;
      held[entry_at(held_count)].issued := false;
      held_count := held_count + 1;
    end;
    endalias;
  end;
end;

-- Send the AR burst of the oldest held brick without one
ruleset i : entry_t do
  rule "AR burst"
    i < held_count & !held[entry_at(i)].issued
    & forall j : entry_t do j < i -> held[entry_at(j)].issued end
  ==>
  begin
    held[entry_at(i)].issued := true;
    held[entry_at(i)].volume := volume;
  end;
end;

-- Return the next beat of the oldest burst and broadcast it
rule "R beat"
  held_count > 0 & held[held_head].issued
==>
var
  e : entry_t;
begin
  e := held_head;
  for l : lane_t do
    fill_beat(l, e, held[e].brick, r_beat, held[e].volume);
  end;
  if r_beat = FILL_BEATS - 1 then
    undefine held[e];
    held_head := (held_head + 1) % MAX_OUTSTANDING;
    held_count := held_count - 1;
    r_beat := 0;
  else
    r_beat := r_beat + 1;
  end;
end;

rule "volume descriptor"
  !changing
==>
begin
  changing := true;
end;

-- Invalidate every lane once the lanes and the arbiter have drained
rule "invalidate"
  changing & r_beat = 0
  & (WAIT_FOR_ARBITER -> held_count = 0)
  & forall l : lane_t do lane_idle(l) end
==>
begin
  for l : lane_t do
    assert lanes[l].fill_mode = NO_FILL "invalidate during a fill";
    for s : slot_t do
      invalidate_slot(lanes[l].cache[s]);
    end;
  end;
  volume := 1 - volume;
  changing := false;
end;

invariant "a VALID slot holds the brick of its tag, of the current volume"
  forall l : lane_t do forall s : slot_t do
    lanes[l].cache[s].state = VALID
    -> (lanes[l].cache[s].data_brick = lanes[l].cache[s].tag
        & lanes[l].cache[s].data_volume = volume
        & lanes[l].cache[s].written = FILL_BEATS)
  end end;

invariant "a PENDING slot is owned by the held burst of its brick"
  forall l : lane_t do forall s : slot_t do
    lanes[l].cache[s].state = PENDING
    -> (held_count > 0 & lanes[l].cache[s].owner = held_head
        & held[held_head].brick = lanes[l].cache[s].tag)
  end end;

invariant "at most MAX_OUTSTANDING bricks are held, each once"
  forall i : entry_t do forall j : entry_t do
    (i < j & j < held_count) -> held[entry_at(i)].brick != held[entry_at(j)].brick
  end end;

liveness "every waiting sample is served"
  forall l : lane_t do !lanes[l].waiting end;
