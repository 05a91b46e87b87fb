-- Lane lookup pipeline, L5 to L7

const
  SLOTS : 8;
  BRICKS : 9;
  SAMPLE_BRICKS : 1;
  FILL_BEATS : 2;
  QUEUE_DEPTH : 2;
  SEQ_COUNT : 8;

  ECO : false;
  MASK_FIRST_BEAT_VICTIM : true;
  KEEP_PENDING_FILL_PINS : true;
  CHECK_SKIP_REPEAT : false;
  SKIP_WHEN_NO_VICTIM : true;
  PIN_YOUNGER_REPLAY : false;
  CHECK_LIVENESS : true;
  FULL_AT_START : false;
  CHECK_MASK_REPEAT : false;
  PIN_FOUND_BRICKS : false;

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
  victim_found : boolean;
  victim : slot_t;

  fill_mode : fill_mode_t;
  fill_beat : beat_t;
  fill_slot : slot_t;

  credits : queue_t;
  credit_return : boolean;
  queue : queue_t;
  l5 : sample_t;
  l6 : sample_t;
  replay : array [0..1] of sample_t;
  relook : boolean;
  hit_pin : slot_set_t;
  install_pin : slot_set_t;
  younger_pin : slot_set_t;
  kept : brick_set_t;
  skipped : boolean;
  looked : boolean;
  masked_miss : boolean;
  l7 : read_sample_t;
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

procedure clear_bricks(var set : brick_set_t);
begin
  for b : brick_t do
    set[b] := false;
  end;
end;

-- Compare every brick of a sample with the tags of the VALID slots, less the
-- masked victim
function lookup(sample : sample_t; masking : boolean; masked : slot_t) : lookup_t;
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
        if !found & cache[s].state = VALID & cache[s].tag = b & !(masking & s = masked) then
          found := true;
          result.slot[b] := s;
          result.slots[s] := true;
        end;
      end;
      if !found then
        result.hit := false;
      end;
    end;
  end;
  return result;
end;

-- Whether the mask alone made a lookup miss one of the sample's bricks
function missed_by_mask(sample : sample_t; look : lookup_t; masking : boolean; masked : slot_t) : boolean;
begin
  if !masking then
    return false;
  end;
  for b : brick_t do
    if sample.bricks[b] & isundefined(look.slot[b]) then
      if cache[masked].state = VALID & cache[masked].tag = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Add the bricks that a lookup found
procedure keep_found(var set : brick_set_t; look : lookup_t);
begin
  for b : brick_t do
    if !isundefined(look.slot[b]) then
      set[b] := true;
    end;
  end;
end;

-- Collect the slots pinned by the oldest waiting sample and the L7 sample
function pins() : slot_set_t;
var
  pinned : slot_set_t;
begin
  for s : slot_t do
    pinned[s] := replay[0].valid & (hit_pin[s] | install_pin[s] | younger_pin[s]);
  end;
  if l7.valid then
    for b : brick_t do
      if !isundefined(l7.slot[b]) then
        pinned[l7.slot[b]] := true;
      end;
    end;
  end;
  -- every VALID slot of the waiting sample's bricks, the proposed fix
  if PIN_FOUND_BRICKS & replay[0].valid then
    if replay[0].picked then
      for s : slot_t do
        if cache[s].state = VALID then
          if replay[0].bricks[cache[s].tag] then
            pinned[s] := true;
          end;
        end;
      end;
    end;
  end;
  return pinned;
end;

-- Choose the victim for the next cycle and register it
--
-- The RTL leaves a claim of this cycle out, since its first beats are a fill
-- apart. Here a first beat can follow in the next cycle, so the choice is made
-- from the next states, claim included.
procedure register_victim();
var
  pinned : slot_set_t;
  v : slot_t;
