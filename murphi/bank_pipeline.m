-- bank pipeline, one rule firing per rising edge of clk

const
  BUCKETS : 2;
  WAYS : 2;
  KEYS : 4;
  SLOTS : 4;
  NODES : 4;
  NODES_PER_ROW : 4;
  QUEUE_DEPTH : 2;

  -- 1 as documented; 0 only in the fault runs
  FORWARD_UPDATE : 1;
  SQUASH : 1;
  WALK_HOLD : 1;

  -- 0 as documented: the forwarded row brings only the key that its own writer wrote
  KEY_FORWARD_PER_WAY : 1;

type
  bucket_t : 0..BUCKETS-1;
  way_t : 0..WAYS-1;
  way_choice_t : 0..WAYS;
  key_t : 0..KEYS-1;
  slot_t : 0..SLOTS-1;
  slot_count_t : 0..SLOTS;
  node_t : 0..NODES-1;
  count_t : 0..SLOTS;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  kind_t : enum { append, release };
  transaction_state_t : enum { unused, sent, granted, releasing, done };

  -- slot of a release names the holder that releases, for the checks only
  operation_t : record
    kind : kind_t;
    key : key_t;
    slot : slot_t;
    write : boolean;
  end;

  way_meta_t : record
    valid : boolean;
    write : boolean;
    count : count_t;
    waiter : boolean;
    head : node_t;
    tail : node_t;
  end;

  row_t : array [way_t] of way_meta_t;
  key_row_t : array [way_t] of key_t;

  own_t : record
    slot : slot_t;
    write : boolean;
  end;

  link_t : record
    next : node_t;
    next_write : boolean;
  end;

  queue_t : record
    entry : array [queue_index_t] of operation_t;
    count : queue_count_t;
  end;

  match_register_t : record
    valid : boolean;
    operation : operation_t;
    select_update : boolean;
    select_last_write : boolean;
    meta_unknown : boolean;
    key_unknown : array [way_t] of boolean;
  end;

  update_register_t : record
    valid : boolean;
    operation : operation_t;
    row : row_t;
    way : way_choice_t;
    free_way : way_choice_t;
    granting : boolean;
    full : boolean;
  end;

  last_write_t : record
    valid : boolean;
    bucket : bucket_t;
    row : row_t;
    key_written : boolean;
    key_way : way_t;
    key : key_t;
  end;

  walk_register_t : record
    active : boolean;
    bucket : bucket_t;
    way : way_t;
    row : row_t;
    node : node_t;
    granted : count_t;
  end;

  transaction_t : record
    state : transaction_state_t;
    key : key_t;
    write : boolean;
  end;

var
  -- macros
  meta_memory : array [bucket_t] of row_t;
  key_memory : array [bucket_t] of key_row_t;
  own_memory : array [node_t] of own_t;
  link_memory : array [node_t] of link_t;

  -- pipeline
  append_queue : queue_t;
  release_queue : queue_t;
  match : match_register_t;
  update : update_register_t;
  last_write : last_write_t;
  walk : walk_register_t;
  blocked : boolean;
  blocked_bucket : bucket_t;
  free_map : array [node_t] of boolean;
  prefetch_valid : boolean;
  prefetch : node_t;
  append_credit_pulse : boolean;
  release_credit_pulse : boolean;

  -- bank stop
  append_credit : queue_count_t;
  release_credit : queue_count_t;
  append_request_valid : boolean;
  append_request : operation_t;
  release_request_valid : boolean;
  release_request : operation_t;

  -- model only: transactions, sequential reference of the bucket state, grants it owes
  transaction : array [slot_t] of transaction_t;
  next_slot : slot_count_t;
  reference_meta : array [bucket_t] of row_t;
  reference_key : array [bucket_t] of key_row_t;
  reference_own : array [node_t] of own_t;
  reference_link : array [node_t] of link_t;
  owed : array [slot_t] of boolean;

-- keys 0 to KEYS-2 share bucket 0, the last key is alone in bucket 1
function bucket_of(k : key_t) : bucket_t;
begin
  if k < KEYS - 1 then
    return 0;
  else
    return 1;
  end;
end;

function node_row(n : node_t) : 0..(NODES-1) / NODES_PER_ROW;
begin
  return n / NODES_PER_ROW;
end;

procedure clear_way(var way : way_meta_t);
begin
  undefine way;
  way.valid := false;
end;

