const
  QUEUE_DEPTH : 2;
  REORDER_DEPTH : 3;
  INIT_WORDS : 2;

  -- edges after the grant edge G
  READ_EDGE : 3;
  BUSY_EDGE : 5;
  RESPONSE_EDGE : 7;
  REORDER_EDGE : 8;
  WRITE_EDGE : 9;

  -- 1 counts the keys in the key port register against the queue for keyN_ready
  READY_COUNTS_KEY_PORT : 1;

  -- stash clear of a stash return, counted from the grant of its table write; any value
  -- above RESPONSE_EDGE clears at RESPONSE_EDGE + 1, the edge after the response
  STASH_CLEAR_EDGE : 8;

type
  key_t : enum { KEY_A, KEY_B };
  bank_t : enum { NORTH_A, SOUTH_A, NORTH_B, SOUTH_B };
  place_t : enum { PLACE_NORTH, PLACE_SOUTH, PLACE_STASH, PLACE_NONE };
  value_t : 0..2;
  phase_t : enum { PHASE_PORT, PHASE_QUEUE, PHASE_PIPE, PHASE_REORDER };
  index_t : 0..REORDER_DEPTH - 1;
  count_t : 0..REORDER_DEPTH;
  age_t : 0..REORDER_EDGE;
  lane_t : enum { LANE_NONE, LANE_A, LANE_B };

  entry_t : record
    key : key_t;
    equal : boolean;
    phase : phase_t;
    age : age_t;
    shared : boolean;
    stash : value_t;
    allowed : array [value_t] of boolean;
  end;

  operation_t : enum {
    OPERATION_NONE, OPERATION_SEARCH_NORTH, OPERATION_SEARCH_SOUTH,
    OPERATION_INSERT_NORTH, OPERATION_INSERT_SOUTH, OPERATION_INSERT_STASH,
    OPERATION_UPDATE, OPERATION_DELETE, OPERATION_MOVE,
    OPERATION_RETURN_NORTH, OPERATION_RETURN_SOUTH
  };
  request_t : enum { REQUEST_READ, REQUEST_WRITE, REQUEST_CLEAR };
  mover_state_t : enum { MOVER_IDLE, MOVER_REQUEST, MOVER_WAIT, MOVER_STASH };

var
  -- stored copies of key A; key B is never stored
  north_copy : value_t;
  south_copy : value_t;
  stash_copy : value_t;

  -- tiles
  init_left : 0..INIT_WORDS;
  landing_active : boolean;
  landing_place : place_t;
  landing_request : request_t;
  landing_value : value_t;
  landing_age : 0..WRITE_EDGE;

  -- key port register, queue and reorder buffer, oldest first
  key_ready : boolean;
  last_key : key_t;
  entries : array [index_t] of entry_t;
  entry_count : count_t;
  result_count : 0..2;

  -- mover
  mover_state : mover_state_t;
  mover_operation : operation_t;
  mover_step : 0..1;
  mover_request : request_t;
  mover_place : place_t;
  mover_source : place_t;
  mover_value : value_t;
  mover_urgent : boolean;
  mover_age : 0..RESPONSE_EDGE;

  -- reference state of key A and the change in progress
  location : place_t;
  reference_value : value_t;
  next_value : value_t;

function north_bank(key : key_t) : bank_t;
begin
  if key = KEY_A then return NORTH_A; else return NORTH_B; endif;
end;

function south_bank(key : key_t) : bank_t;
begin
  if key = KEY_A then return SOUTH_A; else return SOUTH_B; endif;
end;

function place_bank(place : place_t) : bank_t;
begin
  if place = PLACE_NORTH then return NORTH_A; else return SOUTH_A; endif;
end;

function other_place(place : place_t) : place_t;
begin
  if place = PLACE_NORTH then return PLACE_SOUTH; else return PLACE_NORTH; endif;
end;

procedure set_table_copy(place : place_t; value : value_t);
begin
  if place = PLACE_NORTH then north_copy := value; else south_copy := value; endif;
end;

function queue_count() : count_t;
var count : count_t;
begin
  count := 0;
  for i : index_t do
    if i < entry_count & entries[i].phase = PHASE_QUEUE then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- queue entries plus keys in the key port register
