const
  KEYS : 4;
  SLOTS : 1;
  STASH_DEPTH : 1;
  DEPTH_MAX : 2;

  -- 1 writes the new copy of a relocated entry before clearing the old one
  WRITE_BEFORE_CLEAR : 1;

type
  key_t : 0..KEYS - 1;
  bucket_t : 0..3;
  slot_t : 0..SLOTS - 1;
  stash_index_t : 0..STASH_DEPTH - 1;
  depth_t : 0..DEPTH_MAX - 1;
  result_t : 1..2;
  value_t : 0..2;
  free_t : 0..SLOTS;

  entry_t : record
    valid : boolean;
    key : key_t;
    result : result_t;
  end;

  request_op_t : enum { OP_LOOKUP, OP_READ_SLOT, OP_WRITE, OP_CLEAR };
  expect_t : enum { EXPECT_EMPTY, EXPECT_SAME_KEY, EXPECT_ANY_KEY };

  request_t : record
    valid : boolean;
    op : request_op_t;
    bucket : bucket_t;
    slot : slot_t;
    key : key_t;
    result : result_t;
    expect : expect_t;
  end;

  response_t : record
    valid : boolean;
    op : request_op_t;
    hit : boolean;
    slot : slot_t;
    free : free_t;
    lowest_free : slot_t;
    entry : entry_t;
  end;

  command_t : enum { COMMAND_NONE, COMMAND_INSERT, COMMAND_DELETE, COMMAND_MOVE, COMMAND_RETURN };

  step_t : enum {
    STEP_IDLE,
    STEP_LOOKUP_NORTH, STEP_LOOKUP_SOUTH, STEP_LAST_WRITE,
    STEP_WALK_START, STEP_WALK_VICTIM, STEP_WALK_READ, STEP_WALK_ALTERNATE,
    STEP_SHIFT_READ, STEP_SHIFT_WRITE,
    STEP_MOVE_READ, STEP_MOVE_LOOKUP, STEP_MOVE_FIRST, STEP_MOVE_SECOND,
    STEP_RETURN_NORTH, STEP_RETURN_SOUTH, STEP_RETURN_WRITE
  };

  place_t : record
    bucket : bucket_t;
    slot : slot_t;
  end;

  lookup_phase_t : enum { LOOKUP_IDLE, LOOKUP_STARTED, LOOKUP_COMPARED };

var
  buckets : array [bucket_t] of array [slot_t] of entry_t;
  stash : array [stash_index_t] of entry_t;

  request : request_t;
  response : response_t;

  -- mover registers
  command : command_t;
  step : step_t;
  key : key_t;
  result : result_t;
  stash_hit : boolean;
  stash_index : stash_index_t;
  north_hit : boolean;
  north_slot : slot_t;
  north_free : free_t;
  north_lowest : slot_t;
  path : array [depth_t] of place_t;
  depth : 0..DEPTH_MAX;
  current : bucket_t;
  victim : entry_t;
  target : place_t;
  source : place_t;

  -- reference map and the change in progress
  reference : array [key_t] of value_t;
  changing : boolean;
  changing_key : key_t;
  changing_value : value_t;

  -- one lookup in flight
  lookup_phase : lookup_phase_t;
  lookup_key : key_t;
  lookup_stash : value_t;
  lookup_allowed : array [value_t] of boolean;

-- hash locations: north buckets 0 and 1, south buckets 2 and 3, keys 0 and 1 share both
function north_of(k : key_t) : bucket_t;
begin
  if k = 3 then return 1; else return 0; endif;
end;

function south_of(k : key_t) : bucket_t;
begin
  if k <= 1 then return 2; else return 3; endif;
end;

function is_north(b : bucket_t) : boolean;
begin
  return b < 2;
end;

function other_location(k : key_t; b : bucket_t) : bucket_t;
begin
  if is_north(b) then return south_of(k); else return north_of(k); endif;
end;

function copies(k : key_t) : 0..5;
var count : 0..5;
begin
  count := 0;
  for b : bucket_t do
    for s : slot_t do
      if buckets[b][s].valid & buckets[b][s].key = k then
        count := count + 1;
      endif;
    end;
  end;
  for i : stash_index_t do
    if stash[i].valid & stash[i].key = k then
      count := count + 1;
    endif;
  end;
  return count;
end;

function in_stash(k : key_t) : boolean;
begin
  return exists i : stash_index_t do stash[i].valid & stash[i].key = k end;