function find_way(row : row_t; key : key_row_t; k : key_t) : way_choice_t;
begin
  for w : way_t do
    if row[w].valid then
      if key[w] = k then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function first_free_way(row : row_t) : way_choice_t;
begin
  for w : way_t do
    if !row[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function same_way(a : way_meta_t; b : way_meta_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.write != b.write | a.count != b.count | a.waiter != b.waiter then
    return false;
  end;
  if !a.waiter then
    return true;
  end;
  return a.head = b.head & a.tail = b.tail;
end;

-- window side checks for a grant leaving the grant register
procedure check_grant(s : slot_t);
var k : key_t;
begin
  assert transaction[s].state = sent "grant for a transaction that is not waiting";
  assert owed[s] "grant that the sequential reference does not give";
  owed[s] := false;
  k := transaction[s].key;
  for t : slot_t do
    if t != s & transaction[t].state != unused then
      if transaction[t].key = k then
        if t < s then
          assert transaction[t].state != sent "grant overtakes an older transaction on its key";
        end;
        if transaction[t].state = granted | transaction[t].state = releasing then
          assert !transaction[t].write & !transaction[s].write "conflicting holders";
        end;
      end;
    end;
  end;
  transaction[s].state := granted;
end;

-- sequential reference: one operation applied whole, in issue order
procedure reference_apply(operation : operation_t; node : node_t; node_valid : boolean);
var b : bucket_t;
var w : way_choice_t;
var n : node_t;
var last : boolean;
var readers : count_t;
begin
  b := bucket_of(operation.key);
  w := find_way(reference_meta[b], reference_key[b], operation.key);
  if operation.kind = append then
    if w = WAYS then
      w := first_free_way(reference_meta[b]);
      assert w != WAYS "reference applies a blocked append";
      reference_meta[b][w].valid := true;
      reference_meta[b][w].write := operation.write;
      reference_meta[b][w].count := 1;
      reference_meta[b][w].waiter := false;
      reference_key[b][w] := operation.key;
      owed[operation.slot] := true;
    elsif !operation.write & !reference_meta[b][w].write & !reference_meta[b][w].waiter then
      reference_meta[b][w].count := reference_meta[b][w].count + 1;
      owed[operation.slot] := true;
    else
      assert node_valid "no free node for a linked append";
      reference_own[node].slot := operation.slot;
      reference_own[node].write := operation.write;
      undefine reference_link[node];
      if reference_meta[b][w].waiter then
        reference_link[reference_meta[b][w].tail].next := node;
        reference_link[reference_meta[b][w].tail].next_write := operation.write;
      else
        reference_meta[b][w].head := node;
      end;
      reference_meta[b][w].tail := node;
      reference_meta[b][w].waiter := true;
    end;
  else
    assert w != WAYS "release matches no way";
    if reference_meta[b][w].count > 1 then
      reference_meta[b][w].count := reference_meta[b][w].count - 1;
    elsif !reference_meta[b][w].waiter then
      clear_way(reference_meta[b][w]);
      undefine reference_key[b][w];
    else
      n := reference_meta[b][w].head;
      readers := 0;
      last := false;
      while !last do
        owed[reference_own[n].slot] := true;
        readers := readers + 1;
        reference_meta[b][w].write := reference_own[n].write;
        if n = reference_meta[b][w].tail then
          reference_meta[b][w].waiter := false;
          undefine reference_meta[b][w].head;
          undefine reference_meta[b][w].tail;
          last := true;
        else
          reference_meta[b][w].head := reference_link[n].next;
          last := reference_own[n].write | reference_link[n].next_write;
        end;
        undefine reference_own[n];
        undefine reference_link[n];
        if !last then
          n := reference_meta[b][w].head;
        end;
      end;
      reference_meta[b][w].count := readers;
    end;
  end;
end;

procedure push(var queue : queue_t; operation : operation_t);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count] := operation;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t; operation : operation_t);
begin
  assert queue.count > 0 "freed entry missing";
  assert queue.entry[0].kind = operation.kind & queue.entry[0].key = operation.key
         & queue.entry[0].slot = operation.slot "freed entry is not the matched operation";
  for i : queue_index_t do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

-- row that the operation in the update stage writes, and whether it writes
function update_writes(u : update_register_t) : boolean;
begin
  if !u.valid then
    return false;
  end;
  if u.operation.kind = append then
    return !u.full;
  end;
  return !u.granting;