begin
  pinned := pins();
  victim_found := false;
  victim := 0;
  for i := 0 to SLOTS - 1 do
    v := (victim_pointer + i) % SLOTS;
    if !victim_found & cache[v].state != PENDING & !pinned[v] then
      victim_found := true;
      victim := v;
    end;
  end;
end;

procedure renumber(var s : sample_t);
begin
  if s.valid then
    s.seq := s.seq - 1;
  end;
end;

procedure move_to_l7(sample : sample_t; look : lookup_t);
begin
  l7.valid := true;
  l7.seq := sample.seq;
  l7.slot := look.slot;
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

  -- number the tags first, then the samples
  for s : slot_t do
    if cache[s].state != INVALID then
      name_brick(cache[s].tag, map, count);
      name_brick(cache[s].data, map, count);
    end;
  end;
  for b : brick_t do
    if l7.valid then
      if !isundefined(l7.slot[b]) then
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
    if l6.valid then if l6.picked then if l6.bricks[b] then name_brick(b, map, count); end; end; end;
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
  if l7.valid then
    old := l7.slot;
    undefine l7.slot;
    for b : brick_t do
      if !isundefined(old[b]) then
        l7.slot[map[b]] := old[b];
      end;
    end;
  end;
  if replay[0].valid then if replay[0].picked then rename_set(replay[0].bricks, map); end; end;
  if replay[1].valid then if replay[1].picked then rename_set(replay[1].bricks, map); end; end;
  if l6.valid then if l6.picked then rename_set(l6.bricks, map); end; end;
  rename_set(kept, map);
end;