function waiting_count() : count_t;
var count : count_t;
begin
  count := 0;
  for i : index_t do
    if i < entry_count & (entries[i].phase = PHASE_PORT | entries[i].phase = PHASE_QUEUE) then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- north hit first, then south, then the stash outcome
function merged(entry : entry_t) : value_t;
begin
  if entry.key = KEY_B then return 0; endif;
  if north_copy != 0 then return north_copy; endif;
  if south_copy != 0 then return south_copy; endif;
  return entry.stash;
end;

procedure wipe_entry(var entry : entry_t);
begin
  undefine entry;
end;

procedure start_lookup(var entry : entry_t; key : key_t; equal : boolean);
begin
  undefine entry;
  entry.key := key;
  entry.equal := equal;
  entry.phase := PHASE_PORT;
  entry.shared := false;
  for value : value_t do
    entry.allowed[value] := false;
  end;
  if key = KEY_A then
    entry.allowed[reference_value] := true;
    if !isundefined(next_value) then
      entry.allowed[next_value] := true;
    endif;
  else
    entry.allowed[0] := true;
  endif;
end;

-- a lookup of A that has not read its banks yet may see the new value
procedure announce(value : value_t);
begin
  next_value := value;
  for i : index_t do
    if i < entry_count & !isundefined(entries[i].allowed[0]) & entries[i].key = KEY_A then
      entries[i].allowed[value] := true;
    endif;
  end;
end;

procedure finish_operation();
begin
  if !isundefined(next_value) then
    reference_value := next_value;
  endif;
  undefine next_value;
  mover_state := MOVER_IDLE;
  undefine mover_operation;
  undefine mover_step;
  undefine mover_request;
  undefine mover_place;
  undefine mover_source;
  undefine mover_value;
  undefine mover_urgent;
  undefine mover_age;
end;

procedure issue(request : request_t; place : place_t; value : value_t);
begin
  mover_state := MOVER_REQUEST;
  mover_request := request;
  mover_place := place;
  mover_value := value;
  mover_urgent := false;
  undefine mover_age;
end;

procedure stash_step(value : value_t);
begin
  mover_state := MOVER_STASH;
  mover_value := value;
end;

function operation_allowed(operation : operation_t) : boolean;
begin
  switch operation
    case OPERATION_NONE:
      return false;
    case OPERATION_SEARCH_NORTH, OPERATION_SEARCH_SOUTH:
      return true;
    case OPERATION_INSERT_NORTH, OPERATION_INSERT_SOUTH, OPERATION_INSERT_STASH:
      return location = PLACE_NONE;
    case OPERATION_UPDATE, OPERATION_DELETE:
      return location != PLACE_NONE;
    case OPERATION_MOVE:
      return location = PLACE_NORTH | location = PLACE_SOUTH;
    case OPERATION_RETURN_NORTH, OPERATION_RETURN_SOUTH:
      return location = PLACE_STASH;
  endswitch;
end;

function returning() : boolean;
begin
  return mover_operation = OPERATION_RETURN_NORTH | mover_operation = OPERATION_RETURN_SOUTH;
end;

-- first step of each operation; a move writes the new copy, then clears the old one
procedure start_operation(operation : operation_t);
var update : value_t;
begin
  mover_operation := operation;
  mover_step := 0;
  switch operation
    case OPERATION_SEARCH_NORTH:
      issue(REQUEST_READ, PLACE_NORTH, 0);
    case OPERATION_SEARCH_SOUTH:
      issue(REQUEST_READ, PLACE_SOUTH, 0);
    case OPERATION_INSERT_NORTH:
      announce(1);
      location := PLACE_NORTH;
      issue(REQUEST_WRITE, PLACE_NORTH, 1);
    case OPERATION_INSERT_SOUTH:
      announce(1);
      location := PLACE_SOUTH;
      issue(REQUEST_WRITE, PLACE_SOUTH, 1);
    case OPERATION_INSERT_STASH:
      announce(1);
      location := PLACE_STASH;
      stash_step(1);
    case OPERATION_UPDATE:
      update := 3 - reference_value;
      announce(update);
      if location = PLACE_STASH then
        stash_step(update);
      else
        issue(REQUEST_WRITE, location, update);
      endif;
    case OPERATION_DELETE:
      announce(0);
      if location = PLACE_STASH then
        stash_step(0);
      else
        issue(REQUEST_CLEAR, location, 0);
      endif;
      location := PLACE_NONE;
    case OPERATION_MOVE:
      mover_source := location;
      location := other_place(location);
      issue(REQUEST_WRITE, location, reference_value);
    case OPERATION_RETURN_NORTH:
      location := PLACE_NORTH;
      issue(REQUEST_WRITE, PLACE_NORTH, reference_value);
    case OPERATION_RETURN_SOUTH:
      location := PLACE_SOUTH;
      issue(REQUEST_WRITE, PLACE_SOUTH, reference_value);
  endswitch;