end;

function copies_hold(k : key_t; value : value_t) : boolean;
begin
  for b : bucket_t do
    for s : slot_t do
      if buckets[b][s].valid & buckets[b][s].key = k & buckets[b][s].result != value then
        return false;
      endif;
    end;
  end;
  for i : stash_index_t do
    if stash[i].valid & stash[i].key = k & stash[i].result != value then
      return false;
    endif;
  end;
  return true;
end;

procedure wipe_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.result;
end;

procedure send(op : request_op_t; bucket : bucket_t; slot : slot_t; k : key_t; r : result_t; expect : expect_t);
begin
  assert !request.valid & !response.valid "request while one is outstanding";
  request.valid := true;
  request.op := op;
  request.bucket := bucket;
  request.slot := slot;
  request.key := k;
  request.result := r;
  request.expect := expect;
end;

procedure send_lookup(bucket : bucket_t; k : key_t);
begin
  send(OP_LOOKUP, bucket, 0, k, 1, EXPECT_ANY_KEY);
  undefine request.slot;
  undefine request.result;
  undefine request.expect;
end;

procedure send_read(place : place_t);
begin
  send(OP_READ_SLOT, place.bucket, place.slot, 0, 1, EXPECT_ANY_KEY);
  undefine request.key;
  undefine request.result;
  undefine request.expect;
end;

procedure send_clear(place : place_t; k : key_t);
begin
  send(OP_CLEAR, place.bucket, place.slot, k, 1, EXPECT_SAME_KEY);
  undefine request.result;
end;

-- the lookup in flight may see the new value of the key that changes
procedure announce(k : key_t; value : value_t);
begin
  changing := true;
  changing_key := k;
  changing_value := value;
  if lookup_phase != LOOKUP_IDLE & lookup_key = k then
    lookup_allowed[value] := true;
  endif;
end;

procedure finish();
begin
  if changing then
    reference[changing_key] := changing_value;
  endif;
  changing := false;
  undefine changing_key;
  undefine changing_value;
  command := COMMAND_NONE;
  step := STEP_IDLE;
  undefine key;
  undefine result;
  undefine stash_hit;
  undefine stash_index;
  undefine north_hit;
  undefine north_slot;
  undefine north_free;
  undefine north_lowest;
  undefine path;
  undefine depth;
  undefine current;
  undefine victim;
  undefine target;
  undefine source;
end;

procedure walk_failed();
var placed : boolean;
begin
  placed := false;
  for i : stash_index_t do
    if !placed & !stash[i].valid then
      cover "failed walk puts the key in the stash" true;
      announce(key, result);
      stash[i].valid := true;
      stash[i].key := key;
      stash[i].result := result;
      placed := true;
    endif;
  end;
  finish();
end;

procedure stash_search(k : key_t);
begin
  stash_hit := false;
  for i : stash_index_t do
    if stash[i].valid & stash[i].key = k then
      stash_hit := true;
      stash_index := i;
    endif;
  end;
end;

procedure wipe_response();
begin
  response.valid := false;
  undefine response.op;
  undefine response.hit;
  undefine response.slot;
  undefine response.free;
  undefine response.lowest_free;
  undefine response.entry;
end;

procedure wipe_request();
begin
  request.valid := false;
  undefine request.op;
  undefine request.bucket;
  undefine request.slot;
  undefine request.key;
  undefine request.result;
  undefine request.expect;
end;

startstate "empty table"
begin
  for b : bucket_t do
    for s : slot_t do
      wipe_entry(buckets[b][s]);
    end;
  end;
  for i : stash_index_t do
    wipe_entry(stash[i]);
  end;
  wipe_request();
  wipe_response();
  for k : key_t do
    reference[k] := 0;
  end;
  changing := false;
  finish();
  lookup_phase := LOOKUP_IDLE;
  undefine lookup_key;
  undefine lookup_stash;
  undefine lookup_allowed;
end;

-- commands and the mover's own work, one at a time

ruleset k : key_t; r : result_t do
rule "apb insert"
  command = COMMAND_NONE
==>
begin
  command := COMMAND_INSERT;
  key := k;
  result := r;
  stash_search(k);
  send_lookup(north_of(k), k);
  step := STEP_LOOKUP_NORTH;
end;
end;

ruleset k : key_t do
rule "apb delete"
  command = COMMAND_NONE