-- One clock cycle of L5 to L7 with this cycle's fill beat
--
-- A first beat claims the registered victim. The beats are written from the
-- next cycle on, as in the RTL, where the bank write is registered, so the
-- claim cycle holds no write of its own fill. The later beats are folded into
-- one step, the last, which writes the slot and makes it VALID. The next
-- fill's first beat can reach the port in the cycle of that last write, while
-- the slot is still PENDING.
procedure cycle(first_beat : boolean; next_beat : boolean; brick : brick_t; bc : boolean; ready : boolean);
var
  stall : boolean;
  waiting : boolean;
  held : boolean;
  new_mode : fill_mode_t;
  claiming : boolean;
  claimed : slot_t;
  new_install_pin : boolean;
  writing : boolean;
  written : slot_t;
  last : boolean;
  pinned : slot_set_t;
  l7_reads_written : boolean;
  read_stall : boolean;
  l7_leaves : boolean;
  l7_free : boolean;
  l6_free : boolean;
  look : lookup_t;
  head_left : boolean;
  found : boolean;
  masking : boolean;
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

  -- return the queue credit freed last cycle
  if credit_return then
    credits := credits + 1;
    credit_return := false;
  end;

  pinned := pins();

  -- mask the registered victim from the lookup at every first beat
  masking := MASK_FIRST_BEAT_VICTIM & first_beat & victim_found;

  -- find the slot that this cycle writes, for the fill in progress
  if next_beat then
    fill_beat := fill_beat + 1;
    last := fill_beat = FILL_BEATS - 1;
    if fill_mode = INSTALL then
      writing := true;
      written := fill_slot;
    end;
  end;

  -- claim the registered victim at the first beat
  if first_beat then
    held := false;
    for s : slot_t do
      if cache[s].state != INVALID then
        if cache[s].tag = brick then
          held := true;
        end;
      end;
    end;
    if held then
      new_mode := IGNORE;
    else
      found := victim_found;
      if found then
        claimed := victim;
        assert cache[claimed].state != PENDING & !pinned[claimed]
          "registered victim PENDING or pinned at the claim";
      end;
      -- force the install, as the superseded rule did
      if !found & !SKIP_WHEN_NO_VICTIM & waiting then
        if replay[0].bricks[brick] then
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
        new_mode := INSTALL;
        victim_pointer := (claimed + 1) % SLOTS;
        if waiting then
          new_install_pin := replay[0].bricks[brick];
        end;
      else
        new_mode := SKIP;

        -- Only the L7 sample, or the slot of a fill that ends in this cycle
        -- and is still PENDING, can leave the oldest waiting sample without
        -- a victim.
        if waiting then
          if replay[0].bricks[brick] & !l7.valid then
            assert writing & last & !pinned[written]
              "fill for the oldest waiting sample skipped with L7 empty";
            if CHECK_SKIP_REPEAT then
              assert !(skipped & looked) "fill for the oldest waiting sample skipped again after its lookup";
              skipped := true;
              looked := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- stall the bank reads for an installed beat
  l7_reads_written := false;
  if writing & l7.valid then
    for b : brick_t do
      if !isundefined(l7.slot[b]) then
        if l7.slot[b] = written then
          l7_reads_written := true;
        end;
      end;
    end;
  end;
  assert !l7_reads_written "slot written while the L7 sample has still to read it";
  if ECO then
    assert !l7_reads_written "ECO stall condition true";
    read_stall := l7_reads_written;
  else
    read_stall := writing;
  end;

  -- read the banks for the L7 sample
  l7_leaves := l7.valid & !read_stall & ready;
  if l7_leaves then
    for b : brick_t do
      if !isundefined(l7.slot[b]) then
        assert cache[l7.slot[b]].state != INVALID "sample read an INVALID slot";
        assert cache[l7.slot[b]].data = b & cache[l7.slot[b]].complete
          "sample read a brick other than the one its tag named";
      end;
    end;
    assert l7.seq = 0 "samples left out of order";
    l7.valid := false;
    undefine l7.seq;
    undefine l7.slot;
  end;
  l7_free := !l7.valid;

  -- renumber so that the next sample to leave is always 0
  if l7_leaves then
    renumber(l5);
    renumber(l6);
    renumber(replay[0]);
    renumber(replay[1]);
    next_in := next_in - 1;
  end;

  -- look up from L6 or the replay entry into L7
  l6_free := !l6.valid;
  if !read_stall then
    if stall then
      if l6.valid then
        -- park the follower behind the missed sample
        assert !replay[1].valid "replay buffer overflow";
        if PIN_YOUNGER_REPLAY then
          look := lookup(l6, masking, victim);
          younger_pin := look.slots;
        end;
        replay[1] := l6;
        clear_sample(l6);
        l6_free := true;
      elsif relook & l7_free then
        look := lookup(replay[0], masking, victim);
        if look.hit then
          move_to_l7(replay[0], look);
          l7_free := false;
          head_left := true;
          replay[0] := replay[1];
          clear_sample(replay[1]);
          relook := replay[0].valid;
          clear_slots(hit_pin);
          clear_slots(install_pin);
          clear_slots(younger_pin);
          clear_bricks(kept);
          skipped := false;
          looked := false;
          masked_miss := false;
        else
          -- fail at a second miss behind the mask in a row
          if CHECK_MASK_REPEAT then
            assert !(masked_miss & missed_by_mask(replay[0], look, masking, victim))
              "oldest waiting sample missed a VALID brick behind the mask again";
            masked_miss := missed_by_mask(replay[0], look, masking, victim);
          end;
          hit_pin := look.slots;
          for s : slot_t do
            install_pin[s] := KEEP_PENDING_FILL_PINS & install_pin[s] & cache[s].state = PENDING;
          end;
          keep_found(kept, look);
          looked := CHECK_SKIP_REPEAT;
          relook := false;
        end;
      end;
    elsif l6.valid then
      look := lookup(l6, masking, victim);
      if look.hit then
        if l7_free then
          move_to_l7(l6, look);
          l7_free := false;
          clear_sample(l6);
          l6_free := true;
        end;
      else
        replay[0] := l6;
        clear_sample(l6);
        l6_free := true;
        hit_pin := look.slots;
        if CHECK_MASK_REPEAT then
          masked_miss := missed_by_mask(replay[0], look, masking, victim);
        end;
        clear_slots(install_pin);
        clear_bricks(kept);
        keep_found(kept, look);
        skipped := false;
        looked := CHECK_SKIP_REPEAT;
        relook := false;
      end;
    end;
  end;

  -- A sample from L6 that misses in the claim cycle pins the fill as well,
  -- since the install decision takes the bricks of the sample being looked up.
  if claiming & !waiting & replay[0].valid then
    new_install_pin := replay[0].bricks[brick];
  end;

  -- pin the slot installed for the oldest waiting sample
  if new_install_pin & !head_left then
    install_pin[claimed] := true;
    kept[brick] := true;
  end;

  -- look the oldest waiting sample up again after the last beat of a fill
  if replay[0].valid & last then
    relook := true;
  end;

  -- claim the victim, then write the beat
  if claiming then
    cache[claimed].state := PENDING;
    cache[claimed].tag := brick;
    cache[claimed].data := brick;
    cache[claimed].complete := false;
  end;
  if last then
    if writing then
      cache[written].state := VALID;
      cache[written].complete := true;
    end;
    fill_mode := NO_FILL;
    undefine fill_beat;
    undefine fill_slot;
  end;
  if first_beat then
    fill_mode := new_mode;
    fill_beat := 0;
    if claiming then
      fill_slot := claimed;
    end;
  end;

  -- advance L5 and the queue while the stall is clear
  if !stall & l6_free & l5.valid then
    l6 := l5;
    clear_sample(l5);
  end;
  if !stall & !l5.valid & queue > 0 then
    l5.valid := true;
    l5.picked := false;
    l5.seq := next_in;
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

  register_victim();
  rename_bricks();