end;

startstate "reset released"
begin
  north_copy := 0;
  south_copy := 0;
  stash_copy := 0;
  init_left := INIT_WORDS;
  landing_active := false;
  undefine landing_place;
  undefine landing_request;
  undefine landing_value;
  undefine landing_age;
  key_ready := false;
  undefine last_key;
  for i : index_t do
    wipe_entry(entries[i]);
  end;
  entry_count := 0;
  result_count := 0;
  location := PLACE_NONE;
  reference_value := 0;
  undefine next_value;
  finish_operation();
end;

ruleset operation : operation_t do
rule "mover starts an operation"
  mover_state = MOVER_IDLE & operation_allowed(operation)
==>
begin
  start_operation(operation);
end;
end;

-- at any time after the request, in place of the 32-cycle count
rule "mover request becomes urgent"
  mover_state = MOVER_REQUEST & !mover_urgent
==>
begin
  mover_urgent := true;
end;

-- every register loads from the state before the edge, so each step reads the old
-- values before it writes the new ones
ruleset lane0 : lane_t; lane1 : lane_t; taken : 0..2 do
rule "clock edge"
  (key_ready | (lane0 = LANE_NONE & lane1 = LANE_NONE)) & taken <= result_count
==>
var
  busy : array [bank_t] of boolean;
  taken_bank : array [bank_t] of boolean;
  reads : array [bank_t] of 0..3;
  writes : array [bank_t] of boolean;
  mover_read : boolean;
  mover_granted : boolean;
  first : 0..REORDER_DEPTH;
  second : 0..REORDER_DEPTH;
  free_banks : boolean;
  done : boolean;
  removed : 0..2;
  results : 0..2;
  new_key : key_t;
