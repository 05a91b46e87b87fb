-- Lane lookup pipeline, L5 to L6

const
  SLOTS : 8;
  BRICKS : 9;
  SAMPLE_BRICKS : 1;
  FILL_BEATS : 2;
  QUEUE_DEPTH : 2;
  SEQ_COUNT : 8;

  ECO : false;
  MASK_CLAIMED_VICTIM : true;
  SKIP_WHEN_NO_VICTIM : true;
  PIN_YOUNGER_REPLAY : false;
  CHECK_LIVENESS : true;

type
  slot_t : 0..SLOTS-1;
  brick_t : 0..BRICKS-1;
  beat_t : 0..FILL_BEATS-1;
  seq_t : 0..SEQ_COUNT-1;
  queue_t : 0..QUEUE_DEPTH;
  slot_state_t : enum { INVALID, PENDING, VALID };
  fill_mode_t : enum { NO_FILL, INSTALL, IGNORE, SKIP };

  brick_set_t : array [brick_t] of boolean;
  slot_set_t : array [slot_t] of boolean;
  slot_map_t : array [brick_t] of slot_t;
  brick_map_t : array [brick_t] of brick_t;

  sample_t : record
    valid : boolean;
    picked : boolean;
    seq : seq_t;
    bricks : brick_set_t;
  end;

  read_sample_t : record
    valid : boolean;
    seq : seq_t;
    slot : slot_map_t;
  end;

  cache_slot_t : record
    state : slot_state_t;
    tag : brick_t;
    data : brick_t;
    complete : boolean;
  end;

  lookup_t : record
    hit : boolean;
    slots : slot_set_t;
    slot : slot_map_t;
  end;

var
  cache : array [slot_t] of cache_slot_t;
  victim_pointer : slot_t;

  fill_mode : fill_mode_t;
  fill_brick : brick_t;
  fill_beat : beat_t;
  fill_slot : slot_t;

  credits : queue_t;
  credit_return : boolean;
  queue : queue_t;
  l4 : sample_t;
  l5 : sample_t;
  replay : array [0..1] of sample_t;
  relook : boolean;
  hit_pin : slot_set_t;
  install_pin : slot_set_t;
  younger_pin : slot_set_t;
  l6 : read_sample_t;
  next_in : seq_t;

-- Empty a sample register
procedure clear_sample(var s : sample_t);
begin
  s.valid := false;
  undefine s.picked;
  undefine s.seq;
  undefine s.bricks;
end;

procedure clear_slots(var set : slot_set_t);
begin
  for s : slot_t do
    set[s] := false;
  end;
end;

-- Compare every brick of a sample with the VALID tags
function lookup(sample : sample_t; claiming : boolean; claimed : slot_t) : lookup_t;
var
  result : lookup_t;
  found : boolean;
begin
  result.hit := true;
  clear_slots(result.slots);
  undefine result.slot;
  for b : brick_t do
    if sample.bricks[b] then
      found := false;
      for s : slot_t do
        if !found & cache[s].state = VALID then
          if cache[s].tag = b & !(MASK_CLAIMED_VICTIM & claiming & s = claimed) then
            found := true;
            result.slot[b] := s;
            result.slots[s] := true;
          end;
        end;
      end;
      if !found then
        result.hit := false;
      end;
    end;
  end;
  return result;
end;

procedure renumber(var s : sample_t);
begin
  if s.valid then
    s.seq := s.seq - 1;
  end;
end;

procedure move_to_l6(sample : sample_t; look : lookup_t);
begin
  l6.valid := true;
  l6.seq := sample.seq;
  l6.slot := look.slot;
end;

-- Rename the bricks in order of first use
--
-- Brick numbers carry no meaning, so every state is renamed to one
-- representative. This does the work of a scalarset at a fraction of the
-- cost of rumur's own symmetry reduction on this model.
procedure name_brick(b : brick_t; var map : brick_map_t; var count : 0..BRICKS);
begin
  if isundefined(map[b]) then
    map[b] := count;
    count := count + 1;
  end;
end;

procedure rename_set(var set : brick_set_t; map : brick_map_t);
var
  old : brick_set_t;
begin
  old := set;
  for b : brick_t do
    set[map[b]] := old[b];
  end;
end;

procedure rename_bricks();
var
  map : brick_map_t;
  count : 0..BRICKS;
  old : slot_map_t;