end;

function update_row(u : update_register_t; node : node_t) : row_t;
var row : row_t;
var w : way_t;
begin
  row := u.row;
  if u.operation.kind = append then
    if u.way = WAYS then
      w := u.free_way;
      row[w].valid := true;
      row[w].write := u.operation.write;
      row[w].count := 1;
      row[w].waiter := false;
      undefine row[w].head;
      undefine row[w].tail;
    else
      w := u.way;
      if !u.operation.write & !row[w].write & !row[w].waiter then
        row[w].count := row[w].count + 1;
      else
        if !row[w].waiter then
          row[w].head := node;
        end;
        row[w].tail := node;
        row[w].waiter := true;
      end;
    end;
  else
    w := u.way;
    if row[w].count > 1 then
      row[w].count := row[w].count - 1;
    else
      clear_way(row[w]);
    end;
  end;
  return row;
end;

function walk_ends(node : node_t; tail : node_t) : boolean;
begin
  if own_memory[node].write | node = tail then
    return true;
  end;
  return link_memory[node].next_write;
end;

procedure write_row(b : bucket_t; row : row_t);
begin
  meta_memory[b] := row;
  last_write.valid := true;
  last_write.bucket := b;
  last_write.row := row;
  last_write.key_written := false;
  undefine last_write.key_way;
  undefine last_write.key;
end;

-- keys of the valid ways from the key macros, except the ways whose key is forwarded
procedure read_row(macro : key_row_t; row : row_t; var key : key_row_t; unknown : array [way_t] of boolean;
                   forwarded : way_choice_t; also_forwarded : way_choice_t);
begin
  for x : way_t do
    if x = forwarded | x = also_forwarded then
      undefine key[x];
    elsif row[x].valid then
      assert !unknown[x] "compare with an unknown key";
      key[x] := macro[x];
    else
      undefine key[x];
    end;
  end;
end;

-- the stop counts a credit pulse in the cycle it arrives
function stop_credit(credit : queue_count_t; pulse : boolean) : boolean;
begin
  return credit > 0 | pulse;
end;

