module txs_bank_env (
  input logic clk
);
  import txs_tb_pkg::*;

  // figures of the bank chapter
  localparam int QUEUE_DEPTH = 5;
  localparam int NODES = 512;

  // bench bounds, not figures of the specification
  localparam int QUIET_BOUND = 300;
  localparam int RESET_EDGES_MAX = 12;

  // held in reset until a test starts
  logic rst_n = 1'b1;
  initial begin
    #0.001;
    rst_n = 1'b0;
  end

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic app_valid = 1'b0;
  logic [63:0] app_key = '0;
  logic [6:0] app_bucket = '0;
  logic [6:0] app_slot = '0;
  logic app_write = 1'b0;
  logic app_credit;
  logic rel_valid = 1'b0;
  logic [63:0] rel_key = '0;
  logic [6:0] rel_bucket = '0;
  logic rel_credit;
  logic gnt_valid;
  logic [6:0] gnt_slot;
  logic rel_error;
  logic swept;
  logic rb_in_valid = 1'b0;
  logic [3:0] rb_in_tag = '0;
  logic [255:0] rb_in_data = '0;
  logic rb_out_valid;
  logic [3:0] rb_out_tag;
  logic [255:0] rb_out_data;

  txs_bank u_bank (.*);

  // lock list of one key as the port contract fixes it
  class bank_lock;
    bit [63:0] key;
    int count;
    bit write;
    int waiters [$];
    bit waiter_write [$];
  endclass

  class bank_txn;
    int slot;
    int locks [$];
    bit writes [$];
    int owed;
    int granted;
  endclass

  typedef struct {
    bit [63:0] key;
    bit [6:0] bucket;
    bit [6:0] slot;
    bit write;
  } append_t;

  typedef struct {
    bit [63:0] key;
    bit [6:0] bucket;
  } release_t;

  // model
  bank_lock locks [$];
  bank_txn txns [$];
  int live [$];
  int waiting = 0;
  int waiting_peak = 0;
  int full_count = 0;
  int owed_total = 0;
  int expected_errors = 0;

  // bank stop
  append_t append_pending [$];
  release_t release_pending [$];
  int append_credits = QUEUE_DEPTH;
  int release_credits = QUEUE_DEPTH;

  // port observations
  string test_name = "";
  bit active = 0;
  longint cycle = 0;
  localparam longint CYCLE_LIMIT = 60000;
  int high_edges = 0;
  int grants_seen = 0;
  int errors_seen = 0;
  int errors_total = 0;
  int appends_sent = 0;
  int releases_sent = 0;
  int record_words = 0;
  longint progress_cycle = 0;
  bit stopped = 0;

  function automatic int add_lock(bit [63:0] key);
    bank_lock lock;
    lock = new();
    lock.key = key;
    lock.count = 0;
    lock.write = 0;
    locks.push_back(lock);
    return locks.size() - 1;
  endfunction

  // keys of one bucket, distinct from every key of the run
  function automatic void add_bucket_locks(int bucket, int count, ref int indices [$]);
    for (int index = 0; index < count; index++) begin
      bit [63:0] key;
      bit fresh;
      do begin
        key = make_key(0, bucket);
        fresh = 1;
        foreach (locks[other]) begin
          fresh = fresh && locks[other].key != key;
        end
      end while (!fresh);
      indices.push_back(add_lock(key));
    end
  endfunction

  // one key in each of a run of buckets
  int bucket_cursor = 0;

  function automatic int fresh_lock();
    int index [$];
    add_bucket_locks(bucket_cursor, 1, index);
    bucket_cursor = (bucket_cursor + 1) % BUCKETS;
    return index[0];
  endfunction

  function automatic int ways_in_use(int bucket);
    int used;
    used = 0;
    foreach (locks[index]) begin
      if (key_bucket(locks[index].key) == bucket && locks[index].count > 0) begin
        used++;
      end
    end
    return used;
  endfunction

  function automatic void owe(int number);
    txns[number].owed++;
    owed_total++;
  endfunction

  // append and release outcomes of the bank chapter, in the order the bank takes them
  function automatic void model_append(int number, int position);
    bank_lock lock;
    bit write;
    lock = locks[txns[number].locks[position]];
    write = txns[number].writes[position];
    if (lock.count == 0) begin
      if (ways_in_use(key_bucket(lock.key)) >= WAYS) begin
        fail("bench: an append would find its bucket full");
      end
      lock.count = 1;
      lock.write = write;
      owe(number);
    end
    else if (!write && !lock.write && lock.waiters.size() == 0) begin
      lock.count++;
      owe(number);
    end
    else begin
      lock.waiters.push_back(number);
      lock.waiter_write.push_back(write);
      waiting++;
      if (waiting > NODES) begin
        fail($sformatf("bench: %0d waiting nodes, more than the contract allows", waiting));
      end
      if (waiting > waiting_peak) begin
        waiting_peak = waiting;
      end
    end
  endfunction

  function automatic void model_release(int index);
    bank_lock lock;
    lock = locks[index];
    if (lock.count == 0) begin
      expected_errors++;
      return;
    end
    lock.count--;
    if (lock.count == 0 && lock.waiters.size() > 0) begin
      lock.write = lock.waiter_write[0];
      do begin
        owe(lock.waiters.pop_front());
        void'(lock.waiter_write.pop_front());
        lock.count++;
        waiting--;
      end while (!lock.write && lock.waiters.size() > 0 && !lock.waiter_write[0]);
    end
  endfunction

  function automatic int start_txn(int slot, int indices [$], bit writes [$]);
    bank_txn txn;
    int number;
    txn = new();
    txn.slot = slot;
    txn.locks = indices;
    txn.writes = writes;
    txn.owed = 0;
    txn.granted = 0;
    txns.push_back(txn);
    number = txns.size() - 1;
    live.push_back(number);
    foreach (indices[position]) begin
      append_t request;
      request.key = locks[indices[position]].key;
      request.bucket = 7'(key_bucket(request.key));
      request.slot = 7'(slot);
      request.write = writes[position];
      append_pending.push_back(request);
      model_append(number, position);
    end
    return number;
  endfunction

  function automatic void send_release(int index);
    release_t request;
    request.key = locks[index].key;
    request.bucket = 7'(key_bucket(request.key));
    release_pending.push_back(request);
    model_release(index);
  endfunction

  function automatic void retire(int number);
    bank_txn txn;
    txn = txns[number];
    foreach (live[position]) begin
      if (live[position] == number) begin
        live.delete(position);
        break;
      end
    end
    foreach (txn.locks[position]) begin
      send_release(txn.locks[position]);
    end
  endfunction

  // live transactions that hold all their keys, oldest first
  function automatic void holders_of_all(ref int numbers [$]);
    foreach (live[position]) begin
      bank_txn txn;
      txn = txns[live[position]];
      if (txn.owed == 0 && txn.granted == txn.locks.size()) begin
        numbers.push_back(live[position]);
      end
    end
  endfunction

  function automatic void model_clear();
    foreach (locks[index]) begin
      locks[index].count = 0;
      locks[index].waiters.delete();
      locks[index].waiter_write.delete();
    end
    foreach (txns[number]) begin
      txns[number].owed = 0;
    end
    live.delete();
    waiting = 0;
    owed_total = 0;
    expected_errors = 0;
    errors_seen = 0;
    append_pending.delete();
    release_pending.delete();
  endfunction

  function automatic void take_grant(int slot);
    int found [$];
    foreach (live[position]) begin
      if (txns[live[position]].slot == slot && txns[live[position]].owed > 0) begin
        found.push_back(live[position]);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("grant to slot %0d, which no release or append made due", slot));
      return;
    end
    if (found.size() > 1) begin
      fail($sformatf("bench: two transactions of slot %0d are due a grant", slot));
    end
    txns[found[0]].owed--;
    txns[found[0]].granted++;
    owed_total--;
  endfunction

  // ports after every rising edge: rst_n changes only at falling edges, so it reads as sampled
  always @(posedge clk iff active) begin
    #(DRIVE_DELAY);
    cycle++;
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // scan_out is not judged: the flow stitches the chains after synthesis, so that at gate level it carries the
    // last flop of each chain, and sign-off lists the scan ports as inserted

    if (!rst_n) begin
      high_edges = 0;
      append_credits = QUEUE_DEPTH;
      release_credits = QUEUE_DEPTH;
      if (gnt_valid !== 1'b0 || app_credit !== 1'b0 || rel_credit !== 1'b0 || rel_error !== 1'b0
          || swept !== 1'b0 || rb_out_valid !== 1'b0) begin
        fail($sformatf("outputs active in reset: gnt_valid %b app_credit %b rel_credit %b rel_error %b swept %b rb_out_valid %b",
                       gnt_valid, app_credit, rel_credit, rel_error, swept, rb_out_valid));
      end
    end
    else begin
      high_edges++;
      if (swept !== (high_edges >= SWEEP_ROWS)) begin
        fail($sformatf("swept is %b after edge %0d with rst_n high", swept, high_edges));
      end
      if (app_credit === 1'b1 || rel_credit === 1'b1 || gnt_valid === 1'b1 || rel_error === 1'b1) begin
        progress_cycle = cycle;
      end
      if (app_credit === 1'b1) begin
        if (append_credits == QUEUE_DEPTH) begin
          fail("append credit beyond the queue depth");
        end
        else begin
          append_credits++;
        end
      end
      if (rel_credit === 1'b1) begin
        if (release_credits == QUEUE_DEPTH) begin
          fail("release credit beyond the queue depth");
        end
        else begin
          release_credits++;
        end
      end
      if (rel_error === 1'b1) begin
        errors_seen++;
        errors_total++;
        if (errors_seen > expected_errors) begin
          fail("rel_error for a release that finds its key held");
        end
      end
      if (gnt_valid === 1'b1) begin
        grants_seen++;
        take_grant(int'(gnt_slot));
      end
      else if (gnt_valid !== 1'b0) begin
        fail("gnt_valid unknown");
      end
    end

    // record lane, one register stage
    if (rb_out_valid !== (rst_n && rb_in_valid)) begin
      fail($sformatf("rb_out_valid %b after rb_in_valid %b", rb_out_valid, rb_in_valid));
    end
    else if (rb_out_valid && (rb_out_tag !== rb_in_tag || rb_out_data !== rb_in_data)) begin
      fail("record lane word changed");
    end
    else if (rb_out_valid) begin
      record_words++;
    end
    rb_in_valid = rng_percent(50);
    rb_in_tag = 4'(rng64());
    rb_in_data = rng256();

    // requests while the stop holds a credit of the class
    if (rst_n && append_credits > 0 && append_pending.size() > 0) begin
      app_valid = 1'b1;
      app_key = append_pending[0].key;
      app_bucket = append_pending[0].bucket;
      app_slot = append_pending[0].slot;
      app_write = append_pending[0].write;
      void'(append_pending.pop_front());
      append_credits--;
      appends_sent++;
    end
    else begin
      app_valid = 1'b0;
      app_key = rng64();
      app_bucket = 7'(rng64());
      app_slot = 7'(rng64());
      app_write = 1'(rng64());
    end
    if (rst_n && release_credits > 0 && release_pending.size() > 0) begin
      rel_valid = 1'b1;
      rel_key = release_pending[0].key;
      rel_bucket = release_pending[0].bucket;
      void'(release_pending.pop_front());
      release_credits--;
      releases_sent++;
    end
    else begin
      rel_valid = 1'b0;
      rel_key = rng64();
      rel_bucket = 7'(rng64());
    end
  end

  // every request taken, every credit home, every grant and error due seen
  task automatic wait_quiet(string where);
    if (stopped) begin
      return;
    end
    progress_cycle = cycle;
    while (cycle - progress_cycle < QUIET_BOUND) begin
      if (append_pending.size() == 0 && release_pending.size() == 0
          && append_credits == QUEUE_DEPTH && release_credits == QUEUE_DEPTH
          && owed_total == 0 && errors_seen == expected_errors) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%s: no progress in %0d cycles (%0d appends and %0d releases to send, credits %0d and %0d, %0d grants and %0d errors due)",
                   where, QUIET_BOUND, append_pending.size(), release_pending.size(), append_credits,
                   release_credits, owed_total, expected_errors - errors_seen));
    stopped = 1;
  endtask

  task automatic reset_bank(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    model_clear();
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_swept();
    for (int count = 0; count < SWEEP_ROWS + 4; count++) begin
      @(negedge clk);
      if (swept === 1'b1) begin
        return;
      end
    end
    fail("swept not high after the sweep");
    stopped = 1;
  endtask

  // families of four writer keys, each family in a bucket of its own
  int family_keys [$];
  localparam int FAMILIES = 4;
  localparam int KEEP_FAMILY = -1;
  localparam int RANDOM_KEYS = 0;

  // every transaction that holds all its keys completes; its slot is taken again before its
  // releases are sent, as the contract allows, so that the waiting nodes can reach 512
  task automatic complete_round(int families, bit refill);
    int numbers [$];
    holders_of_all(numbers);
    if (numbers.size() == 0) begin
      fail($sformatf("no live transaction holds all its keys (%0d live, %0d waiting nodes)",
                     live.size(), waiting));
      stopped = 1;
      return;
    end
    if (refill) begin
      foreach (numbers[index]) begin
        int indices [$];
        bit writes [$];
        bank_txn old;
        old = txns[numbers[index]];
        if (families == KEEP_FAMILY) begin
          indices = old.locks;
        end
        else if (families == RANDOM_KEYS) begin
          int pool [$];
          pool = family_keys;
          pool.shuffle();
          for (int position = rng_range(1, KEYS); position > 0; position--) begin
            indices.push_back(pool.pop_front());
          end
        end
        else begin
          int family;
          family = rng_below(families);
          for (int position = 0; position < KEYS; position++) begin
            indices.push_back(family_keys[KEYS * family + position]);
          end
        end
        foreach (indices[position]) begin
          writes.push_back((families == RANDOM_KEYS) ? rng_percent(50) : 1'b1);
        end
        void'(start_txn(old.slot, indices, writes));
      end
      wait_quiet("appends of reused slots");
      if (waiting == NODES) begin
        full_count++;
      end
    end
    foreach (numbers[index]) begin
      retire(numbers[index]);
    end
    wait_quiet("releases of completed transactions");
  endtask

  // 512 waiting nodes in one bank, taken and freed again many times
  task automatic test_free_map();
    int family [$];
    int first;
    int full_rounds;
    bit writes [$];
    first = rng_below(BUCKETS);
    for (int index = 0; index < FAMILIES; index++) begin
      add_bucket_locks((first + 32 * index) % BUCKETS, KEYS, family_keys);
    end
    writes = '{1, 1, 1, 1};

    // even slots on the first family, odd slots on the second
    for (int slot = 0; slot < SLOTS; slot++) begin
      family.delete();
      for (int position = 0; position < KEYS; position++) begin
        family.push_back(family_keys[KEYS * (slot % 2) + position]);
      end
      void'(start_txn(slot, family, writes));
    end
    wait_quiet("initial appends");
    if (waiting != NODES - 2 * KEYS) begin
      fail($sformatf("bench: %0d waiting nodes after the initial appends", waiting));
    end

    // every round links all 512 nodes, each transaction's nodes in a block of four
    for (int round = 0; round < SLOTS && !stopped; round++) begin
      complete_round(KEEP_FAMILY, 1);
    end
    if (full_count < SLOTS) begin
      fail($sformatf("512 nodes waiting at once in only %0d of %0d rounds", full_count, SLOTS));
    end

    // random keys and modes leave the free map fragmented, then the families fill it again
    for (int round = 0; round < SLOTS && !stopped; round++) begin
      complete_round(RANDOM_KEYS, 1);
    end
    full_rounds = full_count;
    for (int round = 0; round < 2 * SLOTS && !stopped; round++) begin
      complete_round(FAMILIES, 1);
    end
    full_rounds = full_count - full_rounds;
    if (full_rounds < SLOTS) begin
      fail($sformatf("512 nodes waiting at once in only %0d of %0d rounds after the fragmentation",
                     full_rounds, 2 * SLOTS));
    end

    while (live.size() > 0 && !stopped) begin
      complete_round(RANDOM_KEYS, 0);
    end
    if (waiting != 0) begin
      fail($sformatf("bench: %0d waiting nodes after the drain", waiting));
    end
    repeat (30) @(negedge clk);
    note($sformatf("free_map: %0d rounds with 512 waiting nodes, %0d after the fragmentation, peak %0d",
                   full_count, full_rounds, waiting_peak));
  endtask

  // five granting releases back to back from each start position of the release queue
  task automatic release_burst(int offset, int strays);
    int groups [$];
    int lone [$];
    int stray [$];
    int holders [$];
    bit write [$];
    bit read [$];
    write = '{1};
    read = '{0};
    for (int group = 0; group < QUEUE_DEPTH; group++) begin
      groups.push_back(fresh_lock());
    end
    for (int count = 0; count < offset; count++) begin
      lone.push_back(fresh_lock());
    end
    for (int count = 0; count < strays; count++) begin
      stray.push_back(fresh_lock());
    end

    // a writer and two readers behind it on each group key, a writer alone on each lone key
    foreach (groups[group]) begin
      int index [$];
      index = '{groups[group]};
      holders.push_back(start_txn(3 * group, index, write));
      void'(start_txn(3 * group + 1, index, read));
      void'(start_txn(3 * group + 2, index, read));
    end
    foreach (lone[count]) begin
      int index [$];
      index = '{lone[count]};
      holders.push_back(start_txn(3 * QUEUE_DEPTH + count, index, write));
    end
    wait_quiet("appends of the release burst");

    // releases that grant nobody move the queue's head, then the burst fills the queue
    for (int count = 0; count < offset; count++) begin
      retire(holders[QUEUE_DEPTH + count]);
    end
    foreach (stray[count]) begin
      send_release(stray[count]);
    end
    for (int group = 0; group < QUEUE_DEPTH; group++) begin
      retire(holders[group]);
    end
    wait_quiet("release burst");

    // the readers complete and free their ways
    while (live.size() > 0 && !stopped) begin
      retire(live[0]);
      wait_quiet("reader releases");
    end
  endtask

  task automatic test_release_queue();
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset < QUEUE_DEPTH && !stopped; offset++) begin
        release_burst(offset, rng_range(0, 2));
      end
    end

    // an engine reset while the release queue is full and a walk is in progress
    for (int trial = 0; trial < 4 && !stopped; trial++) begin
      int groups [$];
      bit write [$];
      bit read [$];
      write = '{1};
      read = '{0};
      for (int group = 0; group < QUEUE_DEPTH + 2; group++) begin
        groups.push_back(fresh_lock());
      end
      foreach (groups[group]) begin
        int index [$];
        index = '{groups[group]};
        void'(start_txn(2 * group, index, write));
        void'(start_txn(2 * group + 1, index, read));
      end
      wait_quiet("appends before the reset");
      foreach (groups[group]) begin
        send_release(groups[group]);
      end
      repeat (rng_range(2, 8)) @(negedge clk);
      reset_bank(rng_range(RESET_CYCLES, RESET_EDGES_MAX));

      // requests during the sweep are queued, then every start position again
      release_burst(rng_below(QUEUE_DEPTH), 1);
      for (int offset = 0; offset < QUEUE_DEPTH && !stopped; offset++) begin
        release_burst(offset, rng_range(0, 1));
      end
    end
  endtask

  // the bench's verdict stays with the caller
  task automatic run_test(string name, longint unsigned seed);
    test_name = name;
    rng_seed(seed ^ name_hash(test_name));
    $display("bank test %s seed %0d", test_name, seed);
    active = 1;

    repeat (RESET_CYCLES + rng_below(4)) @(negedge clk);
    rst_n = 1'b1;
    wait_swept();

    case (test_name)
      "free_map": test_free_map();
      "release_queue": test_release_queue();
      default: fail($sformatf("unknown bank test %s", test_name));
    endcase

    wait_quiet("end of test");
    $display("bank test %s: %0d appends, %0d releases, %0d grants, %0d release errors, %0d record words, %0d cycles",
             test_name, appends_sent, releases_sent, grants_seen, errors_total, record_words, cycle);
  endtask

endmodule