begin
  undefine map;
  count := 0;

  -- number the tags first, then the fill and the samples
  for s : slot_t do
    if cache[s].state != INVALID then
      name_brick(cache[s].tag, map, count);
      name_brick(cache[s].data, map, count);
    end;
  end;
  if !isundefined(fill_brick) then
    name_brick(fill_brick, map, count);
  end;
  for b : brick_t do
    if l6.valid then
      if !isundefined(l6.slot[b]) then
        name_brick(b, map, count);
      end;
    end;
  end;
  for b : brick_t do
    if replay[0].valid then if replay[0].picked then if replay[0].bricks[b] then name_brick(b, map, count); end; end; end;
  end;
  for b : brick_t do
    if replay[1].valid then if replay[1].picked then if replay[1].bricks[b] then name_brick(b, map, count); end; end; end;
  end;
  for b : brick_t do
    if l5.valid then if l5.picked then if l5.bricks[b] then name_brick(b, map, count); end; end; end;
  end;
  for b : brick_t do
    name_brick(b, map, count);
  end;

  -- apply the new names
  for s : slot_t do
    if cache[s].state != INVALID then
      cache[s].tag := map[cache[s].tag];
      cache[s].data := map[cache[s].data];
    end;
  end;
  if !isundefined(fill_brick) then
    fill_brick := map[fill_brick];
  end;
  if l6.valid then
    old := l6.slot;
    undefine l6.slot;
    for b : brick_t do
      if !isundefined(old[b]) then
        l6.slot[map[b]] := old[b];
      end;
    end;
  end;
  if replay[0].valid then if replay[0].picked then rename_set(replay[0].bricks, map); end; end;
  if replay[1].valid then if replay[1].picked then rename_set(replay[1].bricks, map); end; end;
  if l5.valid then if l5.picked then rename_set(l5.bricks, map); end; end;
end;

-- One clock cycle of L4 to L6 with this cycle's fill beat
procedure cycle(first_beat : boolean; next_beat : boolean; bc : boolean; ready : boolean);
var
  stall : boolean;
  waiting : boolean;
  held : boolean;
  claiming : boolean;
  claimed : slot_t;
  new_install_pin : boolean;
  writing : boolean;
  written : slot_t;
  last : boolean;
  skipped : boolean;
  pinned : slot_set_t;
  l6_reads_written : boolean;
  bank_stall : boolean;
  l6_leaves : boolean;
  l6_free : boolean;
  l5_free : boolean;
  look : lookup_t;
  head_left : boolean;
  found : boolean;
  v : slot_t;