==>
begin
  command := COMMAND_DELETE;
  key := k;
  stash_search(k);
  send_lookup(north_of(k), k);
  step := STEP_LOOKUP_NORTH;
end;
end;

ruleset b : bucket_t; s : slot_t do
rule "relocation move"
  command = COMMAND_NONE & buckets[b][s].valid
==>
begin
  command := COMMAND_MOVE;
  source.bucket := b;
  source.slot := s;
  send_read(source);
  step := STEP_MOVE_READ;
end;
end;

ruleset i : stash_index_t do
rule "stash return"
  command = COMMAND_NONE & stash[i].valid
==>
begin
  command := COMMAND_RETURN;
  stash_index := i;
  key := stash[i].key;
  result := stash[i].result;
  send_lookup(north_of(key), key);
  step := STEP_RETURN_NORTH;
end;
end;

-- displacement: side and victim slot are free choices, which covers the toggle and the lfsr
ruleset north_first : boolean do
rule "walk starts"
  step = STEP_WALK_START
==>
begin
  if north_first then current := north_of(key); else current := south_of(key); endif;
  depth := 0;
  step := STEP_WALK_VICTIM;
end;
end;

ruleset v : slot_t do
rule "walk picks a victim"
  step = STEP_WALK_VICTIM
==>
var seen : boolean;
begin
  seen := false;
  for d : depth_t do
    if d < depth & path[d].bucket = current & path[d].slot = v then
      seen := true;
    endif;
  end;
  if seen then
    walk_failed();
  else
    path[depth].bucket := current;
    path[depth].slot := v;
    send_read(path[depth]);
    step := STEP_WALK_READ;
  endif;
end;
end;

-- bank: every request is read, and for a write merged and written, at one instant

rule "bank serves a request"
  request.valid & !response.valid
==>
var b : bucket_t;
    s : slot_t;
begin
  b := request.bucket;
  response.valid := true;
  response.op := request.op;
  switch request.op
    case OP_LOOKUP:
      response.hit := false;
      response.free := 0;
      undefine response.lowest_free;
      for t : slot_t do
        if buckets[b][t].valid then
          if buckets[b][t].key = request.key then
            response.hit := true;
            response.slot := t;
          endif;
        else
          if response.free = 0 then
            response.lowest_free := t;
          endif;
          response.free := response.free + 1;
        endif;
      end;
    case OP_READ_SLOT:
      response.entry := buckets[b][request.slot];
    case OP_WRITE:
      s := request.slot;
      assert b = north_of(request.key) | b = south_of(request.key) "key written outside its buckets";
      switch request.expect
        case EXPECT_EMPTY:
          assert !buckets[b][s].valid "write over a stored key";
        case EXPECT_SAME_KEY:
          cover "update in place" true;
          assert buckets[b][s].valid & buckets[b][s].key = request.key "update found another key";
        case EXPECT_ANY_KEY:
          assert buckets[b][s].valid "shift into an empty slot";
      endswitch;
      buckets[b][s].valid := true;
      buckets[b][s].key := request.key;
      buckets[b][s].result := request.result;
    case OP_CLEAR:
      cover "clear" true;
      s := request.slot;
      assert buckets[b][s].valid & buckets[b][s].key = request.key "clear found another key";
      wipe_entry(buckets[b][s]);
  endswitch;
  wipe_request();
end;

-- mover: every response must be the one that its step waits for

rule "mover takes a response"
  response.valid
==>
var target_free : free_t;
    free_north : free_t;