begin
  -- busy flags as the matcher sees them
  for b : bank_t do
    busy[b] := init_left > 0;
    taken_bank[b] := false;
    reads[b] := 0;
    writes[b] := init_left > 0;
  end;
  if mover_state = MOVER_WAIT & mover_request != REQUEST_READ & mover_age = BUSY_EDGE then
    busy[place_bank(mover_place)] := true;
  endif;
  cover "mover request waits for initialisation" init_left > 0 & mover_state = MOVER_REQUEST;

  -- matcher: urgent mover, two lookup slots, then the mover
  mover_granted := false;
  if mover_state = MOVER_REQUEST & mover_urgent & !busy[place_bank(mover_place)] then
    mover_granted := true;
    taken_bank[place_bank(mover_place)] := true;
    cover "urgent mover grant" exists i : index_t do
      i < entry_count & entries[i].phase = PHASE_QUEUE & entries[i].key = KEY_A
    end;
  endif;
  first := REORDER_DEPTH;
  second := REORDER_DEPTH;
  for i : index_t do
    if i < entry_count & entries[i].phase = PHASE_QUEUE then
      free_banks := !busy[north_bank(entries[i].key)] & !taken_bank[north_bank(entries[i].key)] &
                    !busy[south_bank(entries[i].key)] & !taken_bank[south_bank(entries[i].key)];
      cover "lookup held back by a busy flag"
        init_left = 0 & (busy[north_bank(entries[i].key)] | busy[south_bank(entries[i].key)]);
      if first = REORDER_DEPTH then
        if free_banks then
          first := i;
          taken_bank[north_bank(entries[i].key)] := true;
          taken_bank[south_bank(entries[i].key)] := true;
        endif;
      elsif second = REORDER_DEPTH then
        if entries[i].equal & i = first + 1 then
          cover "equal key shares the second slot" true;
          second := i;
          entries[i].shared := true;
        elsif free_banks then
          cover "second slot on other banks" true;
          second := i;
          taken_bank[north_bank(entries[i].key)] := true;
          taken_bank[south_bank(entries[i].key)] := true;
        endif;
      endif;
    endif;
  end;
  cover "younger lookup granted first" first > 0 & first < REORDER_DEPTH & entries[0].phase = PHASE_QUEUE;
  if mover_state = MOVER_REQUEST & !mover_urgent &
     !busy[place_bank(mover_place)] & !taken_bank[place_bank(mover_place)] then
    mover_granted := true;
  endif;
  cover "mover granted the edge after a write response"
    mover_granted & landing_active & landing_age = RESPONSE_EDGE;

  -- sram accesses at this edge
  for i : index_t do
    if i < entry_count & entries[i].phase = PHASE_PIPE then
      if entries[i].age = READ_EDGE - 1 & !entries[i].shared then
        reads[north_bank(entries[i].key)] := reads[north_bank(entries[i].key)] + 1;
        reads[south_bank(entries[i].key)] := reads[south_bank(entries[i].key)] + 1;
      endif;
    endif;
  end;
  mover_read := mover_state = MOVER_WAIT & mover_age = READ_EDGE - 1;
  if mover_read then
    reads[place_bank(mover_place)] := reads[place_bank(mover_place)] + 1;
    assert !(landing_active & landing_place = mover_place) "mover read ahead of its own write";
  endif;
  if landing_active & landing_age = WRITE_EDGE - 1 then
    writes[place_bank(landing_place)] := true;
  endif;
  for b : bank_t do
    assert reads[b] <= 1 "two reads of one bank at one edge";
    assert !(writes[b] & reads[b] > 0) "sram read and write at one edge";
    cover "lookup read one edge before a write"
      reads[b] > 0 & landing_active & landing_age = WRITE_EDGE - 2 & place_bank(landing_place) = b;
  end;

  -- lookups: both banks read at one edge, stash compared in the cycle after the grant
  for i : index_t do
    if i < entry_count & entries[i].phase = PHASE_PIPE then
      if entries[i].age = READ_EDGE - 1 then
        assert entries[i].allowed[merged(entries[i])] "lookup result matches no serialisation";
        cover "lookup reads a key held in both buckets"
          entries[i].key = KEY_A & north_copy != 0 & south_copy != 0;
        cover "lookup found a key in the table after its stash compare hit"
          entries[i].key = KEY_A & entries[i].stash != 0 & stash_copy = 0 & north_copy + south_copy != 0;
        undefine entries[i].allowed;
        undefine entries[i].stash;
        undefine entries[i].key;
        undefine entries[i].shared;
      elsif entries[i].age = 0 then
        if entries[i].key = KEY_A then
          entries[i].stash := stash_copy;
        else
          entries[i].stash := 0;
        endif;
      endif;
    endif;
  end;

  -- reorder buffer head to the result port registers
  results := result_count - taken;
  removed := 0;
  while removed < entry_count & results < 2 & entries[removed].phase = PHASE_REORDER do
    removed := removed + 1;
    results := results + 1;
  end;
  cover "result port holds its results"
    taken = 0 & result_count = 2 & entry_count > 0 & entries[0].phase = PHASE_REORDER;
  result_count := results;

  -- tile write
  if landing_active then
    if landing_age = WRITE_EDGE - 1 then
      if landing_request = REQUEST_WRITE then
        set_table_copy(landing_place, landing_value);
      else
        set_table_copy(landing_place, 0);
      endif;
      landing_active := false;
      undefine landing_place;
      undefine landing_request;
      undefine landing_value;
      undefine landing_age;
    else
      landing_age := landing_age + 1;
    endif;
  endif;

  -- mover: stash write, response, grant
  done := false;
  if mover_state = MOVER_STASH then
    if returning() then
      cover "stash return clears the stash while a lookup of A waits for its read" exists i : index_t do
        i < entry_count & entries[i].phase = PHASE_PIPE & entries[i].age < READ_EDGE &
        !isundefined(entries[i].key) & entries[i].key = KEY_A
      end;
    endif;
    stash_copy := mover_value;
    done := true;
  elsif mover_state = MOVER_WAIT then
    if returning() & mover_age = STASH_CLEAR_EDGE - 1 then
      stash_copy := 0;
    endif;
    if mover_age = RESPONSE_EDGE - 1 then
      if mover_request != REQUEST_READ then
        assert !landing_active "two tile writes waiting";
        landing_active := true;
        landing_place := mover_place;
        landing_request := mover_request;
        landing_value := mover_value;
        landing_age := RESPONSE_EDGE;
      endif;
      if mover_operation = OPERATION_MOVE & mover_step = 0 then
        mover_step := 1;
        issue(REQUEST_CLEAR, mover_source, 0);
      elsif returning() & STASH_CLEAR_EDGE > RESPONSE_EDGE then
        stash_step(0);
      else
        done := true;
      endif;
    else
      mover_age := mover_age + 1;
    endif;
  elsif mover_state = MOVER_REQUEST & mover_granted then
    mover_state := MOVER_WAIT;
    mover_age := 0;
    undefine mover_urgent;
  endif;

  -- lookup pipeline
  for i : index_t do
    if i < entry_count then
      switch entries[i].phase
        case PHASE_PORT:
          entries[i].phase := PHASE_QUEUE;
        case PHASE_QUEUE:
          if i = first | i = second then
            entries[i].phase := PHASE_PIPE;
            entries[i].age := 0;
            undefine entries[i].equal;
          endif;
        case PHASE_PIPE:
          if entries[i].age = REORDER_EDGE - 1 then
            entries[i].phase := PHASE_REORDER;
            undefine entries[i].age;
          else
            entries[i].age := entries[i].age + 1;
          endif;
        case PHASE_REORDER:
      endswitch;
    endif;
  end;
  if removed > 0 then
    for i : index_t do
      if i + removed < entry_count then
        entries[i] := entries[i + removed];
      else
        wipe_entry(entries[i]);
      endif;
    end;
    entry_count := entry_count - removed;
  endif;

  -- key port register
  if lane0 != LANE_NONE then
    assert entry_count < REORDER_DEPTH "reorder buffer overflow";
    if lane0 = LANE_A then new_key := KEY_A; else new_key := KEY_B; endif;
    start_lookup(entries[entry_count], new_key, !isundefined(last_key) & last_key = new_key);
    last_key := new_key;
    entry_count := entry_count + 1;
  endif;
  if lane1 != LANE_NONE then
    assert entry_count < REORDER_DEPTH "reorder buffer overflow";
    if lane1 = LANE_A then new_key := KEY_A; else new_key := KEY_B; endif;
    start_lookup(entries[entry_count], new_key, !isundefined(last_key) & last_key = new_key);
    last_key := new_key;
    entry_count := entry_count + 1;
  endif;
  assert queue_count() <= QUEUE_DEPTH "queue overflow";

  if done then
    finish_operation();
  endif;

  if init_left > 0 then
    init_left := init_left - 1;
  endif;

  -- keyN_ready for the next edge
  if READY_COUNTS_KEY_PORT = 1 then
    key_ready := init_left = 0 & waiting_count() + 2 <= QUEUE_DEPTH & entry_count + 2 <= REORDER_DEPTH;
  else
    key_ready := init_left = 0 & queue_count() + 2 <= QUEUE_DEPTH & entry_count + 2 <= REORDER_DEPTH;
  endif;
end;
end;

invariant "one copy of A between operations"
  mover_state = MOVER_IDLE & !landing_active ->
    (north_copy != 0 ? 1 : 0) + (south_copy != 0 ? 1 : 0) + (stash_copy != 0 ? 1 : 0) = (reference_value != 0 ? 1 : 0);

invariant "stored result is the reference value"
  mover_state = MOVER_IDLE & !landing_active ->
    (north_copy = 0 | north_copy = reference_value) &
    (south_copy = 0 | south_copy = reference_value) &
    (stash_copy = 0 | stash_copy = reference_value);

liveness "every accepted key gets its result"
  entry_count = 0 & result_count = 0 & mover_state = MOVER_IDLE;
