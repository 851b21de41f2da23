-- lock protocol between the spine and the banks, one list operation per step

const
  SLOTS : 2;
  KEYS : 3;
  BANKS : 1;
  WAYS : 2;
  KEYS_PER_TRANSACTION : 2;
  QUEUE_DEPTH : 1;
  REPEATED_COMPLETIONS : 1;

  -- fault switches, 0 in the checked model
  SHARED_CREDITS : 0;
  GENERATION_ONLY_CHECK : 0;
  LATE_REPEAT : 0;
  READ_PAST_WAITER : 0;

type
  slot_t : 0..SLOTS-1;
  occupancy_t : 0..SLOTS;
  generation_t : 0..1;
  key_t : 0..KEYS-1;
  key_choice_t : 0..KEYS;
  bank_t : 0..BANKS-1;
  way_t : 0..WAYS-1;
  way_choice_t : 0..WAYS;
  count_t : 0..2 * SLOTS;
  waiters_t : 0..SLOTS;
  pending_t : 0..2;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  waiter_index_t : 0..SLOTS-1;
  access_t : enum { unused, read, write };
  slot_state_t : enum { free, waiting, live, retired };

  append_t : record
    key : key_t;
    slot : slot_t;
    write : boolean;
  end;

  -- write names the released holder's mode for the checks only
  release_t : record
    key : key_t;
    write : boolean;
  end;

  waiter_t : record
    slot : slot_t;
    write : boolean;
  end;

  way_record_t : record
    valid : boolean;
    key : key_t;
    write : boolean;
    count : count_t;
    waiters : waiters_t;
    waiter : array [waiter_index_t] of waiter_t;
  end;

  bank_record_t : record
    append_queue : array [queue_index_t] of append_t;
    append_count : queue_count_t;
    release_queue : array [queue_index_t] of release_t;
    release_count : queue_count_t;
    way : array [way_t] of way_record_t;
    walk : boolean;
    walk_way : way_t;
  end;

  stop_record_t : record
    append_credit : queue_count_t;
    release_credit : queue_count_t;
  end;

  slot_record_t : record
    state : slot_state_t;
    generation : generation_t;
    access : array [key_t] of access_t;
    pending : pending_t;
    granted : array [key_t] of boolean;
  end;

  ingress_send_t : record
    valid : boolean;
    slot : slot_t;
    access : array [key_t] of access_t;
  end;

  release_send_t : record
    valid : boolean;
    access : array [key_t] of access_t;
  end;

  completion_record_t : record
    valid : boolean;
    slot : slot_t;
    generation : generation_t;
  end;

var
  slot : array [slot_t] of slot_record_t;
  head : slot_t;
  occupancy : occupancy_t;
  tail_generation : generation_t;
  ingress_send : ingress_send_t;
  release_send : release_send_t;
  stop : array [bank_t] of stop_record_t;
  bank : array [bank_t] of bank_record_t;

  -- model only: holders retired but not yet released, and the completion the fabric can repeat
  released_readers : array [key_t] of count_t;
  released_writers : array [key_t] of count_t;
  completion : completion_record_t;

-- one bucket per bank; with two banks the last key is alone in bank 1
function bank_of(k : key_t) : bank_t;
begin
  if k < KEYS - 1 | BANKS = 1 then
    return 0;
  else
    return 1;
  end;
end;

function age(s : slot_t) : slot_t;
begin
  return (s + SLOTS - head) % SLOTS;
end;

function occupied(s : slot_t) : boolean;
begin
  return age(s) < occupancy;
end;

function older(t : slot_t; s : slot_t) : boolean;
begin
  return occupied(t) & age(t) < age(s);
end;

function find_way(b : bank_t; k : key_t) : way_choice_t;
begin
  for w : way_t do
    if bank[b].way[w].valid then
      if bank[b].way[w].key = k then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function first_free_way(b : bank_t) : way_choice_t;