ruleset append_choice : 0..2 * KEYS; release_choice : slot_count_t do
  rule "clock edge"
    (append_choice < 2 * KEYS -> stop_credit(append_credit, append_credit_pulse) & next_slot < SLOTS)
    & (release_choice < SLOTS -> stop_credit(release_credit, release_credit_pulse)
                                 & transaction[release_choice].state = granted)
  ==>
  var old_meta_memory : row_t;
  var old_key_memory : key_row_t;
  var old_match : match_register_t;
  var old_last_write : last_write_t;
  var old_update : update_register_t;
  var old_walk : walk_register_t;
  var old_blocked : boolean;
  var old_prefetch_valid : boolean;
  var old_prefetch : node_t;
  var old_free_map : array [node_t] of boolean;
  var old_append_credit_pulse : boolean;
  var old_release_credit_pulse : boolean;
  var new_row : row_t;
  var row : row_t;
  var key : key_row_t;
  var operation : operation_t;
  var b : bucket_t;
  var w : way_choice_t;
  var n_way : way_choice_t;
  var n : node_t;
  var hold : boolean;
  var walk_ending : boolean;
  var squashed : boolean;
  var popped : boolean;
  var writer_valid : boolean;
  var writer_bucket : bucket_t;
  var prefetch_taken : boolean;
  var next_prefetch_valid : boolean;
  var next_prefetch : node_t;
  var meta_writes : 0..2;
  var written_bucket : bucket_t;
  var key_writes : array [way_t] of 0..2;
  var key_written : boolean;
  var key_written_way : way_t;
  var node_reads : 0..2;
  var node_read_node : node_t;
  var node_writes : 0..2;
  var node_write_node : node_t;
  var grants : 0..2;
  var append_index : queue_count_t;
  var release_index : queue_count_t;
  begin
    if match.valid then
      old_meta_memory := meta_memory[bucket_of(match.operation.key)];
      old_key_memory := key_memory[bucket_of(match.operation.key)];
    else
      undefine old_meta_memory;
      undefine old_key_memory;
    end;
    old_match := match;
    old_last_write := last_write;
    old_update := update;
    old_walk := walk;
    old_blocked := blocked;
    old_prefetch_valid := prefetch_valid;
    old_prefetch := prefetch;
    old_free_map := free_map;
    old_append_credit_pulse := append_credit_pulse;
    old_release_credit_pulse := release_credit_pulse;
    meta_writes := 0;
    undefine written_bucket;
    for x : way_t do
      key_writes[x] := 0;
    end;
    key_written := false;
    undefine key_written_way;
    node_reads := 0;
    undefine node_read_node;
    node_writes := 0;
    undefine node_write_node;
    grants := 0;

    -- queues take the requests the stop presented
    if append_request_valid then
      push(append_queue, append_request);
    end;
    if release_request_valid then
      push(release_queue, release_request);
    end;

    -- writers of this edge, for the forwarding selects
    walk_ending := false;
    if old_walk.active then
      walk_ending := walk_ends(old_walk.node, old_walk.row[old_walk.way].tail);
    end;
    writer_valid := update_writes(old_update) | walk_ending;
    if update_writes(old_update) then
      writer_bucket := bucket_of(old_update.operation.key);
    elsif walk_ending then
      writer_bucket := old_walk.bucket;
    else
      undefine writer_bucket;
    end;

    -- reader walk: grant the node read at the previous edge
    if old_walk.active then
      n := old_walk.node;
      grants := grants + 1;
      check_grant(own_memory[n].slot);
      free_map[n] := true;
      if walk_ending then
        row := old_walk.row;
        w := old_walk.way;
        row[w].write := own_memory[n].write;
        row[w].count := old_walk.granted + 1;
        if n = old_walk.row[w].tail then
          row[w].waiter := false;
          undefine row[w].head;
          undefine row[w].tail;
        else
          row[w].head := link_memory[n].next;
        end;
        write_row(old_walk.bucket, row);
        meta_writes := meta_writes + 1;
        written_bucket := old_walk.bucket;
        undefine walk;
        walk.active := false;
      else
        walk.node := link_memory[n].next;
        walk.granted := old_walk.granted + 1;
        node_reads := node_reads + 1;
        node_read_node := walk.node;
      end;
      undefine own_memory[n];
      undefine link_memory[n];
    end;

    -- update stage of the operation matched at the previous edge
    prefetch_taken := false;
    if old_update.valid then
      operation := old_update.operation;
      b := bucket_of(operation.key);
      if operation.kind = append then
        if old_update.full then
          blocked := true;
          blocked_bucket := b;
        else
          new_row := update_row(old_update, old_prefetch);
          write_row(b, new_row);
          meta_writes := meta_writes + 1;
          written_bucket := b;
          if old_update.way = WAYS then
            key_memory[b][old_update.free_way] := operation.key;
            key_writes[old_update.free_way] := key_writes[old_update.free_way] + 1;
            key_written := true;
            key_written_way := old_update.free_way;
            last_write.key_written := true;
            last_write.key_way := old_update.free_way;
            last_write.key := operation.key;
            grants := grants + 1;
            check_grant(operation.slot);
          elsif !operation.write & !old_update.row[old_update.way].write & !old_update.row[old_update.way].waiter then
            grants := grants + 1;
            check_grant(operation.slot);
          else
            assert old_prefetch_valid "no free node for a linked append";
            n := old_prefetch;
            prefetch_taken := true;
            own_memory[n].slot := operation.slot;
            own_memory[n].write := operation.write;
            undefine link_memory[n];
            node_writes := node_writes + 1;
            node_write_node := n;
            if old_update.row[old_update.way].waiter then
              link_memory[old_update.row[old_update.way].tail].next := n;
              link_memory[old_update.row[old_update.way].tail].next_write := operation.write;
            end;
          end;
        end;
      else
        assert old_update.way != WAYS "release matches no way";
        assert transaction[operation.slot].state = releasing "release of a transaction that does not hold the key";
        transaction[operation.slot].state := done;
        if old_update.granting then
          assert !walk.active "second reader walk while one is in progress";
          w := old_update.way;
          walk.active := true;
          walk.bucket := b;
          walk.way := w;
          walk.row := old_update.row;
          walk.node := old_update.row[w].head;
          walk.granted := 0;
          node_reads := node_reads + 1;
          node_read_node := walk.node;
        else
          new_row := update_row(old_update, old_prefetch);
          write_row(b, new_row);
          meta_writes := meta_writes + 1;
          written_bucket := b;
          if !new_row[old_update.way].valid then
            undefine key_memory[b][old_update.way];
            if old_blocked then
              if blocked_bucket = b then
                blocked := false;
                undefine blocked_bucket;
              end;
            end;
          end;
        end;
      end;
    end;

    -- free map and prefetch register
    next_prefetch_valid := old_prefetch_valid & !prefetch_taken;
    next_prefetch := old_prefetch;
    if !next_prefetch_valid then
      undefine next_prefetch;
      for x : node_t do
        if !next_prefetch_valid & old_free_map[x] then
          next_prefetch_valid := true;
          next_prefetch := x;
          free_map[x] := false;
        end;
      end;
    end;
    prefetch_valid := next_prefetch_valid;
    prefetch := next_prefetch;

    -- match stage of the operation issued at the previous edge
    append_credit_pulse := false;
    release_credit_pulse := false;
    popped := false;
    undefine update;
    update.valid := false;
    if old_match.valid then
      operation := old_match.operation;
      b := bucket_of(operation.key);
      squashed := old_update.valid
                  & ((old_update.granting & SQUASH = 1)
                     | (old_update.full & operation.kind = append));
      if !squashed then

        -- forwarding mux
        if old_match.select_update & update_writes(old_update) & FORWARD_UPDATE = 1 then
          row := update_row(old_update, old_prefetch);
          w := WAYS;
          if old_update.operation.kind = append & old_update.way = WAYS then
            w := old_update.free_way;
          end;
          n_way := WAYS;
          if KEY_FORWARD_PER_WAY = 1 & old_match.select_last_write & old_last_write.key_written then
            if old_last_write.key_way != w & row[old_last_write.key_way].valid then
              n_way := old_last_write.key_way;
            end;
          end;
          read_row(old_key_memory, row, key, old_match.key_unknown, w, n_way);
          if w != WAYS then
            key[w] := old_update.operation.key;
          end;
          if n_way != WAYS then
            key[n_way] := old_last_write.key;
          end;
        elsif old_match.select_last_write then
          row := old_last_write.row;
          w := WAYS;
          if old_last_write.key_written then
            w := old_last_write.key_way;
          end;
          read_row(old_key_memory, row, key, old_match.key_unknown, w, WAYS);
          if w != WAYS then
            key[w] := old_last_write.key;
          end;
        else
          assert !old_match.meta_unknown "bucket row read at the edge it is written";
          row := old_meta_memory;
          read_row(old_key_memory, row, key, old_match.key_unknown, WAYS, WAYS);
        end;

        -- forwarded row against the sequential reference
        for x : way_t do
          assert same_way(row[x], reference_meta[b][x]) "forwarded row differs from the sequential reference";
          if row[x].valid then
            assert key[x] = reference_key[b][x] "forwarded key differs from the sequential reference";
          end;
        end;

        update.valid := true;
        update.operation := operation;
        update.row := row;
        update.way := find_way(row, key, operation.key);
        update.free_way := first_free_way(row);
        update.granting := false;
        update.full := false;
        if operation.kind = append then
          update.full := update.way = WAYS & update.free_way = WAYS;
        else
          assert update.way != WAYS "release matches no way";
          update.granting := row[update.way].count = 1 & row[update.way].waiter;
        end;
        if !update.full then
          reference_apply(operation, next_prefetch, next_prefetch_valid);
          popped := true;
          if operation.kind = append then
            pop(append_queue, operation);
            append_credit_pulse := true;
          else
            pop(release_queue, operation);
            release_credit_pulse := true;
          end;
        end;
      end;
    end;

    -- issue
    hold := (old_update.valid & old_update.granting)
            | (old_walk.active & !walk_ending & WALK_HOLD = 1);
    append_index := (old_match.valid & !popped & old_match.operation.kind = append) ? 1 : 0;
    release_index := (old_match.valid & !popped & old_match.operation.kind = release) ? 1 : 0;
    undefine match;
    match.valid := false;
    if !hold then
      if release_queue.count > release_index then
        match.valid := true;
        match.operation := release_queue.entry[release_index];
      elsif append_queue.count > append_index & !old_blocked & !(old_update.valid & old_update.full) then
        match.valid := true;
        match.operation := append_queue.entry[append_index];
      end;
    end;
    if match.valid then
      b := bucket_of(match.operation.key);
      match.select_update := old_match.valid & bucket_of(old_match.operation.key) = b;
      match.select_last_write := writer_valid & writer_bucket = b;
      match.meta_unknown := meta_writes > 0 & written_bucket = b;
      for x : way_t do
        match.key_unknown[x] := key_written & written_bucket = b & key_written_way = x;
      end;
    end;

    -- ports: one read and one write per macro, one grant per edge
    assert meta_writes <= 1 "two writes to the metadata macros at one edge";
    for x : way_t do
      assert key_writes[x] <= 1 "two writes to a key macro at one edge";
    end;
    assert node_reads <= 1 "two reads of the node macros at one edge";
    assert node_writes <= 1 "two writes to the node macros at one edge";
    if node_reads > 0 & node_writes > 0 then
      assert node_row(node_read_node) != node_row(node_write_node) "node row read at the edge it is written";
    end;
    assert grants <= 1 "two grants at one edge";

    -- bank stop: credits and new requests
    if old_append_credit_pulse then
      append_credit := append_credit + 1;
    end;
    if old_release_credit_pulse then
      release_credit := release_credit + 1;
    end;
    undefine append_request;
    append_request_valid := false;
    if append_choice < 2 * KEYS then
      append_credit := append_credit - 1;
      append_request_valid := true;
      append_request.kind := append;
      append_request.key := append_choice / 2;
      append_request.write := append_choice % 2 = 1;
      append_request.slot := next_slot;
      transaction[next_slot].state := sent;
      transaction[next_slot].key := append_choice / 2;
      transaction[next_slot].write := append_choice % 2 = 1;
      next_slot := next_slot + 1;
    end;
    undefine release_request;
    release_request_valid := false;
    if release_choice < SLOTS then
      release_credit := release_credit - 1;
      release_request_valid := true;
      release_request.kind := release;
      release_request.key := transaction[release_choice].key;
      release_request.slot := release_choice;
      release_request.write := transaction[release_choice].write;
      transaction[release_choice].state := releasing;
    end;
  end;