begin
  switch step
    case STEP_LOOKUP_NORTH:
      assert response.op = OP_LOOKUP "unexpected response";
      north_hit := response.hit;
      if response.hit then north_slot := response.slot; endif;
      north_free := response.free;
      if response.free > 0 then north_lowest := response.lowest_free; endif;
      wipe_response();
      send_lookup(south_of(key), key);
      step := STEP_LOOKUP_SOUTH;

    case STEP_LOOKUP_SOUTH:
      assert response.op = OP_LOOKUP "unexpected response";
      if command = COMMAND_INSERT then
        if north_hit then
          announce(key, result);
          wipe_response();
          send(OP_WRITE, north_of(key), north_slot, key, result, EXPECT_SAME_KEY);
          step := STEP_LAST_WRITE;
        elsif response.hit then
          announce(key, result);
          target.slot := response.slot;
          wipe_response();
          send(OP_WRITE, south_of(key), target.slot, key, result, EXPECT_SAME_KEY);
          step := STEP_LAST_WRITE;
        elsif stash_hit then
          cover "update in the stash" true;
          announce(key, result);
          stash[stash_index].result := result;
          wipe_response();
          finish();
        elsif north_free + response.free > 0 then
          announce(key, result);
          if north_free >= response.free then
            target.bucket := north_of(key);
            target.slot := north_lowest;
          else
            target.bucket := south_of(key);
            target.slot := response.lowest_free;
          endif;
          wipe_response();
          send(OP_WRITE, target.bucket, target.slot, key, result, EXPECT_EMPTY);
          step := STEP_LAST_WRITE;
        else
          wipe_response();
          step := STEP_WALK_START;
        endif;
      else
        if north_hit then
          announce(key, 0);
          target.bucket := north_of(key);
          target.slot := north_slot;
          wipe_response();
          send_clear(target, key);
          step := STEP_LAST_WRITE;
        elsif response.hit then
          announce(key, 0);
          target.bucket := south_of(key);
          target.slot := response.slot;
          wipe_response();
          send_clear(target, key);
          step := STEP_LAST_WRITE;
        elsif stash_hit then
          cover "delete from the stash" true;
          announce(key, 0);
          wipe_entry(stash[stash_index]);
          wipe_response();
          finish();
        else
          wipe_response();
          finish();
        endif;
      endif;

    case STEP_LAST_WRITE, STEP_MOVE_SECOND:
      assert response.op = OP_WRITE | response.op = OP_CLEAR "unexpected response";
      wipe_response();
      finish();

    case STEP_WALK_READ:
      assert response.op = OP_READ_SLOT "unexpected response";
      assert response.entry.valid "victim slot empty in a full bucket";
      victim := response.entry;
      wipe_response();
      send_lookup(other_location(victim.key, current), victim.key);
      step := STEP_WALK_ALTERNATE;

    case STEP_WALK_ALTERNATE:
      assert response.op = OP_LOOKUP "unexpected response";
      assert !response.hit "victim already in its other bucket";
      if response.free > 0 then
        -- execute the path backwards, the new key last
        announce(key, result);
        target.bucket := other_location(victim.key, current);
        target.slot := response.lowest_free;
        wipe_response();
        send(OP_WRITE, target.bucket, target.slot, victim.key, victim.result, EXPECT_EMPTY);
        step := STEP_SHIFT_WRITE;
      else
        current := other_location(victim.key, current);
        undefine victim;
        wipe_response();
        depth := depth + 1;
        if depth = DEPTH_MAX then
          walk_failed();
        else
          step := STEP_WALK_VICTIM;
        endif;
      endif;

    case STEP_SHIFT_WRITE:
      assert response.op = OP_WRITE "unexpected response";
      wipe_response();
      undefine victim;
      if depth = 0 then
        cover "displacement ends with the new key" true;
        send(OP_WRITE, path[0].bucket, path[0].slot, key, result, EXPECT_ANY_KEY);
        step := STEP_LAST_WRITE;
      else
        send_read(path[depth - 1]);
        step := STEP_SHIFT_READ;
      endif;

    case STEP_SHIFT_READ:
      assert response.op = OP_READ_SLOT "unexpected response";
      assert response.entry.valid "path slot empty during the shift";
      cover "displacement of two entries" true;
      victim := response.entry;
      wipe_response();
      send(OP_WRITE, path[depth].bucket, path[depth].slot, victim.key, victim.result, EXPECT_ANY_KEY);
      depth := depth - 1;
      step := STEP_SHIFT_WRITE;

    case STEP_MOVE_READ:
      assert response.op = OP_READ_SLOT "unexpected response";
      victim := response.entry;
      wipe_response();
      send_lookup(other_location(victim.key, source.bucket), victim.key);
      step := STEP_MOVE_LOOKUP;

    case STEP_MOVE_LOOKUP:
      assert response.op = OP_LOOKUP "unexpected response";
      assert !response.hit "moved key already in its other bucket";
      if response.free = 0 then
        wipe_response();
        finish();
      else
        target.bucket := other_location(victim.key, source.bucket);
        target.slot := response.lowest_free;
        wipe_response();
        if WRITE_BEFORE_CLEAR = 1 then
          send(OP_WRITE, target.bucket, target.slot, victim.key, victim.result, EXPECT_EMPTY);
        else
          send_clear(source, victim.key);
        endif;
        step := STEP_MOVE_FIRST;
      endif;

    case STEP_MOVE_FIRST:
      assert response.op = OP_WRITE | response.op = OP_CLEAR "unexpected response";
      wipe_response();
      if WRITE_BEFORE_CLEAR = 1 then
        send_clear(source, victim.key);
      else
        send(OP_WRITE, target.bucket, target.slot, victim.key, victim.result, EXPECT_EMPTY);
      endif;
      cover "relocation move" true;
      step := STEP_MOVE_SECOND;

    case STEP_RETURN_NORTH:
      assert response.op = OP_LOOKUP "unexpected response";
      assert !response.hit "stashed key also in the table";
      north_free := response.free;
      if response.free > 0 then north_lowest := response.lowest_free; endif;
      wipe_response();
      send_lookup(south_of(key), key);
      step := STEP_RETURN_SOUTH;

    case STEP_RETURN_SOUTH:
      assert response.op = OP_LOOKUP "unexpected response";
      assert !response.hit "stashed key also in the table";
      if north_free + response.free = 0 then
        wipe_response();
        finish();
      else
        if north_free >= response.free then
          target.bucket := north_of(key);
          target.slot := north_lowest;
        else
          target.bucket := south_of(key);
          target.slot := response.lowest_free;
        endif;
        wipe_response();
        send(OP_WRITE, target.bucket, target.slot, key, result, EXPECT_EMPTY);
        step := STEP_RETURN_WRITE;
      endif;

    case STEP_RETURN_WRITE:
      assert response.op = OP_WRITE "unexpected response";
      cover "stash return" true;
      wipe_response();
      wipe_entry(stash[stash_index]);
      finish();

  else
    error "unexpected response";
  endswitch;