begin
  for w : way_t do
    if !bank[b].way[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function key_count(s : slot_t) : pending_t;
var n : 0..KEYS;
begin
  n := 0;
  for k : key_t do
    if slot[s].access[k] != unused then
      n := n + 1;
    end;
  end;
  return n;
end;

function granted_count(s : slot_t) : pending_t;
var n : 0..KEYS;
begin
  n := 0;
  for k : key_t do
    if slot[s].granted[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- credits

function append_credit_available(b : bank_t) : boolean;
begin
  return stop[b].append_credit > 0;
end;

function release_credit_available(b : bank_t) : boolean;
begin
  if SHARED_CREDITS = 1 then
    return stop[b].append_credit > 0;
  else
    return stop[b].release_credit > 0;
  end;
end;

procedure take_release_credit(b : bank_t);
begin
  if SHARED_CREDITS = 1 then
    stop[b].append_credit := stop[b].append_credit - 1;
  else
    stop[b].release_credit := stop[b].release_credit - 1;
  end;
end;

procedure return_release_credit(b : bank_t);
begin
  if SHARED_CREDITS = 1 then
    stop[b].append_credit := stop[b].append_credit + 1;
  else
    stop[b].release_credit := stop[b].release_credit + 1;
  end;
end;

-- bank side

procedure grant(s : slot_t; k : key_t);
begin
  assert slot[s].state = waiting "grant for a slot that is not waiting";
  assert slot[s].access[k] != unused "grant of a key the slot did not declare";
  assert !slot[s].granted[k] "second grant of one key to one slot";
  for t : slot_t do
    if older(t, s) then
      if slot[t].access[k] != unused then
        assert slot[t].granted[k] "grant overtakes an older transaction on its key";
      end;
    end;
  end;
  slot[s].granted[k] := true;
  assert slot[s].pending > 0 "pending count below zero";
  slot[s].pending := slot[s].pending - 1;
end;

procedure pop_append(b : bank_t);
begin
  for i : queue_index_t do
    if i + 1 < bank[b].append_count then
      bank[b].append_queue[i] := bank[b].append_queue[i + 1];
    end;
  end;
  bank[b].append_count := bank[b].append_count - 1;
  undefine bank[b].append_queue[bank[b].append_count];
  stop[b].append_credit := stop[b].append_credit + 1;
end;

procedure pop_release(b : bank_t);
begin
  for i : queue_index_t do
    if i + 1 < bank[b].release_count then
      bank[b].release_queue[i] := bank[b].release_queue[i + 1];
    end;
  end;
  bank[b].release_count := bank[b].release_count - 1;
  undefine bank[b].release_queue[bank[b].release_count];
  return_release_credit(b);
end;

-- unlinks the head waiter and grants it, returns whether a reader walk follows
function grant_head(b : bank_t; w : way_t) : boolean;
var head_waiter : waiter_t;
begin
  head_waiter := bank[b].way[w].waiter[0];
  for i : waiter_index_t do
    if i + 1 < bank[b].way[w].waiters then
      bank[b].way[w].waiter[i] := bank[b].way[w].waiter[i + 1];
    end;
  end;
  bank[b].way[w].waiters := bank[b].way[w].waiters - 1;
  undefine bank[b].way[w].waiter[bank[b].way[w].waiters];
  bank[b].way[w].write := head_waiter.write;
  bank[b].way[w].count := bank[b].way[w].count + 1;
  grant(head_waiter.slot, bank[b].way[w].key);
  if head_waiter.write | bank[b].way[w].waiters = 0 then
    return false;
  end;
  return !bank[b].way[w].waiter[0].write;
end;

function append_would_grant(b : bank_t) : boolean;
var request : append_t;
var w : way_choice_t;
begin
  request := bank[b].append_queue[0];
  w := find_way(b, request.key);
  if w = WAYS then
    return true;
  end;
  return !request.write & !bank[b].way[w].write
         & (bank[b].way[w].waiters = 0 | READ_PAST_WAITER = 1);
end;

function append_can_issue(b : bank_t) : boolean;
var w : way_choice_t;
begin
  if bank[b].append_count = 0 | bank[b].walk then
    return false;
  end;
  w := find_way(b, bank[b].append_queue[0].key);
  if w = WAYS & first_free_way(b) = WAYS then
    return false;
  end;
  return true;
end;

function release_can_issue(b : bank_t) : boolean;
begin
  return bank[b].release_count > 0 & !bank[b].walk;
end;

ruleset b : bank_t do
  rule "bank takes an append"
    append_can_issue(b)
  ==>
  var request : append_t;
  var w : way_choice_t;
  begin
    request := bank[b].append_queue[0];
    w := find_way(b, request.key);
    if w = WAYS then
      w := first_free_way(b);
      bank[b].way[w].valid := true;
      bank[b].way[w].key := request.key;
      bank[b].way[w].write := request.write;
      bank[b].way[w].count := 1;
      bank[b].way[w].waiters := 0;
      grant(request.slot, request.key);
    elsif append_would_grant(b) then
      bank[b].way[w].count := bank[b].way[w].count + 1;
      grant(request.slot, request.key);
    else
      bank[b].way[w].waiter[bank[b].way[w].waiters].slot := request.slot;
      bank[b].way[w].waiter[bank[b].way[w].waiters].write := request.write;
      bank[b].way[w].waiters := bank[b].way[w].waiters + 1;
    end;
    pop_append(b);
  end;

  rule "bank takes a release"
    release_can_issue(b)
  ==>
  var request : release_t;
  var w : way_choice_t;
  begin
    request := bank[b].release_queue[0];
    w := find_way(b, request.key);
    assert w != WAYS "release matches no way";
    assert bank[b].way[w].count > 0 "release finds a count of zero";
    if request.write then
      assert released_writers[request.key] > 0 "release without a retired holder";
      released_writers[request.key] := released_writers[request.key] - 1;
    else
      assert released_readers[request.key] > 0 "release without a retired holder";
      released_readers[request.key] := released_readers[request.key] - 1;
    end;
    bank[b].way[w].count := bank[b].way[w].count - 1;
    if bank[b].way[w].count = 0 then
      if bank[b].way[w].waiters > 0 then
        if grant_head(b, w) then
          bank[b].walk := true;
          bank[b].walk_way := w;
        end;
      else
        undefine bank[b].way[w];
        bank[b].way[w].valid := false;
      end;
    end;
    pop_release(b);
  end;

  rule "bank continues a reader walk"
    bank[b].walk
  ==>
  begin
    if !grant_head(b, bank[b].walk_way) then
      bank[b].walk := false;
      undefine bank[b].walk_way;
    end;
  end;
end;

-- spine side

ruleset first : key_choice_t; second : key_choice_t; first_write : boolean; second_write : boolean do
  rule "ingress takes a transaction"
    !ingress_send.valid & occupancy < SLOTS
    & (first = KEYS -> second = KEYS & !first_write)
    & (second = KEYS -> !second_write)
    & (second != KEYS -> first < second & KEYS_PER_TRANSACTION = 2)
  ==>
  var s : slot_t;
  begin
    s := (head + occupancy) % SLOTS;
    slot[s].state := waiting;
    slot[s].generation := tail_generation;
    for k : key_t do
      slot[s].access[k] := unused;
      slot[s].granted[k] := false;
    end;
    if first != KEYS then
      slot[s].access[first] := first_write ? write : read;
    end;
    if second != KEYS then
      slot[s].access[second] := second_write ? write : read;
    end;
    slot[s].pending := key_count(s);
    if slot[s].pending > 0 then
      ingress_send.valid := true;
      ingress_send.slot := s;
      ingress_send.access := slot[s].access;
    end;
    occupancy := occupancy + 1;
    if s = SLOTS - 1 then
      tail_generation := 1 - tail_generation;
    end;
  end;
end;

function next_append_key(b : bank_t) : key_choice_t;
begin
  for k : key_t do
    if ingress_send.access[k] != unused & bank_of(k) = b then
      return k;
    end;
  end;
  return KEYS;
end;

function next_release_key(b : bank_t) : key_choice_t;
begin
  for k : key_t do
    if release_send.access[k] != unused & bank_of(k) = b then
      return k;
    end;
  end;
  return KEYS;
end;

function ingress_send_empty() : boolean;
begin
  for k : key_t do
    if ingress_send.access[k] != unused then
      return false;
    end;
  end;
  return true;
end;

function release_send_empty() : boolean;
begin
  for k : key_t do
    if release_send.access[k] != unused then
      return false;
    end;
  end;
  return true;
end;

ruleset b : bank_t do
  rule "stop sends an append"
    ingress_send.valid & append_credit_available(b) & next_append_key(b) != KEYS
  ==>
  var k : key_t;
  begin
    k := next_append_key(b);
    stop[b].append_credit := stop[b].append_credit - 1;
    assert bank[b].append_count < QUEUE_DEPTH "append queue overflow";
    bank[b].append_queue[bank[b].append_count].key := k;
    bank[b].append_queue[bank[b].append_count].slot := ingress_send.slot;
    bank[b].append_queue[bank[b].append_count].write := ingress_send.access[k] = write;
    bank[b].append_count := bank[b].append_count + 1;
    ingress_send.access[k] := unused;
    if ingress_send_empty() then
      undefine ingress_send;
      ingress_send.valid := false;
    end;
  end;

  rule "stop sends a release"
    release_send.valid & release_credit_available(b) & next_release_key(b) != KEYS
  ==>
  var k : key_t;
  begin
    k := next_release_key(b);
    take_release_credit(b);
    assert bank[b].release_count < QUEUE_DEPTH "release queue overflow";
    bank[b].release_queue[bank[b].release_count].key := k;
    bank[b].release_queue[bank[b].release_count].write := release_send.access[k] = write;
    bank[b].release_count := bank[b].release_count + 1;
    release_send.access[k] := unused;
    if release_send_empty() then
      undefine release_send;
      release_send.valid := false;
    end;
  end;
end;

rule "window dispatches the oldest ready slot"
  exists s : slot_t do slot[s].state = waiting & slot[s].pending = 0 endexists
==>
var pick : slot_t;
begin
  for i : slot_t do
    if i < occupancy then
      if slot[(head + occupancy - 1 - i) % SLOTS].state = waiting
         & slot[(head + occupancy - 1 - i) % SLOTS].pending = 0 then
        pick := (head + occupancy - 1 - i) % SLOTS;
      end;
    end;
  end;
  slot[pick].state := live;
  if LATE_REPEAT = 0 & completion.valid then
    if completion.slot = pick & completion.generation = slot[pick].generation then
      undefine completion;
      completion.valid := false;
    end;
  end;
end;

procedure retire(s : slot_t);
begin
  slot[s].state := retired;
  for k : key_t do
    if slot[s].access[k] != unused then
      assert slot[s].granted[k] "completion of a transaction that does not hold its key";
      if slot[s].access[k] = write then
        released_writers[k] := released_writers[k] + 1;
      else
        released_readers[k] := released_readers[k] + 1;
      end;
    end;
  end;
  release_send.valid := true;
  release_send.access := slot[s].access;
  if release_send_empty() then
    undefine release_send;
    release_send.valid := false;
  end;
  while occupancy > 0 & slot[head].state = retired do
    slot[head].state := free;
    undefine slot[head].access;
    undefine slot[head].pending;
    undefine slot[head].granted;
    head := (head + 1) % SLOTS;
    occupancy := occupancy - 1;
  end;
end;

function completion_accepted(s : slot_t; g : generation_t) : boolean;
begin
  if GENERATION_ONLY_CHECK = 1 then
    return slot[s].generation = g;
  else
    return slot[s].state = live & slot[s].generation = g;
  end;
end;

-- the fabric keeps one earlier completion, of its choice, to repeat
ruleset s : slot_t; keep : boolean do
  rule "fabric completes a transaction"
    !release_send.valid & slot[s].state = live & (keep -> completion.valid)
  ==>
  begin
    if !keep & REPEATED_COMPLETIONS = 1 then
      completion.valid := true;
      completion.slot := s;
      completion.generation := slot[s].generation;
    end;
    retire(s);
  end;
end;

rule "fabric repeats a completion"
  !release_send.valid & completion.valid
==>
begin
  assert !completion_accepted(completion.slot, completion.generation) "repeated completion accepted";
end;

startstate "reset"
begin
  for s : slot_t do
    slot[s].state := free;
    slot[s].generation := 1;
    undefine slot[s].access;
    undefine slot[s].pending;
    undefine slot[s].granted;
  end;
  for k : key_t do
    released_readers[k] := 0;
    released_writers[k] := 0;
  end;
  head := 0;
  occupancy := 0;
  tail_generation := 0;
  undefine ingress_send;
  ingress_send.valid := false;
  undefine release_send;
  release_send.valid := false;
  undefine completion;
  completion.valid := false;
  for b : bank_t do
    undefine bank[b];
    bank[b].append_count := 0;
    bank[b].release_count := 0;
    for w : way_t do
      bank[b].way[w].valid := false;
    end;
    bank[b].walk := false;
    stop[b].append_credit := QUEUE_DEPTH;
    stop[b].release_credit := SHARED_CREDITS = 1 ? 0 : QUEUE_DEPTH;
  end;
end;

-- checks

invariant "no two live transactions conflict on a key"
  forall s : slot_t do forall t : slot_t do forall k : key_t do
    (s != t & slot[s].state = live & slot[t].state = live
            & slot[s].access[k] != unused & slot[t].access[k] != unused)
    -> (slot[s].access[k] = read & slot[t].access[k] = read)
  endforall endforall endforall;

function current(s : slot_t) : boolean;
begin
  return slot[s].state = waiting | slot[s].state = live;
end;

function holders(k : key_t) : 0..3 * SLOTS;
var n : 0..3 * SLOTS;
begin
  n := released_readers[k] + released_writers[k];
  for s : slot_t do
    if current(s) then
      if slot[s].granted[k] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function writers(k : key_t) : 0..3 * SLOTS;
var n : 0..3 * SLOTS;
begin
  n := released_writers[k];
  for s : slot_t do
    if current(s) then
      if slot[s].granted[k] & slot[s].access[k] = write then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "no writer shares a key"
  forall k : key_t do
    writers(k) > 0 -> holders(k) = 1
  endforall;

invariant "bank count and mode stand for exactly the holders"
  forall k : key_t do
    find_way(bank_of(k), k) = WAYS
    ? holders(k) = 0
    : (bank[bank_of(k)].way[find_way(bank_of(k), k)].count = holders(k)
       & (holders(k) > 0
          -> bank[bank_of(k)].way[find_way(bank_of(k), k)].write = (writers(k) > 0)))
  endforall;

invariant "pending count is the number of grants not yet received"
  forall s : slot_t do
    slot[s].state = waiting
    -> slot[s].pending = key_count(s) - granted_count(s)
  endforall;

invariant "pending count reaches zero exactly when every key is held"
  forall s : slot_t do
    slot[s].state != free & slot[s].state != retired
    -> ((slot[s].pending = 0)
        = forall k : key_t do
            slot[s].access[k] != unused -> slot[s].granted[k]
          endforall)
  endforall;

invariant "every waiter is a waiting transaction that declared the key"
  forall b : bank_t do forall w : way_t do forall i : waiter_index_t do
    (bank[b].way[w].valid & i < bank[b].way[w].waiters)
    -> (slot[bank[b].way[w].waiter[i].slot].state = waiting
        & slot[bank[b].way[w].waiter[i].slot].access[bank[b].way[w].key] != unused
        & !slot[bank[b].way[w].waiter[i].slot].granted[bank[b].way[w].key])
  endforall endforall endforall;

liveness "every transaction can finish"
  occupancy = 0;

-- scenarios the run must reach
cover "append waits for a way in a full bucket"
  bank[0].append_count > 0 & bank[0].walk = false
  & find_way(0, bank[0].append_queue[0].key) = WAYS & first_free_way(0) = WAYS;
cover "reader walk in progress"
  exists b : bank_t do bank[b].walk endexists;
cover "granted count above the number of slots"
  exists b : bank_t do exists w : way_t do
    bank[b].way[w].valid & bank[b].way[w].count > SLOTS
  endexists endexists;