end;

startstate "swept"
begin
  for b : bucket_t do
    for w : way_t do
      clear_way(meta_memory[b][w]);
      clear_way(reference_meta[b][w]);
    end;
  end;
  undefine key_memory;
  undefine own_memory;
  undefine link_memory;
  undefine reference_key;
  undefine reference_own;
  undefine reference_link;
  undefine append_queue;
  append_queue.count := 0;
  undefine release_queue;
  release_queue.count := 0;
  undefine match;
  match.valid := false;
  undefine update;
  update.valid := false;
  undefine last_write;
  last_write.valid := false;
  undefine walk;
  walk.active := false;
  blocked := false;
  undefine blocked_bucket;
  for n : node_t do
    free_map[n] := n != 0;
  end;
  prefetch_valid := true;
  prefetch := 0;
  append_credit_pulse := false;
  release_credit_pulse := false;
  append_credit := QUEUE_DEPTH;
  release_credit := QUEUE_DEPTH;
  append_request_valid := false;
  undefine append_request;
  release_request_valid := false;
  undefine release_request;
  for s : slot_t do
    undefine transaction[s];
    transaction[s].state := unused;
    owed[s] := false;
  end;
  next_slot := 0;
end;

-- checks

invariant "no grant is lost"
  (!match.valid & !update.valid & !walk.active)
  -> forall s : slot_t do !owed[s] endforall;

function holds(s : slot_t) : boolean;
begin
  return transaction[s].state = granted | transaction[s].state = releasing;
end;

invariant "no writer shares a key"
  forall s : slot_t do forall t : slot_t do
    (s != t & holds(s) & holds(t))
    -> (transaction[s].key != transaction[t].key | (!transaction[s].write & !transaction[t].write))
  endforall endforall;

liveness "every transaction can finish"
  forall s : slot_t do transaction[s].state = unused | transaction[s].state = done endforall;

-- scenarios the run must reach
cover "reader walk grants a second reader" walk.active & walk.granted >= 1;
cover "reader walk grants a third reader" walk.active & walk.granted >= 2;
cover "appends blocked by a full bucket" blocked;
cover "append squashed behind a blocked append"
  update.valid & update.full & match.valid & match.operation.kind = append;
cover "operation squashed behind a granting release" update.valid & update.granting & match.valid;
cover "both forwarding selects" match.valid & match.select_update & match.select_last_write;
cover "append queue full" append_queue.count = QUEUE_DEPTH;
cover "release queue full" release_queue.count = QUEUE_DEPTH;