end;

startstate
begin
  assert SAMPLE_BRICKS <= BRICKS "no pick for this SAMPLE_BRICKS";
  assert FILL_BEATS >= 2 "a fill needs a first and a last beat";
  for s : slot_t do
    cache[s].state := INVALID;
    undefine cache[s].tag;
    undefine cache[s].data;
    undefine cache[s].complete;
  end;

  -- start from a table of distinct VALID bricks, to save the depth of the fills
  if FULL_AT_START then
    assert BRICKS > SLOTS "a full table needs more bricks than slots";
    for s : slot_t do
      cache[s].state := VALID;
      cache[s].tag := s;
      cache[s].data := s;
      cache[s].complete := true;
    end;
  end;
  victim_pointer := 0;
  victim_found := true;
  victim := 0;
  fill_mode := NO_FILL;
  undefine fill_beat;
  undefine fill_slot;
  credits := QUEUE_DEPTH;
  credit_return := false;
  queue := 0;
  clear_sample(l5);
  clear_sample(l6);
  clear_sample(replay[0]);
  clear_sample(replay[1]);
  relook := false;
  clear_slots(hit_pin);
  clear_slots(install_pin);
  clear_slots(younger_pin);
  clear_bricks(kept);
  skipped := false;
  looked := false;
  masked_miss := false;
  l7.valid := false;
  undefine l7.seq;
  undefine l7.slot;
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
  for b : brick_t do
    if l7.valid then if !isundefined(l7.slot[b]) then if b + 1 > top then top := b + 1; end; end; end;
    if replay[0].valid then if replay[0].picked then if replay[0].bricks[b] & b + 1 > top then top := b + 1; end; end; end;
    if replay[1].valid then if replay[1].picked then if replay[1].bricks[b] & b + 1 > top then top := b + 1; end; end; end;
    if l6.valid then if l6.picked then if l6.bricks[b] & b + 1 > top then top := b + 1; end; end; end;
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
    return PIN_YOUNGER_REPLAY & l6.valid & !l6.picked;
  end;
  return l6.valid & !l6.picked;
end;