begin
  head_left := false;
  stall := replay[0].valid;
  waiting := replay[0].valid;
  claiming := false;
  claimed := 0;
  new_install_pin := false;
  writing := false;
  written := 0;
  last := false;
  skipped := false;

  -- return the queue credit freed last cycle
  if credit_return then
    credits := credits + 1;
    credit_return := false;
  end;

  -- collect the pins of the oldest waiting sample and the L6 sample
  for s : slot_t do
    pinned[s] := waiting & (hit_pin[s] | install_pin[s] | younger_pin[s]);
  end;
  if l6.valid then
    for b : brick_t do
      if !isundefined(l6.slot[b]) then
        pinned[l6.slot[b]] := true;
      end;
    end;
  end;

  -- choose a victim at the first beat
  if first_beat then
    held := false;
    for s : slot_t do
      if cache[s].state != INVALID then
        if cache[s].tag = fill_brick then
          held := true;
        end;
      end;
    end;
    if held then
      fill_mode := IGNORE;
    else
      found := false;
      for i := 0 to SLOTS - 1 do
        v := (victim_pointer + i) % SLOTS;
        if !found & cache[v].state != PENDING & !pinned[v] then
          found := true;
          claimed := v;
        end;
      end;
      -- force the install, as the superseded rule did
      if !found & !SKIP_WHEN_NO_VICTIM & waiting then
        if replay[0].bricks[fill_brick] then
          for i := 0 to SLOTS - 1 do
            v := (victim_pointer + i) % SLOTS;
            if !found & cache[v].state != PENDING then
              found := true;
              claimed := v;
            end;
          end;
        end;
      end;
      if found then
        claiming := true;
        fill_mode := INSTALL;
        fill_slot := claimed;
        victim_pointer := (claimed + 1) % SLOTS;
        if waiting then
          new_install_pin := replay[0].bricks[fill_brick];
        end;
      else
        fill_mode := SKIP;
        skipped := true;

        -- only the L6 sample can leave the oldest waiting sample without a victim
        if waiting then
          assert !(replay[0].bricks[fill_brick] & !l6.valid)
            "fill for the oldest waiting sample skipped with L6 empty";
        end;
      end;
    end;
    fill_beat := 0;
  end;

  -- find the slot that this beat writes
  if next_beat then
    fill_beat := fill_beat + 1;
  end;
  if first_beat | next_beat then
    last := fill_beat = FILL_BEATS - 1;
    if fill_mode = INSTALL then
      writing := true;
      written := fill_slot;
    end;
  end;

  -- stall the bank reads
  l6_reads_written := false;
  if writing & l6.valid then
    for b : brick_t do
      if !isundefined(l6.slot[b]) then
        if l6.slot[b] = written then
          l6_reads_written := true;
        end;
      end;
    end;
  end;
  assert !l6_reads_written "slot written while the L6 sample has still to read it";
  if ECO then
    assert !l6_reads_written "ECO stall condition true";
    bank_stall := l6_reads_written;
  else
    bank_stall := writing;
  end;

  -- read the banks in L6
  l6_leaves := l6.valid & !bank_stall & ready;
  if l6_leaves then
    for b : brick_t do
      if !isundefined(l6.slot[b]) then
        assert cache[l6.slot[b]].state != INVALID "sample read an INVALID slot";
        assert cache[l6.slot[b]].data = b & cache[l6.slot[b]].complete
          "sample read a brick other than the one its tag named";
      end;
    end;
    assert l6.seq = 0 "samples left out of order";
    l6.valid := false;
    undefine l6.seq;
    undefine l6.slot;
  end;
  l6_free := !l6.valid;

  -- renumber so that the next sample to leave is always 0
  if l6_leaves then
    renumber(l4);
    renumber(l5);
    renumber(replay[0]);
    renumber(replay[1]);
    next_in := next_in - 1;
  end;

  -- look up in L5, from the replay buffer first
  l5_free := !l5.valid;
  if !bank_stall then
    if stall then
      if l5.valid then
        -- park the follower behind the missed sample
        assert !replay[1].valid "replay buffer overflow";
        if PIN_YOUNGER_REPLAY then
          look := lookup(l5, claiming, claimed);
          younger_pin := look.slots;
        end;
        replay[1] := l5;
        clear_sample(l5);
        l5_free := true;
      elsif relook & l6_free then
        look := lookup(replay[0], claiming, claimed);
        if look.hit then
          assert !(writing & look.slots[written]) "slot written in the cycle in which a sample hit it";
          move_to_l6(replay[0], look);
          l6_free := false;
          head_left := true;
          replay[0] := replay[1];
          clear_sample(replay[1]);
          relook := replay[0].valid;
          clear_slots(hit_pin);
          clear_slots(install_pin);
          clear_slots(younger_pin);
        else
          hit_pin := look.slots;
          clear_slots(install_pin);
          relook := false;
        end;
      end;
    elsif l5.valid then
      look := lookup(l5, claiming, claimed);
      if look.hit then
        if l6_free then
          assert !(writing & look.slots[written]) "slot written in the cycle in which a sample hit it";
          move_to_l6(l5, look);
          l6_free := false;
          clear_sample(l5);
          l5_free := true;
        end;
      else
        replay[0] := l5;
        clear_sample(l5);
        l5_free := true;
        hit_pin := look.slots;
        clear_slots(install_pin);
        relook := false;
      end;
    end;
  end;

  -- pin the slot installed for the oldest waiting sample
  if new_install_pin & !head_left then
    install_pin[claimed] := true;
  end;

  -- look the oldest waiting sample up again after a fill or a release
  if replay[0].valid & (last | skipped | l6_leaves) then
    relook := true;
  end;

  -- write the fill beat
  if claiming then
    cache[claimed].state := PENDING;
    cache[claimed].tag := fill_brick;
    cache[claimed].data := fill_brick;
    cache[claimed].complete := false;
  end;
  if last then
    if writing then
      cache[written].state := VALID;
      cache[written].complete := true;
    end;
    fill_mode := NO_FILL;
    undefine fill_brick;
    undefine fill_beat;
    undefine fill_slot;
  end;

  -- advance L4 and the queue while the stall is clear
  if !stall & l5_free & l4.valid then
    l5 := l4;
    clear_sample(l4);
  end;
  if !stall & !l4.valid & queue > 0 then
    l4.valid := true;
    l4.picked := false;
    l4.seq := next_in;
    next_in := next_in + 1;
    queue := queue - 1;
    credit_return := true;
  end;

  -- take a broadcast against a credit
  if bc then
    assert queue < QUEUE_DEPTH "input queue overflow";
    credits := credits - 1;
    queue := queue + 1;
  end;

  rename_bricks();