end;

-- lookup: stash compare, then both buckets at one instant

ruleset k : key_t do
rule "lookup starts"
  lookup_phase = LOOKUP_IDLE
==>
begin
  lookup_phase := LOOKUP_STARTED;
  lookup_key := k;
  for value : value_t do
    lookup_allowed[value] := false;
  end;
  lookup_allowed[reference[k]] := true;
  if changing & changing_key = k then
    lookup_allowed[changing_value] := true;
  endif;
end;
end;

rule "lookup compares the stash"
  lookup_phase = LOOKUP_STARTED
==>
begin
  lookup_stash := 0;
  for i : stash_index_t do
    if stash[i].valid & stash[i].key = lookup_key then
      lookup_stash := stash[i].result;
    endif;
  end;
  lookup_phase := LOOKUP_COMPARED;
end;

rule "lookup reads both buckets"
  lookup_phase = LOOKUP_COMPARED
==>
var found : value_t;
begin
  found := lookup_stash;
  for s : slot_t do
    if buckets[south_of(lookup_key)][s].valid & buckets[south_of(lookup_key)][s].key = lookup_key then
      found := buckets[south_of(lookup_key)][s].result;
    endif;
  end;
  for s : slot_t do
    if buckets[north_of(lookup_key)][s].valid & buckets[north_of(lookup_key)][s].key = lookup_key then
      found := buckets[north_of(lookup_key)][s].result;
    endif;
  end;
  assert lookup_allowed[found] "lookup result matches no serialisation";
  cover "lookup compared the stash before the key left it"
    lookup_stash != 0 & !in_stash(lookup_key) & copies(lookup_key) = 1 & !(changing & changing_key = lookup_key);
  cover "lookup reads a key held in two places"
    copies(lookup_key) = 2 & !(changing & changing_key = lookup_key);
  lookup_phase := LOOKUP_IDLE;
  undefine lookup_key;
  undefine lookup_stash;
  undefine lookup_allowed;
end;

-- a key that is not changing has a copy with its own result at every moment
invariant "no key lost"
  forall k : key_t do
    (changing & changing_key = k) | (reference[k] = 0 & copies(k) = 0) | (reference[k] != 0 & copies(k) >= 1 & copies_hold(k, reference[k]))
  end;

invariant "one place once the operation has completed"
  command = COMMAND_NONE ->
    forall k : key_t do
      copies(k) = (reference[k] = 0 ? 0 : 1)
    end;

liveness "mover returns to idle"
  command = COMMAND_NONE & lookup_phase = LOOKUP_IDLE;