-- Pick one or two bricks, all but one or two, or else a run of bricks from x
--
-- The run is a cut-down pick for tables larger than a sample. Bricks are
-- named in order of use, so it takes bricks of neighbouring slots.
function run_pick() : boolean;
begin
  return SAMPLE_BRICKS > 2 & SAMPLE_BRICKS < BRICKS - 2;
end;

procedure pick(var sample : sample_t; x : brick_t; y : brick_t);
begin
  for b : brick_t do
    if SAMPLE_BRICKS <= 2 then
      sample.bricks[b] := b = x | b = y;
    elsif run_pick() then
      sample.bricks[b] := b >= x & b < x + SAMPLE_BRICKS;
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
    & ((SAMPLE_BRICKS = 1 | SAMPLE_BRICKS = BRICKS - 1 | run_pick()) -> x = y)
    & (run_pick() -> x + SAMPLE_BRICKS <= BRICKS)
  ==>
  begin
    if replay[0].valid & !replay[0].picked then
      pick(replay[0], x, y);
    else
      pick(l6, x, y);
    end;
    rename_bricks();

    -- The RTL knows the bricks of a sample from L5 on, so a victim chosen
    -- with the found slots of the waiting sample is chosen again with them.
    if PIN_FOUND_BRICKS then
      register_victim();
    end;
  end;
end;

-- Offer a fill of each brick that matters
--
-- A fill of a brick that the lane holds changes only the fill mode, so the
-- lowest held brick stands for all of them. Unused bricks are alike, and
-- bricks_in_use() is the first of them.
function fill_choice(b : brick_t) : boolean;
var
  held : boolean;
  lower : boolean;
begin
  held := false;
  lower := false;
  for s : slot_t do
    if cache[s].state != INVALID then
      if cache[s].tag = b then
        held := true;
      elsif cache[s].tag < b then
        lower := true;
      end;
    end;
  end;
  return b <= bricks_in_use() & !(held & lower);
end;

-- Clock with every mix of fill beat, broadcast and collector back-pressure
ruleset bc : boolean; ready : boolean do
  rule "cycle, no fill beat"
    !pick_due() & (bc -> credits > 0) & (!ready -> l7.valid)
  ==>
    cycle(false, false, 0, bc, ready);
  end;

  rule "cycle, next fill beat"
    !pick_due() & fill_mode != NO_FILL & (bc -> credits > 0) & (!ready -> l7.valid)
  ==>
    cycle(false, true, 0, bc, ready);
  end;

  ruleset b : brick_t do
    rule "cycle, first fill beat"
      !pick_due() & fill_mode = NO_FILL & fill_choice(b)
      & (bc -> credits > 0) & (!ready -> l7.valid)
    ==>
      cycle(true, false, b, bc, ready);
    end;

    rule "cycle, last fill beat with the next first beat"
      !pick_due() & fill_mode != NO_FILL & fill_beat = FILL_BEATS - 2
      & fill_choice(b) & (bc -> credits > 0) & (!ready -> l7.valid)
    ==>
      cycle(true, true, b, bc, ready);
    end;
  end;
end;

invariant "a VALID slot holds the brick of its tag"
  forall s : slot_t do
    cache[s].state = VALID -> (cache[s].data = cache[s].tag & cache[s].complete)
  end;

invariant "credits match the free queue entries"
  credits + queue + (credit_return ? 1 : 0) = QUEUE_DEPTH;

-- A waiting sample never loses a brick that it has found or that was
-- installed for it, so every installed fill that it misses brings it one
-- brick nearer to its hit. With the skip check above this rules out a
-- livelock in which fills keep evicting its bricks.
invariant "the oldest waiting sample keeps every brick it has found"
  replay[0].valid -> forall b : brick_t do
    kept[b] -> exists s : slot_t do
      cache[s].state != INVALID & cache[s].tag = b
    end
  end;

liveness "the oldest waiting sample is served"
  !CHECK_LIVENESS | !replay[0].valid;