end;

startstate
begin
  for s : slot_t do
    cache[s].state := INVALID;
    undefine cache[s].tag;
    undefine cache[s].data;
    undefine cache[s].complete;
  end;
  victim_pointer := 0;
  fill_mode := NO_FILL;
  undefine fill_brick;
  undefine fill_beat;
  undefine fill_slot;
  credits := QUEUE_DEPTH;
  credit_return := false;
  queue := 0;
  clear_sample(l4);
  clear_sample(l5);
  clear_sample(replay[0]);
  clear_sample(replay[1]);
  relook := false;
  clear_slots(hit_pin);
  clear_slots(install_pin);
  clear_slots(younger_pin);
  l6.valid := false;
  undefine l6.seq;
  undefine l6.slot;
  next_in := 0;
end;

-- Count the bricks in use, numbered from 0 after renaming
function bricks_in_use() : 0..BRICKS;
var
  top : 0..BRICKS;
begin
  top := 0;
  for s : slot_t do
    if cache[s].state != INVALID then
      if cache[s].tag + 1 > top then top := cache[s].tag + 1; end;
    end;
  end;
  if !isundefined(fill_brick) then
    if fill_brick + 1 > top then top := fill_brick + 1; end;
  end;
  for b : brick_t do
    if l6.valid then if !isundefined(l6.slot[b]) then if b + 1 > top then top := b + 1; end; end; end;
    if replay[0].valid then if replay[0].picked then if replay[0].bricks[b] & b + 1 > top then top := b + 1; end; end; end;
    if replay[1].valid then if replay[1].picked then if replay[1].bricks[b] & b + 1 > top then top := b + 1; end; end; end;
    if l5.valid then if l5.picked then if l5.bricks[b] & b + 1 > top then top := b + 1; end; end; end;
  end;
  return top;
end;

-- Pick the bricks of a sample just before its first lookup
function pick_due() : boolean;
begin
  if replay[0].valid then
    if !replay[0].picked then
      return true;
    end;
    return PIN_YOUNGER_REPLAY & l5.valid & !l5.picked;
  end;
  return l5.valid & !l5.picked;
end;

procedure pick(var sample : sample_t; x : brick_t; y : brick_t);
begin
  for b : brick_t do
    if SAMPLE_BRICKS <= 2 then
      sample.bricks[b] := b = x | b = y;
    else
      sample.bricks[b] := !(b = x | b = y);
    end;
  end;
  sample.picked := true;
end;

ruleset x : brick_t; y : brick_t do
  rule "pick bricks"
    pick_due() & x <= bricks_in_use() & y <= bricks_in_use() + 1
    & ((SAMPLE_BRICKS = 2 | SAMPLE_BRICKS = BRICKS - 2) -> x < y)
               & ((SAMPLE_BRICKS = 1 | SAMPLE_BRICKS = BRICKS - 1) -> x = y)
  ==>
  begin
    if replay[0].valid & !replay[0].picked then
      pick(replay[0], x, y);
    else
      pick(l5, x, y);
    end;
    rename_bricks();
  end;
end;

-- Clock with every mix of fill beat, broadcast and collector back-pressure
ruleset bc : boolean; ready : boolean do
  rule "cycle, no fill beat"
    !pick_due() & (bc -> credits > 0) & (!ready -> l6.valid)
  ==>
    cycle(false, false, bc, ready);
  end;

  rule "cycle, next fill beat"
    !pick_due() & fill_mode != NO_FILL & (bc -> credits > 0) & (!ready -> l6.valid)
  ==>
    cycle(false, true, bc, ready);
  end;

  ruleset b : brick_t do
    rule "cycle, first fill beat"
      !pick_due() & fill_mode = NO_FILL & b <= bricks_in_use()
      & (bc -> credits > 0) & (!ready -> l6.valid)
    ==>
    begin
      fill_brick := b;
      cycle(true, false, bc, ready);
    end;
  end;
end;

invariant "a VALID slot holds the brick of its tag"
  forall s : slot_t do
    cache[s].state = VALID -> (cache[s].data = cache[s].tag & cache[s].complete)
  end;

invariant "credits match the free queue entries"
  credits + queue + (credit_return ? 1 : 0) = QUEUE_DEPTH;

liveness "the oldest waiting sample is served"
  !CHECK_LIVENESS | !replay[0].valid;
