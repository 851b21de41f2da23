module txs_tb;
  import txs_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  // both resets fall just after time zero: simulators model a synchronizer's asynchronous reset by its edge, so a
  // reset low from the start would leave registers that power up high uncleared until the first clock edge, where
  // the level-sensitive cell clears them at once
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  initial begin
    #0.001;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end
  real period_ns = 1.111;
  real cfg_period_ns = 10.0;
  realtime last_clk_rise = 0;
  realtime last_cfg_rise = 0;

  // ingress
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [14:0] ing_tag = '0;
  logic [3:0] ing_key_valid = '0;
  logic [3:0] ing_key_write = '0;
  logic [255:0] ing_key = '0;

  // record bus
  logic rb_in_valid = 1'b0;
  logic [7:0] rb_in_tag = '0;
  logic [511:0] rb_in_data = '0;
  logic rb_out_valid;
  logic [7:0] rb_out_tag;
  logic [511:0] rb_out_data;

  // dispatch and completion
  logic dsp_valid;
  logic dsp_ready;
  logic [6:0] dsp_slot;
  logic dsp_gen;
  logic [14:0] dsp_tag;
  logic cmp_valid;
  logic cmp_ready;
  logic [6:0] cmp_slot;
  logic cmp_gen;
  logic [3:0] cmp_key_valid;
  logic [1:0] cmp_status;
  logic [255:0] cmp_key;

  // configuration
  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  // test ports held in functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  txs_top dut (.*);

  txs_scoreboard u_scoreboard (
    .clk,
    .rst_n,
    .ing_valid,
    .ing_ready,
    .ing_tag,
    .ing_key_valid,
    .ing_key_write,
    .ing_key,
    .dsp_valid,
    .dsp_ready,
    .dsp_slot,
    .dsp_gen,
    .dsp_tag,
    .cmp_valid,
    .cmp_ready,
    .cmp_slot,
    .cmp_gen,
    .cmp_key_valid,
    .cmp_status,
    .cmp_key
  );

  txs_fabric u_fabric (
    .clk,
    .rst_n,
    .ing_valid,
    .ing_ready,
    .ing_tag,
    .ing_key_valid,
    .ing_key,
    .dsp_valid,
    .dsp_ready,
    .dsp_slot,
    .dsp_gen,
    .dsp_tag,
    .cmp_valid,
    .cmp_ready,
    .cmp_slot,
    .cmp_gen,
    .cmp_key_valid,
    .cmp_status,
    .cmp_key
  );

  txs_config_master u_config (
    .cfg_clk,
    .cfg_rst_n,
    .rst_n,
    .cfg_req,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ack,
    .cfg_rdata
  );

  txs_record_monitor u_record (
    .clk,
    .rst_n,
    .test_mode,
    .rb_in_valid,
    .rb_in_tag,
    .rb_in_data,
    .rb_out_valid,
    .rb_out_tag,
    .rb_out_data
  );

  // a second bank at its own ports, in reset unless +bank_test= names a test for it
  txs_bank_env u_bank_env (
    .clk
  );

  // run control
  string test_name = "smoke";
  string bank_test = "";
  longint unsigned seed = 1;
  longint cycle = 0;
  longint cycle_limit = 100000;
  int next_tag = 0;

  // ingress driver
  ingress_t ingress_queue [$];
  int ingress_gap_percent = 0;

  // background traffic
  bit traffic_on = 0;
  int traffic_depth = 4;
  int traffic_keys_min = 1;
  int traffic_keys_max = 4;
  int traffic_empty_percent = 5;
  int traffic_write_percent = 50;
  int traffic_hot_percent = 0;
  int traffic_duplicate_percent = 0;
  bit [63:0] hot_keys [$];

  // record bus driver
  typedef struct {
    bit [7:0] tag;
    bit [511:0] data;
  } record_word_t;
  record_word_t record_queue [$];
  int record_percent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ingress handshake; the payload holds until it transfers
  always @(posedge clk) begin
    if (ing_valid && !ing_ready) begin
      // hold
    end
    else begin
      if (ing_valid && ing_ready) begin
        void'(ingress_queue.pop_front());
      end
      if (ingress_queue.size() > 0 && !rng_percent(ingress_gap_percent)) begin
        ing_valid <= #(DRIVE_DELAY) 1'b1;
        ing_tag <= #(DRIVE_DELAY) ingress_queue[0].tag;
        ing_key_valid <= #(DRIVE_DELAY) ingress_queue[0].key_valid;
        ing_key_write <= #(DRIVE_DELAY) ingress_queue[0].key_write;
        ing_key <= #(DRIVE_DELAY) ingress_queue[0].keys;
      end
      else begin
        ing_valid <= #(DRIVE_DELAY) 1'b0;
        ing_tag <= #(DRIVE_DELAY) 15'(rng64());
        ing_key_valid <= #(DRIVE_DELAY) 4'(rng64());
        ing_key_write <= #(DRIVE_DELAY) 4'(rng64());
        ing_key <= #(DRIVE_DELAY) rng256();
      end
    end
  end

  always @(posedge clk) begin
    if (record_queue.size() > 0) begin
      rb_in_valid <= #(DRIVE_DELAY) 1'b1;
      rb_in_tag <= #(DRIVE_DELAY) record_queue[0].tag;
      rb_in_data <= #(DRIVE_DELAY) record_queue[0].data;
      void'(record_queue.pop_front());
    end
    else begin
      rb_in_valid <= #(DRIVE_DELAY) rng_percent(record_percent);
      rb_in_tag <= #(DRIVE_DELAY) 8'(rng64());
      rb_in_data <= #(DRIVE_DELAY) {rng256(), rng256()};
    end
  end

  always @(negedge clk) begin
    if (traffic_on) begin
      while (ingress_queue.size() < traffic_depth) begin
        void'(send_random());
      end
    end
  end

  // transactions
  function automatic int send(bit [3:0] key_valid, bit [3:0] key_write, bit [63:0] key0,
                              bit [63:0] key1 = 0, bit [63:0] key2 = 0, bit [63:0] key3 = 0);
    ingress_t request;
    bit [63:0] keys [KEYS];
    next_tag = (next_tag + 1) % TAGS;
    keys[0] = key0;
    keys[1] = key1;
    keys[2] = key2;
    keys[3] = key3;
    request.tag = 15'(next_tag);
    request.key_valid = key_valid;
    request.key_write = (key_write & key_valid) | (4'(rng64()) & ~key_valid);
    for (int position = 0; position < KEYS; position++) begin
      request.keys[64 * position +: 64] = key_valid[position] ? keys[position] : rng64();
    end
    ingress_queue.push_back(request);
    return next_tag;
  endfunction

  function automatic int send_one(bit [63:0] key, bit write);
    return send(4'b0001, {3'b0, write}, key);
  endfunction

  function automatic int send_empty();
    return send(4'b0000, 4'b0000, 0);
  endfunction

  function automatic bit [63:0] traffic_key();
    if (hot_keys.size() > 0 && rng_percent(traffic_hot_percent)) begin
      return hot_keys[rng_below(hot_keys.size())];
    end
    return rng64();
  endfunction

  function automatic int send_random();
    bit [3:0] key_valid;
    bit [3:0] key_write;
    bit [63:0] keys [KEYS];
    int count;
    key_valid = 4'b0;
    count = rng_range(traffic_keys_min, traffic_keys_max);
    if (rng_percent(traffic_empty_percent)) begin
      count = 0;
    end
    while (ones(key_valid) < count) begin
      key_valid[rng_below(KEYS)] = 1'b1;
    end
    for (int position = 0; position < KEYS; position++) begin
      keys[position] = traffic_key();
      key_write[position] = rng_percent(traffic_write_percent);
    end
    if (count > 1 && rng_percent(traffic_duplicate_percent)) begin
      int first;
      int second;
      first = rng_below(KEYS);
      second = rng_below(KEYS);
      keys[second] = keys[first];
    end
    return send(key_valid, key_write, keys[0], keys[1], keys[2], keys[3]);
  endfunction

  // waits, sampled away from the active edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic txs_txn txn_of(int tag);
    return u_scoreboard.find(tag);
  endfunction

  function automatic bit is_accepted(int tag);
    txs_txn txn;
    txn = txn_of(tag);
    return txn != null && txn.state != TX_LOST;
  endfunction

  function automatic bit is_loaded(int tag);
    txs_txn txn;
    txn = txn_of(tag);
    return txn != null && (txn.state == TX_LOADED || txn.state == TX_TRANSFERRED
                           || txn.state == TX_RETIRED);
  endfunction

  function automatic bit is_transferred(int tag);
    txs_txn txn;
    txn = txn_of(tag);
    return txn != null && (txn.state == TX_TRANSFERRED || txn.state == TX_RETIRED);
  endfunction

  function automatic bit is_retired(int tag);
    txs_txn txn;
    txn = txn_of(tag);
    return txn != null && txn.state == TX_RETIRED;
  endfunction

  task automatic wait_accepted(int tag, int bound = 400);
    for (int count = 0; count < bound; count++) begin
      if (is_accepted(tag)) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("transaction tag %0d not accepted within %0d cycles", tag, bound));
  endtask

  task automatic wait_loaded(int tag, int bound = 400);
    for (int count = 0; count < bound; count++) begin
      if (is_loaded(tag)) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("transaction tag %0d not dispatched within %0d cycles", tag, bound));
  endtask

  task automatic wait_transferred(int tag, int bound = 400);
    for (int count = 0; count < bound; count++) begin
      if (is_transferred(tag)) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("transaction tag %0d not taken by the fabric within %0d cycles", tag, bound));
  endtask

  task automatic wait_retired(int tag, int bound = 400);
    for (int count = 0; count < bound; count++) begin
      if (is_retired(tag)) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("completion of tag %0d not accepted within %0d cycles", tag, bound));
  endtask

  task automatic wait_ingress_empty(int bound = 2000);
    for (int count = 0; count < bound; count++) begin
      if (ingress_queue.size() == 0 && !ing_valid) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("ingress queue still holds %0d transactions", ingress_queue.size()));
  endtask

  task automatic expect_waiting(int tag, string why);
    if (is_loaded(tag)) begin
      fail($sformatf("tag %0d dispatched although %s", tag, why));
    end
  endtask

  function automatic void complete(int tag, bit [1:0] status = 2'b00);
    if (!u_fabric.complete_tag(tag, status)) begin
      fail($sformatf("bench: tag %0d is not outstanding at the fabric", tag));
    end
  endfunction

  function automatic void push_completion(bit [6:0] slot, bit gen, bit [3:0] key_valid,
                                          bit [255:0] keys, bit [1:0] status = 2'b00);
    completion_t completion;
    completion.slot = slot;
    completion.gen = gen;
    completion.key_valid = key_valid;
    completion.keys = keys;
    completion.status = status;
    u_fabric.push(completion);
  endfunction

  function automatic bit [255:0] keys_of(txs_txn txn);
    return {txn.key[3], txn.key[2], txn.key[1], txn.key[0]};
  endfunction

  // every transaction is dispatched and completed, and the ring empties
  task automatic drain(int bound = 6000);
    traffic_on = 0;
    u_fabric.release_all();
    u_fabric.auto_complete = 1;
    u_fabric.ready_percent = 100;
    for (int count = 0; count < bound; count++) begin
      if (ingress_queue.size() == 0 && !ing_valid && u_scoreboard.live() == 0
          && u_fabric.pending() == 0 && !cmp_valid && !dsp_valid) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("not drained after %0d cycles: %0d live, %0d waiting, %0d at the fabric, %0d to send",
                   bound, u_scoreboard.live(), u_scoreboard.waiting_count(), u_fabric.pending(),
                   ingress_queue.size()));
    report_waiting();
  endtask

  function automatic void report_waiting();
    int shown;
    shown = 0;
    for (int slot = 0; slot < SLOTS && shown < 6; slot++) begin
      txs_txn txn;
      txn = u_scoreboard.ring[slot];
      if (txn != null && txn.state == TX_WAITING) begin
        note($sformatf("waiting %s ready in model %0d: %s", txn.name(), txn.ready,
                       u_scoreboard.blocker(txn)));
        shown++;
      end
    end
  endfunction

  // resets away from clock edges, so that every edge sees a settled level
  task automatic away_from_edges();
    forever begin
      realtime now;
      realtime clk_phase;
      realtime cfg_phase;
      now = $realtime;
      clk_phase = now - last_clk_rise;
      cfg_phase = now - last_cfg_rise;
      if (clk_phase > EDGE_MARGIN && clk_phase < period_ns - EDGE_MARGIN && cfg_phase > EDGE_MARGIN
          && cfg_phase < cfg_period_ns - EDGE_MARGIN) begin
        return;
      end
      #0.05;
    end
  endtask

  task automatic engine_reset_pulse(real length_ns);
    away_from_edges();
    rst_n = 1'b0;
    #(length_ns);
    away_from_edges();
    rst_n = 1'b1;
  endtask

  task automatic config_reset_pulse(real length_ns);
    away_from_edges();
    cfg_rst_n = 1'b0;
    #(length_ns);
    away_from_edges();
    cfg_rst_n = 1'b1;
  endtask

  function automatic real random_phase(real span_ns);
    return span_ns * real'(rng_below(1000)) / 1000.0;
  endfunction

  task automatic wait_engine_ready(int bound = SWEEP_BOUND + 20);
    for (int count = 0; count < bound; count++) begin
      @(negedge clk);
      if (rst_n && ing_ready && cmp_ready) begin
        return;
      end
    end
    fail("ports not ready after the reset");
  endtask

  // configuration access
  task automatic config_read(bit [11:0] address, output bit [31:0] data);
    bit ok;
    u_config.access(1'b0, address, 32'b0, data, ok);
    if (!ok) begin
      fail($sformatf("read of 0x%03h abandoned", address));
    end
  endtask

  task automatic config_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    u_config.access(1'b1, address, data, unused, ok);
    if (!ok) begin
      fail($sformatf("write of 0x%03h abandoned", address));
    end
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    config_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
    end
  endtask

  function automatic string counter_name(int address);
    case (address)
      ADDR_TRANSACTIONS: return "TRANSACTIONS";
      ADDR_DISPATCHES: return "DISPATCHES";
      ADDR_COMMITS: return "COMMITS";
      ADDR_ABORTS: return "ABORTS";
      ADDR_FAULTS: return "FAULTS";
      ADDR_CMP_ERRORS: return "CMP_ERRORS";
      ADDR_RELEASE_ERRORS: return "RELEASE_ERRORS";
      default: return "unmapped";
    endcase
  endfunction

  // counters against the model; the engine must be quiet
  task automatic check_counters(string where);
    for (int address = COUNTER_FIRST; address <= COUNTER_LAST; address++) begin
      bit [31:0] value;
      bit [31:0] expected;
      config_read(12'(address), value);
      expected = 32'(u_scoreboard.counter[address]);
      if (value !== expected) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(address), value,
                       expected));
      end
    end
  endtask

  task automatic check_status(string where);
    bit [31:0] value;
    bit [31:0] expected;
    config_read(ADDR_STATUS, value);
    expected = u_scoreboard.expected_status(dsp_valid);
    if (value !== expected) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", where, value, expected));
    end
  endtask

  task automatic set_control(bit [31:0] value);
    config_write(ADDR_CONTROL, value);
    u_scoreboard.dispatch_enabled = value[1];
  endtask

  task automatic settle_and_check(string where);
    drain();
    cycles(30);
    check_counters(where);
    check_status(where);
  endtask

  // smoke
  task automatic test_smoke();
    bit [63:0] key_a;
    bit [63:0] key_b;
    bit [63:0] key_c;
    int tags [$];
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    check_status("after reset");
    check_counters("after reset");
    key_a = make_key(1, 5);
    key_b = make_key(2, 6);
    key_c = make_key(1, 7);
    u_fabric.delay_min = 5;
    u_fabric.delay_max = 12;
    tags.push_back(send_empty());
    tags.push_back(send_one(key_a, 1'b1));
    tags.push_back(send_one(key_a, 1'b0));
    tags.push_back(send(4'b1111, 4'b0101, key_b, key_c, make_key(3, 1), make_key(4, 2)));
    tags.push_back(send_one(key_a, 1'b0));
    tags.push_back(send(4'b0011, 4'b0010, key_b, key_b));
    tags.push_back(send(4'b1010, 4'b1000, 0, key_c, 0, key_a));
    tags.push_back(send_empty());
    foreach (tags[index]) begin
      wait_retired(tags[index], 600);
    end
    for (int count = 0; count < 40; count++) begin
      void'(send_random());
    end
    settle_and_check("smoke");
  endtask

  // round trip
  task automatic round_trip_case(string label, bit [255:0] holder_keys, bit [3:0] holder_valid,
                                 bit [255:0] dependent_keys [$], bit [3:0] dependent_valid [$],
                                 bit [3:0] dependent_write [$], int expected [$],
                                 output int worst);
    int holder;
    int dependents [$];
    txs_txn holder_txn;
    worst = 0;
    holder = send(holder_valid, 4'b1111, holder_keys[63:0], holder_keys[127:64],
                  holder_keys[191:128], holder_keys[255:192]);
    u_fabric.hold(holder);
    wait_transferred(holder);
    foreach (dependent_keys[index]) begin
      int tag;
      tag = send(dependent_valid[index], dependent_write[index], dependent_keys[index][63:0],
                 dependent_keys[index][127:64], dependent_keys[index][191:128],
                 dependent_keys[index][255:192]);
      u_fabric.hold(tag);
      dependents.push_back(tag);
    end
    wait_ingress_empty();
    cycles(40);
    foreach (dependents[index]) begin
      expect_waiting(dependents[index], "its holder is live");
    end
    complete(holder);
    foreach (dependents[index]) begin
      wait_loaded(dependents[index], 100);
    end
    holder_txn = txn_of(holder);
    foreach (dependents[index]) begin
      txs_txn txn;
      int edges;
      txn = txn_of(dependents[index]);
      if (txn == null || holder_txn == null) begin
        continue;
      end
      edges = int'(txn.load_cycle - holder_txn.retire_cycle);
      if (edges > worst) begin
        worst = edges;
      end
      $display("round trip %s, dependent %0d: %0d edges, specified %0d", label, index, edges,
               expected[index]);
      if (edges != expected[index]) begin
        fail($sformatf("round trip %s, dependent %0d: %0d edges, specified %0d", label, index,
                       edges, expected[index]));
      end
    end
    foreach (dependents[index]) begin
      wait_transferred(dependents[index], 100);
      complete(dependents[index]);
    end
    foreach (dependents[index]) begin
      wait_retired(dependents[index], 100);
    end
    cycles(20);
  endtask

  function automatic bit [255:0] pack_keys(bit [63:0] key0, bit [63:0] key1, bit [63:0] key2,
                                           bit [63:0] key3);
    return {key3, key2, key1, key0};
  endfunction

  task automatic test_round_trip();
    int figure;
    int worst;
    bit [255:0] dependent_keys [$];
    bit [3:0] dependent_valid [$];
    bit [3:0] dependent_write [$];
    int expected [$];
    bit [63:0] keys [KEYS];
    figure = 0;
    u_fabric.auto_complete = 0;

    // keys in distinct banks, dependent in every bank and every position
    for (int bank = 0; bank < BANKS; bank++) begin
      int position;
      position = bank % KEYS;
      for (int index = 0; index < KEYS; index++) begin
        keys[index] = make_key((bank + (index - position + KEYS) % KEYS) % BANKS,
                               rng_below(BUCKETS));
      end
      dependent_keys = {pack_keys(keys[position], 0, 0, 0)};
      dependent_valid = {4'b0001};
      dependent_write = {4'b0001};
      expected = {ROUND_TRIP_EDGES};
      round_trip_case($sformatf("distinct banks, dependent in bank %0d position %0d", bank,
                                position), pack_keys(keys[0], keys[1], keys[2], keys[3]),
                      4'b1111, dependent_keys, dependent_valid, dependent_write, expected, worst);
      if (worst > figure) begin
        figure = worst;
      end
    end

    // four grants to one slot in one cycle
    for (int set = 0; set < 2; set++) begin
      for (int index = 0; index < KEYS; index++) begin
        keys[index] = make_key(set + 2 * index, rng_below(BUCKETS));
      end
      dependent_keys = {pack_keys(keys[3], keys[1], keys[2], keys[0])};
      dependent_valid = {4'b1111};
      dependent_write = {set == 0 ? 4'b1111 : 4'b0101};
      expected = {ROUND_TRIP_EDGES};
      round_trip_case($sformatf("four grants in one cycle, banks %0d %0d %0d %0d", set, set + 2,
                                set + 4, set + 6), pack_keys(keys[0], keys[1], keys[2], keys[3]),
                      4'b1111, dependent_keys, dependent_valid, dependent_write, expected, worst);
      if (worst > figure) begin
        figure = worst;
      end
    end

    // same bank, earlier releases that grant nobody
    for (int last = 0; last < KEYS; last++) begin
      int bank;
      bank = rng_below(BANKS);
      for (int index = 0; index < KEYS; index++) begin
        keys[index] = make_key(bank, 16 * index + rng_below(16));
      end
      dependent_keys = {pack_keys(keys[last], 0, 0, 0)};
      dependent_valid = {4'b0001};
      dependent_write = {4'b0001};
      expected = {ROUND_TRIP_EDGES + last};
      round_trip_case($sformatf("four keys in bank %0d, dependent on position %0d", bank, last),
                      pack_keys(keys[0], keys[1], keys[2], keys[3]), 4'b1111, dependent_keys,
                      dependent_valid, dependent_write, expected, worst);
    end
    begin
      int bank;
      bank = rng_below(BANKS);
      keys[0] = make_key(bank, 33);
      keys[1] = make_key(bank, 33);
      keys[2] = make_key((bank + 1) % BANKS, 2);
      keys[3] = make_key((bank + 3) % BANKS, 9);
      dependent_keys = {pack_keys(keys[1], 0, 0, 0)};
      dependent_valid = {4'b0001};
      dependent_write = {4'b0001};
      expected = {ROUND_TRIP_EDGES + 1};
      round_trip_case($sformatf("two keys in one bucket of bank %0d", bank),
                      pack_keys(keys[0], keys[1], keys[2], keys[3]), 4'b1111, dependent_keys,
                      dependent_valid, dependent_write, expected, worst);
    end

    // same bank, earlier release that grants from a list
    for (int readers = 0; readers < 4; readers++) begin
      int bank;
      bank = rng_below(BANKS);
      keys[0] = make_key(bank, 20);
      keys[1] = make_key(bank, 90);
      keys[2] = make_key((bank + 2) % BANKS, 1);
      keys[3] = make_key((bank + 5) % BANKS, 100);
      dependent_keys = {};
      dependent_valid = {};
      dependent_write = {};
      expected = {};
      if (readers == 0) begin
        dependent_keys.push_back(pack_keys(keys[0], 0, 0, 0));
        dependent_valid.push_back(4'b0001);
        dependent_write.push_back(4'b0001);
        expected.push_back(ROUND_TRIP_EDGES);
      end
      for (int reader = 0; reader < readers; reader++) begin
        dependent_keys.push_back(pack_keys(keys[0], 0, 0, 0));
        dependent_valid.push_back(4'b0001);
        dependent_write.push_back(4'b0000);
        expected.push_back(ROUND_TRIP_EDGES + reader);
      end
      dependent_keys.push_back(pack_keys(keys[1], 0, 0, 0));
      dependent_valid.push_back(4'b0001);
      dependent_write.push_back(4'b0001);
      expected.push_back(ROUND_TRIP_EDGES + 3 + (readers > 0 ? readers - 1 : 0));
      round_trip_case($sformatf("granting release before the dependent, %0d readers", readers),
                      pack_keys(keys[0], keys[1], keys[2], keys[3]), 4'b1111, dependent_keys,
                      dependent_valid, dependent_write, expected, worst);
    end
    begin
      int bank;
      bank = rng_below(BANKS);
      keys[0] = make_key(bank, 3);
      keys[1] = make_key(bank, 50);
      keys[2] = make_key(bank, 111);
      keys[3] = make_key((bank + 4) % BANKS, 7);
      dependent_keys = {pack_keys(keys[0], 0, 0, 0), pack_keys(keys[1], 0, 0, 0),
                         pack_keys(keys[2], 0, 0, 0)};
      dependent_valid = {4'b0001, 4'b0001, 4'b0001};
      dependent_write = {4'b0001, 4'b0001, 4'b0001};
      expected = {ROUND_TRIP_EDGES, ROUND_TRIP_EDGES + 3, ROUND_TRIP_EDGES + 6};
      round_trip_case("two granting releases before the dependent",
                      pack_keys(keys[0], keys[1], keys[2], keys[3]), 4'b1111, dependent_keys,
                      dependent_valid, dependent_write, expected, worst);
    end

    // reader group granted by one release
    for (int size = 2; size <= 4; size++) begin
      int bank;
      bank = rng_below(BANKS);
      keys[0] = make_key(bank, rng_below(BUCKETS));
      dependent_keys = {};
      dependent_valid = {};
      dependent_write = {};
      expected = {};
      for (int reader = 0; reader < size; reader++) begin
        dependent_keys.push_back(pack_keys(keys[0], 0, 0, 0));
        dependent_valid.push_back(4'b0001);
        dependent_write.push_back(4'b0000);
        expected.push_back(ROUND_TRIP_EDGES + reader);
      end
      round_trip_case($sformatf("group of %0d readers in bank %0d", size, bank),
                      pack_keys(keys[0], 0, 0, 0), 4'b0001, dependent_keys, dependent_valid,
                      dependent_write, expected, worst);
    end

    $display("FIGURE round_trip_cycles %0d", figure);
    if (figure > ROUND_TRIP_EDGES) begin
      fail($sformatf("round trip of %0d cycles over the limit of %0d", figure, ROUND_TRIP_EDGES));
    end
    settle_and_check("round trip");
  endtask

  // workload
  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    int rate;
    int warmup;
    int window;
    warmup = 600;
    window = 4000;
    u_fabric.auto_complete = 1;
    u_fabric.delay_min = 4;
    u_fabric.delay_max = 4;
    u_fabric.ready_percent = 100;
    traffic_keys_min = 4;
    traffic_keys_max = 4;
    traffic_empty_percent = 0;
    traffic_write_percent = 50;
    traffic_hot_percent = 0;
    traffic_depth = 4;

    // the record bus runs for its activity only; +test=record_bus judges it
    u_record.checking = 0;
    record_percent = 50;
    traffic_on = 1;
    cycles(warmup);
    start_count = u_scoreboard.dispatch_transfers;
    start_cycle = cycle;
    cycles(window);
    rate = int'((u_scoreboard.dispatch_transfers - start_count) * 1000 / (cycle - start_cycle));
    traffic_on = 0;
    record_percent = 0;
    cycles(20);
    u_record.checking = 1;
    $display("FIGURE dispatches_per_kcycle %0d", rate);
    if (rate < DISPATCH_FLOOR_PER_KCYCLE) begin
      fail($sformatf("workload gives %0d dispatches per kcycle, below %0d", rate,
                     DISPATCH_FLOOR_PER_KCYCLE));
    end
    settle_and_check("workload");
  endtask

  // in every bank: a reader joins read holders with nobody waiting at once, and a reader that
  // arrives behind a waiting writer waits for it
  task automatic readers_in_every_bank();
    u_fabric.auto_complete = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bit [63:0] key;
      int first;
      int second;
      int writer;
      int late;
      key = make_key(bank, rng_below(BUCKETS));
      first = send_one(key, 1'b0);
      wait_transferred(first);
      second = send_one(key, 1'b0);
      wait_transferred(second, 100);
      writer = send_one(key, 1'b1);
      late = send_one(key, 1'b0);
      wait_ingress_empty();
      cycles(40);
      expect_waiting(writer, "two readers hold its key");
      expect_waiting(late, "a writer waits ahead of it");
      complete(first);
      cycles(30);
      expect_waiting(writer, "a reader still holds its key");
      complete(second);
      wait_transferred(writer, 100);
      cycles(30);
      expect_waiting(late, "the writer ahead of it is live");
      complete(writer);
      wait_transferred(late, 100);
      complete(late);
      wait_retired(late, 100);
    end
  endtask

  // a release in the match stage behind an append that takes a free way and a read append that
  // joins its readers, all in one bucket; the release must find and free its own way
  task automatic release_behind_new_way();
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    u_fabric.auto_complete = 0;
    config_read(ADDR_RELEASE_ERRORS, errors_before);
    for (int gap = 0; gap < 3; gap++) begin
      for (int offset = -6; offset <= 10; offset++) begin
        bit [63:0] held_key;
        bit [63:0] read_key;
        int bank;
        int bucket;
        int holder;
        int first;
        int second;
        int next;
        int low;
        int high;
        bank = rng_below(BANKS);
        bucket = rng_below(BUCKETS);
        held_key = make_key(bank, bucket);
        read_key = make_key(bank, bucket);
        holder = send_one(held_key, 1'b1);
        wait_transferred(holder);
        wait_ingress_empty();
        cycles(20);

        // the two read appends are offered at steps 0 and gap, the completion at step offset
        low = offset < 0 ? offset : 0;
        high = offset > gap ? offset : gap;
        for (int step = low; step <= high; step++) begin
          if (step == offset) begin
            complete(holder);
          end
          if (step == 0) begin
            first = send_one(read_key, 1'b0);
          end
          if (step == gap) begin
            second = send_one(read_key, 1'b0);
          end
          if (step < high) begin
            cycles(1);
          end
        end
        wait_transferred(first, 100);
        wait_transferred(second, 100);
        next = send_one(held_key, 1'b1);
        wait_transferred(next, 100);
        complete(first);
        complete(second);
        complete(next);
        wait_retired(next, 100);
        wait_retired(second, 100);
      end
    end
    cycles(20);
    config_read(ADDR_RELEASE_ERRORS, errors_after);
    if (errors_after != errors_before) begin
      fail($sformatf("RELEASE_ERRORS went from %0d to %0d over releases behind a new way",
                     errors_before, errors_after));
    end
  endtask

  // conflicts
  task automatic test_conflict();
    int bank;
    // hot keys, two of them sharing a bucket
    bank = rng_below(BANKS);
    hot_keys = {};
    hot_keys.push_back(make_key(bank, 3));
    hot_keys.push_back(make_key(bank, 3));
    hot_keys.push_back(make_key(bank, 4));
    hot_keys.push_back(make_key((bank + 1) % BANKS, 70));
    hot_keys.push_back(make_key((bank + 4) % BANKS, 71));
    hot_keys.push_back(make_key((bank + 4) % BANKS, 72));
    traffic_hot_percent = 100;
    traffic_keys_min = 1;
    traffic_keys_max = 4;
    traffic_write_percent = 35;
    traffic_duplicate_percent = 10;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 24;
    for (int count = 0; count < 300; count++) begin
      void'(send_random());
    end
    drain();

    // reader groups and a writer after readers
    u_fabric.auto_complete = 0;
    begin
      bit [63:0] key;
      int holder;
      int readers [$];
      int writer;
      int late [$];
      key = make_key(rng_below(BANKS), rng_below(BUCKETS));
      holder = send_one(key, 1'b1);
      for (int index = 0; index < 3; index++) begin
        readers.push_back(send_one(key, 1'b0));
      end
      writer = send_one(key, 1'b1);
      late.push_back(send_one(key, 1'b0));
      late.push_back(send_one(key, 1'b0));
      wait_transferred(holder);
      cycles(40);
      complete(holder);
      foreach (readers[index]) begin
        wait_transferred(readers[index], 100);
      end
      cycles(30);
      expect_waiting(writer, "readers hold its key");
      foreach (readers[index]) begin
        complete(readers[index]);
      end
      wait_transferred(writer, 100);
      cycles(30);
      foreach (late[index]) begin
        expect_waiting(late[index], "a writer ahead of it holds the key");
      end
      complete(writer);
      foreach (late[index]) begin
        wait_transferred(late[index], 100);
      end
      foreach (late[index]) begin
        complete(late[index]);
      end
      drain();
    end

    // release followed by a read append on the same key, swept across the pipeline
    u_fabric.auto_complete = 0;
    for (int offset = -5; offset <= 8; offset++) begin
      bit [63:0] key;
      int holder;
      int waiter;
      int reader;
      key = make_key(rng_below(BANKS), rng_below(BUCKETS));
      holder = send_one(key, 1'b1);
      wait_transferred(holder);
      waiter = send_one(key, 1'b1);
      wait_ingress_empty();
      cycles(25);
      if (offset < 0) begin
        reader = send_one(key, 1'b0);
        cycles(-offset);
        complete(holder);
      end
      else begin
        complete(holder);
        cycles(offset);
        reader = send_one(key, 1'b0);
      end
      wait_transferred(waiter, 100);
      cycles(40);
      expect_waiting(reader, "the writer granted before it is live");
      complete(waiter);
      wait_transferred(reader, 100);
      complete(reader);
      wait_retired(reader, 100);
    end
    drain();

    // reader walk in one bucket and a release in another bucket of the same bank
    u_fabric.auto_complete = 0;
    for (int offset = 0; offset <= 6; offset++) begin
      bit [63:0] key_read;
      bit [63:0] key_write;
      int holder;
      int second_holder;
      int tags [$];
      int extra [$];
      bank = rng_below(BANKS);
      key_read = make_key(bank, 10);
      key_write = make_key(bank, 40);
      tags = {};
      extra = {};
      if (offset % 2 == 0) begin
        holder = send(4'b0011, 4'b0011, key_read, key_write);
        second_holder = -1;
      end
      else begin
        holder = send_one(key_read, 1'b1);
        second_holder = send_one(key_write, 1'b1);
      end
      wait_transferred(holder);
      if (second_holder >= 0) begin
        wait_transferred(second_holder);
      end
      tags.push_back(send_one(key_read, 1'b0));
      tags.push_back(send_one(key_read, 1'b0));
      tags.push_back(send_one(key_write, 1'b1));
      wait_ingress_empty();
      cycles(25);
      complete(holder);
      if (second_holder >= 0) begin
        cycles(1);
        complete(second_holder);
      end
      cycles(offset);
      extra.push_back(send_one(make_key(bank, 10), 1'b1));
      extra.push_back(send_one(key_read, 1'b0));
      extra.push_back(send_one(make_key(bank, 41), 1'b0));
      extra.push_back(send_one(key_write, 1'b0));
      foreach (tags[index]) begin
        wait_transferred(tags[index], 150);
      end
      foreach (tags[index]) begin
        complete(tags[index]);
      end
      foreach (extra[index]) begin
        wait_transferred(extra[index], 150);
      end
      foreach (extra[index]) begin
        complete(extra[index]);
      end
      drain();
      u_fabric.auto_complete = 0;
    end
    readers_in_every_bank();
    release_behind_new_way();
    settle_and_check("conflict");
  endtask

  // buckets
  task automatic fill_bucket(int bank, int bucket, output int holders [$], output bit [63:0] keys [$]);
    holders = {};
    keys = {};
    for (int way = 0; way < WAYS; way++) begin
      keys.push_back(make_key(bank, bucket));
      holders.push_back(send_one(keys[way], 1'b1));
    end
    foreach (holders[index]) begin
      wait_transferred(holders[index]);
    end
  endtask

  // in every bank: an append that finds its bucket full holds back the later appends of its bank
  // and of no other bank, a release that frees a way in another bucket leaves it waiting, and a
  // release that frees a way in its bucket lets it go, no earlier than the bank chapter allows;
  // the freeing completion is swept over three successive cycles
  task automatic blocked_append_in_every_bank();
    int fastest;
    int slowest;
    fastest = 1000;
    slowest = 0;
    u_fabric.auto_complete = 0;
    for (int round = 0; round < 3 * BANKS; round++) begin
      int bank;
      int holders [$];
      bit [63:0] keys [$];
      int bucket;
      int freed;
      int other;
      int blocked;
      int behind;
      int elsewhere;
      int edges;
      bank = round / 3;
      bucket = rng_below(BUCKETS);
      other = send_one(make_key(bank, (bucket + 1 + rng_below(BUCKETS - 1)) % BUCKETS), 1'b1);
      wait_transferred(other);
      fill_bucket(bank, bucket, holders, keys);
      blocked = send_one(make_key(bank, bucket), 1'b1);
      behind = send_one(make_key(bank, (bucket + 1 + rng_below(BUCKETS - 1)) % BUCKETS), 1'b0);
      elsewhere = send_one(make_key((bank + 1 + rng_below(BANKS - 1)) % BANKS, bucket), 1'b1);
      wait_transferred(elsewhere, 100);
      cycles(40);
      expect_waiting(blocked, "its bucket is full");
      expect_waiting(behind, "an older append of its bank waits for a way");
      complete(other);
      wait_retired(other, 100);
      cycles(20);
      expect_waiting(blocked, "its bucket is still full");
      expect_waiting(behind, "an older append of its bank still waits for a way");
      freed = rng_below(WAYS);
      cycles(round % 3);
      complete(holders[freed]);
      wait_transferred(blocked, 100);
      wait_transferred(behind, 100);
      edges = int'(txn_of(blocked).load_cycle - txn_of(holders[freed]).retire_cycle);
      fastest = edges < fastest ? edges : fastest;
      slowest = edges > slowest ? edges : slowest;
      if (edges < UNBLOCK_EDGES_MIN) begin
        fail($sformatf("append blocked in bank %0d loaded %0d edges after the completion that frees its way, at least %0d specified",
                       bank, edges, UNBLOCK_EDGES_MIN));
      end
      foreach (holders[index]) begin
        if (index != freed) begin
          complete(holders[index]);
        end
      end
      complete(blocked);
      complete(behind);
      complete(elsewhere);
      wait_retired(behind, 100);
      wait_retired(blocked, 100);
    end
    note($sformatf("blocked appends loaded %0d to %0d edges after the completion that frees a way",
                   fastest, slowest));
  endtask

  // one transaction holds all four ways of a bucket in both modes, and more appends to that
  // bucket wait than the append queue holds; its releases must still pass
  task automatic one_holder_fills_bucket();
    bit [63:0] own [KEYS];
    int holder;
    int blocked [$];
    int elsewhere;
    int bank;
    int bucket;
    u_fabric.auto_complete = 0;
    bank = rng_below(BANKS);
    bucket = rng_below(BUCKETS);
    for (int index = 0; index < KEYS; index++) begin
      own[index] = make_key(bank, bucket);
    end
    holder = send(4'b1111, 4'b1010, own[0], own[1], own[2], own[3]);
    elsewhere = send_one(make_key((bank + 3) % BANKS, bucket), 1'b1);
    wait_transferred(holder);
    wait_transferred(elsewhere);
    for (int index = 0; index < 8; index++) begin
      blocked.push_back(send_one(make_key(bank, bucket), index % 2 == 0));
    end
    blocked.push_back(send_one(own[0], 1'b0));
    cycles(100);
    foreach (blocked[index]) begin
      expect_waiting(blocked[index], "the bucket is full and its bank keeps arrival order");
    end
    complete(holder);
    wait_retired(holder, 60);
    u_fabric.auto_complete = 1;
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 10;
    foreach (blocked[index]) begin
      wait_retired(blocked[index], 400);
    end
    drain();
  endtask

  // a writer holds four keys of one bucket and a full ring of transactions queues on all four, so
  // that 508 list nodes of the bank are linked at once; the lists then drain while later
  // transactions take the freed nodes again in another order
  function automatic int pool_send(bit [63:0] keys [KEYS], int index);
    bit [3:0] write;
    bit [63:0] placed [KEYS];
    case (index % 16)
      0: write = 4'b1111;
      5: write = 4'b0100;
      11: write = 4'b0011;
      default: write = 4'b0000;
    endcase
    for (int position = 0; position < KEYS; position++) begin
      placed[position] = keys[(position + index) % KEYS];
    end
    return send(4'b1111, write, placed[0], placed[1], placed[2], placed[3]);
  endfunction

  task automatic node_pool(int bank);
    bit [63:0] keys [KEYS];
    int holder;
    int bucket;
    u_fabric.auto_complete = 0;
    bucket = rng_below(BUCKETS);
    for (int position = 0; position < KEYS; position++) begin
      keys[position] = make_key(bank, bucket);
    end
    holder = send(4'b1111, 4'b1111, keys[0], keys[1], keys[2], keys[3]);
    wait_transferred(holder);
    for (int index = 1; index < SLOTS; index++) begin
      void'(pool_send(keys, index));
    end
    wait_ingress_empty(3000);
    cycles(30);
    if (u_scoreboard.live() != SLOTS || u_scoreboard.waiting_count() != SLOTS - 1) begin
      fail($sformatf("bench: node pool of bank %0d has %0d live and %0d waiting transactions",
                     bank, u_scoreboard.live(), u_scoreboard.waiting_count()));
    end
    // reader walks hold the bank's issue for up to a ring of grants, so the appends of the last
    // transaction taken may wait that long and keep it out of a full ring with ing_ready high
    u_scoreboard.full_ring_check = 0;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 12;
    u_fabric.auto_complete = 1;
    for (int index = 0; index < 2 * SLOTS; index++) begin
      void'(pool_send(keys, index + 3));
    end
    drain(20000);
    u_scoreboard.full_ring_check = 1;
  endtask

  task automatic test_bucket();
    int holders [$];
    bit [63:0] keys [$];
    int bank;
    int bucket;

    // four holders fill a bucket, more appends than the queue holds, then releases
    u_fabric.auto_complete = 0;
    bank = rng_below(BANKS);
    bucket = rng_below(BUCKETS);
    fill_bucket(bank, bucket, holders, keys);
    begin
      int blocked [$];
      for (int index = 0; index < 10; index++) begin
        blocked.push_back(send_one(make_key(bank, bucket), index % 3 == 0));
      end
      blocked.push_back(send_one(make_key(bank, (bucket + 1) % BUCKETS), 1'b1));
      blocked.push_back(send_one(make_key((bank + 1) % BANKS, bucket), 1'b1));
      cycles(150);
      for (int index = 0; index < 11; index++) begin
        expect_waiting(blocked[index], "its bank waits for a way in a full bucket");
      end
      foreach (holders[index]) begin
        complete(holders[index]);
      end
      foreach (holders[index]) begin
        wait_retired(holders[index], 60);
      end
      u_fabric.auto_complete = 1;
      u_fabric.delay_min = 2;
      u_fabric.delay_max = 10;
      foreach (blocked[index]) begin
        wait_retired(blocked[index], 800);
      end
    end
    drain();

    // four keys of one transaction in one bucket
    u_fabric.auto_complete = 0;
    begin
      int first;
      int second;
      int readers;
      bit [63:0] own [KEYS];
      bit [63:0] other [KEYS];
      bank = rng_below(BANKS);
      bucket = rng_below(BUCKETS);
      for (int index = 0; index < KEYS; index++) begin
        own[index] = make_key(bank, bucket);
        other[index] = make_key(bank, bucket);
      end
      first = send(4'b1111, 4'b1001, own[0], own[1], own[2], own[3]);
      wait_transferred(first, 200);
      second = send(4'b1111, 4'b1111, other[0], other[1], other[2], other[3]);
      readers = send(4'b1111, 4'b0000, own[2], own[3], own[0], own[1]);
      cycles(60);
      expect_waiting(second, "the bucket holds four other keys");
      expect_waiting(readers, "it follows a waiting append in its bank");
      complete(first);
      wait_transferred(second, 200);
      cycles(30);
      expect_waiting(readers, "its keys have no way while the bucket is full");
      complete(second);
      wait_transferred(readers, 200);
      complete(readers);
      wait_retired(readers, 100);
    end
    drain();

    // full bucket, a release between two appends of one key
    for (int offset = -3; offset <= 10; offset++) begin
      bit [63:0] key;
      int older;
      int younger;
      u_fabric.auto_complete = 0;
      bank = rng_below(BANKS);
      bucket = rng_below(BUCKETS);
      fill_bucket(bank, bucket, holders, keys);
      key = make_key(bank, bucket);
      wait_ingress_empty();
      cycles(20);
      if (offset < 0) begin
        complete(holders[0]);
        cycles(-offset);
        older = send_one(key, 1'b1);
        younger = send_one(key, 1'b1);
      end
      else begin
        older = send_one(key, 1'b1);
        younger = send_one(key, 1'b1);
        cycles(offset);
        complete(holders[0]);
      end
      wait_transferred(older, 200);
      cycles(40);
      expect_waiting(younger, "the older writer of its key is live");
      complete(older);
      wait_transferred(younger, 200);
      complete(younger);
      for (int index = 1; index < WAYS; index++) begin
        complete(holders[index]);
      end
      drain();
    end

    // empty and refill a waiter list
    u_fabric.auto_complete = 0;
    for (int round = 0; round < 4; round++) begin
      bit [63:0] key;
      int holder;
      int first;
      int second;
      int third;
      key = make_key(rng_below(BANKS), rng_below(BUCKETS));
      holder = send_one(key, round % 2 == 0);
      wait_transferred(holder);
      first = send_one(key, 1'b1);
      wait_ingress_empty();
      cycles(25);
      complete(holder);
      wait_transferred(first, 100);
      cycles(20);
      second = send_one(key, 1'b0);
      third = send_one(key, 1'b0);
      wait_ingress_empty();
      cycles(30);
      expect_waiting(second, "the list was refilled behind a writer");
      complete(first);
      wait_transferred(second, 100);
      wait_transferred(third, 100);
      complete(second);
      complete(third);
      wait_retired(third, 100);
      cycles(20);
      holder = send_one(key, 1'b1);
      wait_transferred(holder, 100);
      complete(holder);
      wait_retired(holder, 100);
    end
    begin
      bit [63:0] key;
      int chain [$];
      key = make_key(rng_below(BANKS), rng_below(BUCKETS));
      for (int index = 0; index < 8; index++) begin
        chain.push_back(send_one(key, index % 3 != 1));
      end
      foreach (chain[index]) begin
        wait_transferred(chain[index], 200);
        complete(chain[index]);
      end
    end
    drain();
    blocked_append_in_every_bank();
    one_holder_fills_bucket();
    for (int bank = 0; bank < BANKS; bank++) begin
      node_pool(bank);
    end
    settle_and_check("bucket");
  endtask

  // empty transactions, completed at once, until the next ingress transfer takes the given slot
  task automatic advance_tail(int slot);
    int count;
    u_fabric.auto_complete = 1;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 3;
    count = (slot - u_scoreboard.accepted_sequence % SLOTS + SLOTS) % SLOTS;
    for (int index = 0; index < count; index++) begin
      void'(send_empty());
    end
    wait_ingress_empty();
  endtask

  task automatic wait_head(int slot, int bound = 2000);
    for (int count = 0; count < bound; count++) begin
      if (u_scoreboard.head_sequence % SLOTS == slot) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("bench: ring head not at slot %0d within %0d cycles", slot, bound));
  endtask

  // the oldest ready slot lies past the end of the ring from the head: every live transaction
  // from the head to the end of the ring and beyond waits on one key, except an empty one at
  // the given slot of the next generation
  task automatic pick_across_wrap(int ready_slot);
    bit [63:0] key;
    int holder;
    int target;
    int waiters [$];
    drain();
    advance_tail(SLOTS - 8);
    key = make_key(rng_below(BANKS), rng_below(BUCKETS));
    holder = send_one(key, 1'b1);
    u_fabric.hold(holder);
    wait_transferred(holder, 100);
    wait_head(SLOTS - 8);
    for (int slot = SLOTS - 7; slot < SLOTS + ready_slot; slot++) begin
      waiters.push_back(send_one(key, rng_percent(50)));
    end
    target = send_empty();
    waiters.push_back(send_one(key, 1'b1));
    wait_transferred(target, 100);
    cycles(30);
    foreach (waiters[index]) begin
      expect_waiting(waiters[index], "the key's first holder is live");
    end
    drain();
  endtask

  // STATUS read while the ring head passes the end of the ring, with the move of the head swept
  // over the engine cycles around the read, so that some read samples the first cycle after it
  task automatic status_across_wrap();
    int seen_old;
    int seen_new;
    seen_old = 0;
    seen_new = 0;
    for (int step = 0; step < 24; step++) begin
      int last;
      int first;
      bit [31:0] status_old;
      bit [31:0] status_new;
      bit [31:0] value;
      drain();
      advance_tail(SLOTS - 1);
      last = send_empty();
      first = send_empty();
      u_fabric.hold(last);
      u_fabric.hold(first);
      wait_transferred(last, 100);
      wait_transferred(first, 100);
      wait_head(SLOTS - 1);
      cycles(30);
      status_old = u_scoreboard.expected_status(1'b0);
      @(posedge cfg_clk);
      #(EDGE_MARGIN);
      fork
        config_read(ADDR_STATUS, value);
        begin
          cycles(step);
          complete(last);
        end
      join
      wait_retired(last, 100);
      status_new = u_scoreboard.expected_status(1'b0);
      if (value == status_old) begin
        seen_old++;
      end
      else if (value == status_new) begin
        seen_new++;
      end
      else begin
        fail($sformatf("STATUS reads 0x%08h while the ring head passes the end of the ring, expected 0x%08h or 0x%08h",
                       value, status_old, status_new));
      end
      complete(first);
    end
    if (seen_old == 0 || seen_new == 0) begin
      fail($sformatf("bench: STATUS reads around the move of the ring head saw the old head %0d times and the new one %0d times",
                     seen_old, seen_new));
    end
    drain();
  endtask

  // window
  task automatic test_window();
    int tags [$];
    int extra;
    for (int round = 0; round < 2; round++) begin
      u_fabric.auto_complete = 0;
      tags = {};
      for (int index = 0; index < SLOTS; index++) begin
        if (index % 3 == 0) begin
          tags.push_back(send_empty());
        end
        else begin
          tags.push_back(send(4'b0011, 4'b0001, rng64(), rng64()));
        end
      end
      extra = send_one(rng64(), 1'b1);
      foreach (tags[index]) begin
        wait_transferred(tags[index], 600);
      end
      cycles(80);
      if (is_loaded(extra)) begin
        fail("a transaction beyond a full ring was dispatched");
      end
      if (u_scoreboard.live() != SLOTS) begin
        fail($sformatf("bench: %0d live transactions instead of a full ring", u_scoreboard.live()));
      end
      check_status("window full");

      // completions in reverse order; the head stays until the oldest retires
      for (int index = SLOTS - 1; index >= 1; index--) begin
        complete(tags[index]);
        cycles(1 + rng_below(3));
      end
      foreach (tags[index]) begin
        if (index > 0) begin
          wait_retired(tags[index], 200);
        end
      end
      cycles(40);
      if (is_loaded(extra)) begin
        fail("a transaction beyond a full ring was dispatched while the oldest of 128 was live");
      end
      check_status("window full behind its head");
      complete(tags[0]);
      wait_accepted(extra, 100);
      wait_transferred(extra, 100);
      complete(extra);
      wait_retired(extra, 100);
      cycles(30);
      check_status("window after wrap");

      // churn with completions out of order, so the ring wraps while full at times
      u_fabric.auto_complete = 1;
      u_fabric.delay_min = 20;
      u_fabric.delay_max = 260;
      traffic_keys_min = 0;
      traffic_keys_max = 2;
      traffic_hot_percent = 0;
      u_scoreboard.live_peak = 0;
      for (int index = 0; index < 300 + 57 * round; index++) begin
        void'(send_random());
      end
      drain(8000);
      if (u_scoreboard.live_peak < SLOTS) begin
        fail($sformatf("bench: the churn filled the ring to %0d slots only", u_scoreboard.live_peak));
      end
      cycles(20);
      check_status("window after churn");
    end
    pick_across_wrap(3);
    pick_across_wrap(rng_below(8));
    status_across_wrap();
    settle_and_check("window");
  endtask

  // errors
  task automatic test_errors();
    bit [63:0] key_one;
    bit [63:0] key_two;
    int holder;
    int first;
    int second;
    txs_txn holder_txn;
    bit [31:0] value;
    u_fabric.auto_complete = 0;
    key_one = make_key(2, 20);
    key_two = make_key(5, 33);

    // completion for a waiting slot, missing mask bit, wrong generation
    holder = send(4'b0011, 4'b0011, key_one, key_two);
    wait_transferred(holder);
    first = send_one(key_one, 1'b1);
    wait_accepted(first);
    cycles(20);
    holder_txn = txn_of(holder);
    begin
      txs_txn waiting;
      waiting = txn_of(first);
      push_completion(waiting.slot, waiting.gen, 4'b0001, keys_of(waiting));
    end
    push_completion(holder_txn.slot, holder_txn.gen, 4'b0001, keys_of(holder_txn));
    push_completion(holder_txn.slot, !holder_txn.gen, 4'b0011, keys_of(holder_txn));
    push_completion(holder_txn.slot, holder_txn.gen, 4'b1110, keys_of(holder_txn), 2'b01);
    cycles(80);
    expect_waiting(first, "only dropped completions were sent for its holder");
    check_register(ADDR_CMP_ERRORS, 32'd4, "CMP_ERRORS");
    check_register(ADDR_RELEASE_ERRORS, 32'd0, "RELEASE_ERRORS");

    // accepted completion, then repeated before the slot is reused
    complete(holder);
    wait_transferred(first, 100);
    second = send_one(key_one, 1'b1);
    wait_accepted(second);
    cycles(20);
    push_completion(holder_txn.slot, holder_txn.gen, 4'b0011, keys_of(holder_txn));
    cycles(80);
    expect_waiting(second, "a repeated completion must release nothing");
    check_register(ADDR_CMP_ERRORS, 32'd5, "CMP_ERRORS");
    check_register(ADDR_COMMITS, 32'd1, "COMMITS");
    complete(first, 2'b01);
    wait_transferred(second, 100);
    complete(second, 2'b10);
    wait_retired(second, 100);

    // a duplicate key completed with both copies releases once
    begin
      bit [63:0] key;
      int duplicate;
      int reader;
      int writer;
      key = make_key(6, 90);
      duplicate = send(4'b0101, 4'b0000, key, rng64(), key);
      reader = send_one(key, 1'b0);
      writer = send_one(key, 1'b1);
      wait_transferred(duplicate, 100);
      wait_transferred(reader, 100);
      cycles(30);
      complete(duplicate);
      wait_retired(duplicate, 100);
      cycles(60);
      expect_waiting(writer, "a reader still holds its key");
      complete(reader, 2'b11);
      wait_transferred(writer, 100);
      complete(writer);
      wait_retired(writer, 100);
    end

    // a duplicate merged to write, completed with the lower copy only
    begin
      bit [63:0] key;
      int duplicate;
      int reader;
      txs_txn txn;
      key = make_key(1, 60);
      duplicate = send(4'b1001, 4'b1000, key, 0, 0, key);
      wait_transferred(duplicate, 100);
      reader = send_one(key, 1'b0);
      wait_accepted(reader);
      cycles(60);
      expect_waiting(reader, "the merged copy is taken for write");
      txn = txn_of(duplicate);
      void'(u_fabric.forget(duplicate));
      push_completion(txn.slot, txn.gen, 4'b0001, keys_of(txn));
      wait_retired(duplicate, 100);
      wait_transferred(reader, 100);
      complete(reader);
      wait_retired(reader, 100);
    end
    cycles(30);
    check_counters("errors, first part");

    // repeated completion after the slot is reused by the next generation
    begin
      txs_txn old;
      txs_txn reuse;
      int user;
      int waiter;
      bit [63:0] key;
      old = txn_of(first);
      key = make_key(4, 4);
      u_fabric.auto_complete = 1;
      u_fabric.delay_min = 1;
      u_fabric.delay_max = 6;
      while (u_scoreboard.tail_sequence % SLOTS != old.slot) begin
        int tag;
        tag = send_empty();
        wait_accepted(tag);
      end
      user = send_one(key, 1'b1);
      u_fabric.hold(user);
      wait_transferred(user, 200);
      reuse = txn_of(user);
      if (reuse.slot != old.slot || reuse.gen == old.gen) begin
        fail("bench: slot reuse not reached");
      end
      waiter = send_one(key, 1'b1);
      wait_accepted(waiter);
      cycles(20);
      push_completion(old.slot, old.gen, 4'b0001, keys_of(old));
      cycles(80);
      expect_waiting(waiter, "a stale completion of the slot must release nothing");
      complete(user);
      wait_retired(waiter, 200);
      drain();
    end
    cycles(30);
    check_counters("errors, slot reuse");

    // repeated completion after two wraps of the ring, while the slot holds a transaction of the
    // same generation that still waits, so that it has not been dispatched again
    begin
      txs_txn old;
      txs_txn again;
      int original;
      int blocker;
      int user;
      int position;
      int count;
      bit [63:0] key;
      u_fabric.auto_complete = 1;
      u_fabric.delay_min = 1;
      u_fabric.delay_max = 4;
      original = send_one(make_key(3, 12), 1'b1);
      wait_retired(original, 200);
      old = txn_of(original);
      position = int'(old.slot) + SLOTS * int'(old.gen);
      count = (position - 1 - u_scoreboard.accepted_sequence % (2 * SLOTS) + 2 * SLOTS) % (2 * SLOTS);
      for (int index = 0; index < count; index++) begin
        void'(send_empty());
      end
      key = make_key(5, 70);
      blocker = send_one(key, 1'b1);
      u_fabric.hold(blocker);
      user = send_one(key, 1'b1);
      wait_transferred(blocker, 800);
      wait_accepted(user);
      again = txn_of(user);
      if (again.slot != old.slot || again.gen != old.gen) begin
        fail("bench: the slot did not come round in the same generation");
      end
      cycles(20);
      push_completion(old.slot, old.gen, 4'b0001, keys_of(old));
      cycles(80);
      expect_waiting(user, "its key is held");
      complete(blocker);
      wait_retired(user, 200);
      drain();
    end
    cycles(30);
    check_counters("errors, repeat after two wraps");

    // releases of keys that nobody holds
    begin
      int owner;
      int waiter;
      txs_txn txn;
      bit [63:0] stray_one;
      bit [63:0] stray_two;
      u_fabric.auto_complete = 0;
      owner = send(4'b0011, 4'b0011, make_key(1, 77), make_key(6, 78));
      wait_transferred(owner, 100);
      txn = txn_of(owner);
      waiter = send_one(txn.key[0], 1'b1);
      wait_accepted(waiter);
      cycles(20);
      stray_one = make_key(1, 77);
      stray_two = make_key(3, 5);
      void'(u_fabric.forget(owner));
      push_completion(txn.slot, txn.gen, 4'b0011, pack_keys(stray_one, stray_two, 0, 0));
      wait_retired(owner, 100);
      cycles(100);
      expect_waiting(waiter, "releases of other keys must not free its key");
      check_register(ADDR_RELEASE_ERRORS, 32'd2, "RELEASE_ERRORS");
      check_counters("errors, stray releases");
    end

    // the held key stays held until an engine reset
    cycles(10);
    engine_reset_pulse(period_ns * RESET_CYCLES);
    wait_engine_ready();
    config_read(ADDR_RELEASE_ERRORS, value);
    if (value != 0) begin
      fail("RELEASE_ERRORS not cleared by the engine reset");
    end
    u_fabric.auto_complete = 1;
    for (int count = 0; count < 30; count++) begin
      void'(send_random());
    end
    settle_and_check("errors");
  endtask

  // completion timing: completions that reach the check within three edges of an event that changes
  // the slot state it reads, each judged by the scoreboard's model, the counters and the lock lists
  localparam int TIMING_GROUPS = 7;
  localparam int TIMING_AFTER_DISPATCH = 0;
  localparam int TIMING_DUPLICATE = 1;
  localparam int TIMING_OLD_AFTER_WRITE = 2;
  localparam int TIMING_OLD_DISPATCHED = 3;
  localparam int TIMING_NEW_DISPATCHED = 4;
  localparam int TIMING_MISSING_AFTER_WRITE = 5;
  localparam int TIMING_MISSING_DISPATCHED = 6;
  localparam int TIMING_DISTANCES = 4;
  localparam int TIMING_EVERY_SLOT = 7;
  localparam int TIMING_SPACING = 4;

  // a transaction of the test, with the completion that retires it
  typedef struct {
    int tag;
    bit [3:0] mask;
    completion_t completion;
  } timing_txn_t;

  // a planned completion; its distance counts from the reference completion where there is one, else
  // from the anchor's edge plus from_edges
  typedef struct {
    int group;
    int distance;
    anchor_e anchor;
    int tag;
    int edges;
    longint due;
    int from_edges;
    int reference;
    int load_edges;
    int held;
    completion_t completion;
    bit accept;
  } timing_plan_t;

  timing_plan_t timing_plan [$];

  function automatic string timing_group_name(int group);
    case (group)
      TIMING_AFTER_DISPATCH: return "after its dispatch transfer";
      TIMING_DUPLICATE: return "repeat after the accepted completion";
      TIMING_OLD_AFTER_WRITE: return "previous generation after the slot entry write";
      TIMING_OLD_DISPATCHED: return "previous generation after the new dispatch transfer";
      TIMING_NEW_DISPATCHED: return "new generation after its dispatch transfer";
      TIMING_MISSING_AFTER_WRITE: return "missing key after the slot entry write";
      TIMING_MISSING_DISPATCHED: return "missing key after its dispatch transfer";
      TIMING_EVERY_SLOT: return "every slot";
      default: return "completion that sets up a case";
    endcase
  endfunction

  // the slot and generation follow from the ring position, since the ingress takes transactions in order
  function automatic timing_txn_t send_timed(bit [3:0] key_valid, bit [255:0] keys);
    timing_txn_t txn;
    bit [3:0] mode;
    int position;
    position = u_scoreboard.accepted_sequence + ingress_queue.size();
    txn.completion.slot = 7'(position % SLOTS);
    txn.completion.gen = 1'((position / SLOTS) % 2);
    txn.completion.key_valid = key_valid;
    txn.completion.keys = keys;
    txn.completion.status = 2'b00;
    merge_keys(key_valid, key_valid, keys, txn.mask, mode);
    txn.tag = send(key_valid, key_valid, key_at(keys, 0), key_at(keys, 1), key_at(keys, 2),
                   key_at(keys, 3));
    return txn;
  endfunction

  function automatic bit [255:0] spread_keys();
    int bank;
    bank = rng_below(BANKS);
    return pack_keys(make_key(bank, rng_below(BUCKETS)), make_key((bank + 2) % BANKS, rng_below(BUCKETS)),
                     make_key((bank + 4) % BANKS, rng_below(BUCKETS)),
                     make_key((bank + 6) % BANKS, rng_below(BUCKETS)));
  endfunction

  function automatic completion_t timing_completion(timing_txn_t txn, bit [3:0] key_valid,
                                                    bit [1:0] status, bit other_gen = 0);
    completion_t completion;
    completion = txn.completion;
    completion.gen = completion.gen ^ other_gen;
    completion.key_valid = key_valid;
    completion.status = status;
    return completion;
  endfunction

  function automatic int plan_completion(int group, int distance, anchor_e anchor, int tag, int edges,
                                         completion_t completion, bit accept, int from_edges = 0,
                                         int reference = -1, int load_edges = -1, int held = 0);
    timing_plan_t item;
    item = '{group: group, distance: distance, anchor: anchor, tag: tag, edges: edges, due: -1,
             from_edges: from_edges, reference: reference, load_edges: load_edges, held: held,
             completion: completion, accept: accept};
    item.due = u_fabric.push_timed(anchor, tag, edges, completion);
    timing_plan.push_back(item);
    return timing_plan.size() - 1;
  endfunction

  // a mask key dropped from the completion's key valid bits
  function automatic bit [3:0] drop_mask_key(timing_txn_t txn, int choice);
    int seen;
    seen = 0;
    for (int position = 0; position < KEYS; position++) begin
      if (txn.mask[position]) begin
        if (seen == choice % ones(txn.mask)) begin
          return txn.completion.key_valid & ~(4'b1 << position);
        end
        seen++;
      end
    end
    return txn.completion.key_valid;
  endfunction

  task automatic check_timed(timing_txn_t txn);
    txs_txn seen;
    wait_accepted(txn.tag);
    seen = txn_of(txn.tag);
    if (seen != null && (seen.slot != txn.completion.slot || seen.gen != txn.completion.gen)) begin
      fail($sformatf("bench: tag %0d took slot %0d gen %0d, expected slot %0d gen %0d", txn.tag,
                     seen.slot, seen.gen, txn.completion.slot, txn.completion.gen));
    end
  endtask

  // two writers queue behind the holder's first key: a completion dropped by the model but accepted
  // by the block would release the first writer's hold and dispatch the second beside it
  task automatic timing_writers(bit [255:0] keys, output int first, output int second);
    first = send_one(key_at(keys, 0), 1'b1);
    second = send_one(key_at(keys, 0), 1'b1);
  endtask

  task automatic timing_release_writers(int first, int second);
    wait_transferred(first, 300);
    cycles(20);
    expect_waiting(second, "the first writer holds its key");
    complete(first);
    wait_transferred(second, 300);
    complete(second);
    wait_retired(second, 300);
  endtask

  task automatic timing_quiet();
    drain();
    u_fabric.auto_complete = 0;
  endtask

  // holder completed at the given distance after its dispatch transfer, then repeated
  task automatic timing_accept_round(int group, int distance, int repeats [$]);
    timing_txn_t holder;
    int first;
    int second;
    int accepted;
    timing_quiet();
    holder = send_timed(4'b1111, spread_keys());
    timing_writers(holder.completion.keys, first, second);
    accepted = plan_completion(group, distance, ANCHOR_DISPATCH, holder.tag, distance,
                               timing_completion(holder, 4'b1111, 2'b00), 1);
    foreach (repeats[index]) begin
      void'(plan_completion(TIMING_DUPLICATE, repeats[index], ANCHOR_DISPATCH, holder.tag,
                            distance + repeats[index],
                            timing_completion(holder, 4'b1111, 2'(index % 3 + 1)), 0, 0, accepted));
    end
    check_timed(holder);
    timing_release_writers(first, second);
  endtask

  // two holders dispatched on successive edges, each completed close behind the other's check
  task automatic timing_pair_round(int distance);
    timing_txn_t older;
    timing_txn_t younger;
    int first;
    int second;
    timing_quiet();
    older = send_timed(4'b1111, spread_keys());
    younger = send_timed(4'b0111, spread_keys());
    first = send_one(key_at(older.completion.keys, 0), 1'b1);
    second = send_one(key_at(younger.completion.keys, 0), 1'b1);
    void'(plan_completion(TIMING_AFTER_DISPATCH, 0, ANCHOR_DISPATCH, older.tag, 0,
                          timing_completion(older, 4'b1111, 2'b00), 1));
    void'(plan_completion(TIMING_AFTER_DISPATCH, distance, ANCHOR_DISPATCH, younger.tag, distance,
                          timing_completion(younger, 4'b0111, 2'b00), 1));
    check_timed(older);
    check_timed(younger);
    wait_transferred(first, 300);
    wait_transferred(second, 300);
    complete(first);
    complete(second);
    wait_retired(second, 300);
  endtask

  // dispatch held by dsp_ready low after the load, completed as it transfers
  task automatic timing_backpressure_round(int held_cycles);
    timing_txn_t holder;
    int first;
    int second;
    int accepted;
    timing_quiet();
    u_fabric.ready_percent = 0;
    holder = send_timed(4'b1111, spread_keys());
    timing_writers(holder.completion.keys, first, second);
    accepted = plan_completion(TIMING_AFTER_DISPATCH, 0, ANCHOR_DISPATCH, holder.tag, 0,
                               timing_completion(holder, 4'b1111, 2'b00), 1);
    void'(plan_completion(TIMING_DUPLICATE, 1, ANCHOR_DISPATCH, holder.tag, 1,
                          timing_completion(holder, 4'b1111, 2'b11), 0, 0, accepted));
    check_timed(holder);
    wait_loaded(holder.tag, 100);
    cycles(held_cycles);
    u_fabric.ready_percent = 100;
    timing_release_writers(first, second);
  endtask

  // a reused slot: the previous generation and a completion that misses a mask key, each before the
  // new transaction's dispatch (right after its slot entry is written) and while it is dispatched,
  // then the accepted completion
  task automatic timing_reuse_round(int distance, bit merged);
    timing_txn_t holder;
    bit [255:0] keys;
    bit [3:0] accept_valid;
    int first;
    int second;
    timing_quiet();
    keys = spread_keys();
    if (merged) begin
      keys[128 +: 64] = key_at(keys, 0);
    end
    holder = send_timed(4'b1111, keys);
    timing_writers(holder.completion.keys, first, second);
    accept_valid = merged ? holder.mask : holder.completion.key_valid;
    void'(plan_completion(TIMING_OLD_AFTER_WRITE, distance, ANCHOR_INGRESS, holder.tag,
                          SLOT_WRITE_EDGES + distance, timing_completion(holder, 4'b1111, 2'b01, 1),
                          0, SLOT_WRITE_EDGES, -1, IDLE_LOAD_EDGES));
    void'(plan_completion(TIMING_MISSING_AFTER_WRITE, 3 - distance, ANCHOR_INGRESS, holder.tag,
                          SLOT_WRITE_EDGES + 3 - distance,
                          timing_completion(holder, drop_mask_key(holder, distance), 2'b10), 0,
                          SLOT_WRITE_EDGES, -1, IDLE_LOAD_EDGES));
    void'(plan_completion(TIMING_OLD_DISPATCHED, distance, ANCHOR_DISPATCH, holder.tag, distance,
                          timing_completion(holder, 4'b1111, 2'b11, 1), 0));
    void'(plan_completion(TIMING_MISSING_DISPATCHED, 3 - distance, ANCHOR_DISPATCH, holder.tag,
                          3 - distance, timing_completion(holder, drop_mask_key(holder, distance + 1),
                          2'b01), 0));
    void'(plan_completion(TIMING_NEW_DISPATCHED, 4, ANCHOR_DISPATCH, holder.tag, 4,
                          timing_completion(holder, accept_valid, 2'b00), 1));
    check_timed(holder);
    timing_release_writers(first, second);
  endtask

  // the ring full: the head's completion frees its slot, which the waiting transaction takes at once
  // while repeats of the head's completion arrive
  // every slot in both generations, with the keys of each slot's first pass taken again in the second, so
  // that a key left held by a completion released against another slot's mask stops the second pass.
  // Each slot is completed with a mask key missing (first pass) or with the previous generation (second
  // pass) right after its slot entry write, accepted 0 to 3 edges after its dispatch transfer, and
  // repeated 1 to 3 edges later, while the next transactions' slot entries are written
  bit [255:0] every_slot_keys [SLOTS];
  bit [3:0] every_slot_valid [SLOTS];

  task automatic timing_every_slot(bit second);
    timing_quiet();
    for (int index = 0; index < SLOTS; index++) begin
      timing_txn_t txn;
      bit [3:0] key_valid;
      bit [255:0] keys;
      completion_t early;
      int accepted;
      if (second) begin
        keys = every_slot_keys[index];
        key_valid = every_slot_valid[index] | 4'(rng64());
      end
      else begin
        for (int position = 0; position < KEYS; position++) begin
          keys[64 * position +: 64] = make_key((KEYS * index + position) % BANKS,
                                               (KEYS * index + position) / BANKS);
        end
        every_slot_keys[index] = keys;
        key_valid = 4'(rng_range(1, 15));
        every_slot_valid[index] = key_valid;
        if (ones(key_valid) > 1 && rng_percent(25)) begin
          int low;
          int high;
          low = KEYS;
          high = 0;
          for (int position = 0; position < KEYS; position++) begin
            if (key_valid[position]) begin
              low = position < low ? position : low;
              high = position;
            end
          end
          keys[64 * high +: 64] = key_at(keys, low);
        end
      end
      txn = send_timed(key_valid, keys);
      early = second ? timing_completion(txn, 4'b1111, 2'b01, 1)
                     : timing_completion(txn, drop_mask_key(txn, index), 2'b10);
      void'(plan_completion(TIMING_EVERY_SLOT, 0, ANCHOR_INGRESS, txn.tag, SLOT_WRITE_EDGES, early, 0,
                            SLOT_WRITE_EDGES));
      accepted = plan_completion(TIMING_EVERY_SLOT, index % 4, ANCHOR_DISPATCH, txn.tag, index % 4,
                                 timing_completion(txn, key_valid, 2'b00), 1);
      void'(plan_completion(TIMING_EVERY_SLOT, 1 + index % 3, ANCHOR_DISPATCH, txn.tag,
                            index % 4 + 1 + index % 3, timing_completion(txn, key_valid, 2'b11), 0, 0,
                            accepted));
      cycles(TIMING_SPACING);
    end
    drain();
  endtask

  // a repeat taken into the spare while the check register waits for the releases of a completion whose
  // four keys lie in one bank, and a second repeat held off by cmp_ready until the spare empties
  task automatic timing_spare_round();
    timing_txn_t crowded;
    timing_txn_t holder;
    bit [255:0] keys;
    bit expected [6];
    int bank;
    int first;
    int second;
    int accepted;
    longint start;
    timing_quiet();
    bank = rng_below(BANKS);
    for (int position = 0; position < KEYS; position++) begin
      keys[64 * position +: 64] = make_key(bank, 32 * position + rng_below(32));
    end
    crowded = send_timed(4'b1111, keys);
    holder = send_timed(4'b1111, spread_keys());
    timing_writers(holder.completion.keys, first, second);
    wait_transferred(crowded.tag);
    wait_transferred(holder.tag);
    void'(u_fabric.forget(crowded.tag));
    void'(u_fabric.forget(holder.tag));
    void'(plan_completion(-1, 0, ANCHOR_EDGE, 0, 1, timing_completion(crowded, 4'b1111, 2'b00), 1, 1));
    accepted = plan_completion(-1, 0, ANCHOR_EDGE, 0, 2, timing_completion(holder, 4'b1111, 2'b00), 1,
                               2);
    void'(plan_completion(TIMING_DUPLICATE, 1, ANCHOR_EDGE, 0, 3,
                          timing_completion(holder, 4'b1111, 2'b01), 0, 0, accepted));
    void'(plan_completion(TIMING_DUPLICATE, 5, ANCHOR_EDGE, 0, 4,
                          timing_completion(holder, 4'b1111, 2'b10), 0, 0, accepted, -1, 3));

    // the crowded completion transfers at edge start and is checked at start + 1 with three releases
    // left over, so the holder waits in the check register until start + 5 and the repeat behind it
    // fills the spare from start + 2 to start + 5
    start = u_fabric.cycle + 1;
    expected = '{1, 1, 0, 0, 0, 1};
    foreach (expected[offset]) begin
      while (u_scoreboard.cycle < start + longint'(offset) + 1) begin
        @(negedge clk);
      end
      if (cmp_ready !== expected[offset]) begin
        fail($sformatf("completion timing: cmp_ready %b after edge %0d, %0d edges after the crowded completion, specified %b",
                       cmp_ready, start + longint'(offset), offset, expected[offset]));
      end
    end
    timing_release_writers(first, second);
  endtask

  task automatic timing_full_ring_round();
    txs_txn head;
    timing_txn_t previous;
    timing_txn_t newcomer;
    int last;
    int accepted;
    timing_quiet();
    last = 0;
    while (u_scoreboard.live() + ingress_queue.size() < SLOTS) begin
      last = send_empty();
    end
    wait_transferred(last, 600);
    for (int count = 0; count < 100 && ing_ready; count++) begin
      @(negedge clk);
    end
    if (ing_ready) begin
      fail("ing_ready still high with 128 live transactions");
    end
    head = u_scoreboard.ring[u_scoreboard.head_sequence % SLOTS];
    previous.tag = int'(head.tag);
    previous.mask = head.mask;
    previous.completion.slot = head.slot;
    previous.completion.gen = head.gen;
    previous.completion.key_valid = head.key_valid;
    previous.completion.keys = keys_of(head);
    previous.completion.status = 2'b00;
    newcomer = send_timed(4'b0000, rng256());
    void'(u_fabric.forget(previous.tag));
    accepted = plan_completion(-1, 0, ANCHOR_EDGE, 0, 2, timing_completion(previous, 4'b0000, 2'b00),
                               1, 2);
    for (int distance = 1; distance <= 3; distance++) begin
      void'(plan_completion(TIMING_DUPLICATE, distance, ANCHOR_EDGE, 0, 2 + distance,
                            timing_completion(previous, 4'b0000, 2'(distance)), 0, 0, accepted));
    end
    for (int distance = 0; distance <= 1; distance++) begin
      void'(plan_completion(TIMING_OLD_AFTER_WRITE, distance, ANCHOR_INGRESS, newcomer.tag,
                            SLOT_WRITE_EDGES + distance,
                            timing_completion(previous, 4'b0000, 2'b11), 0, SLOT_WRITE_EDGES, -1,
                            EMPTY_LOAD_EDGES));
    end
    void'(plan_completion(TIMING_NEW_DISPATCHED, 0, ANCHOR_DISPATCH, newcomer.tag, 0,
                          timing_completion(newcomer, 4'b0000, 2'b00), 1));
    void'(plan_completion(TIMING_OLD_DISPATCHED, 1, ANCHOR_DISPATCH, newcomer.tag, 1,
                          timing_completion(previous, 4'b0000, 2'b10), 0));
    check_timed(newcomer);
    wait_retired(newcomer.tag, 300);
    drain();
  endtask

  // transfer edge of a planned completion as the scoreboard saw it, or -1 when it missed its plan
  function automatic longint timing_edge(int index, output bit accepted);
    timing_plan_t item;
    txs_txn txn;
    longint due;
    item = timing_plan[index];
    accepted = 0;
    if (item.anchor == ANCHOR_EDGE) begin
      due = item.due + longint'(item.held);
    end
    else begin
      txn = txn_of(item.tag);
      if (txn == null) begin
        return -1;
      end
      due = (item.anchor == ANCHOR_INGRESS ? txn.ingress_cycle : txn.transfer_cycle)
            + longint'(item.edges + item.held);
      if (item.load_edges >= 0 && txn.load_cycle != txn.ingress_cycle + longint'(item.load_edges)) begin
        return -1;
      end
    end
    foreach (u_scoreboard.completion_log[entry]) begin
      completion_record_t record;
      record = u_scoreboard.completion_log[entry];
      if (record.transfer_edge == due) begin
        accepted = record.accepted;
        if (record.completion.slot != item.completion.slot || record.completion.gen != item.completion.gen
            || record.completion.key_valid != item.completion.key_valid
            || record.completion.status != item.completion.status) begin
          return -1;
        end
        return due;
      end
    end
    return -1;
  endfunction

  function automatic void timing_report();
    int reached [TIMING_GROUPS][TIMING_DISTANCES];
    int total;
    int missing;
    int sweep_on_plan;
    int sweep_off_plan;
    foreach (reached[group, distance]) begin
      reached[group][distance] = 0;
    end
    sweep_on_plan = 0;
    sweep_off_plan = 0;
    foreach (timing_plan[index]) begin
      timing_plan_t item;
      longint transfer;
      longint from;
      bit accepted;
      bit unused;
      string what;
      string verdict;
      string planned;
      item = timing_plan[index];
      transfer = timing_edge(index, accepted);
      if (item.reference >= 0) begin
        from = timing_edge(item.reference, unused);
      end
      else if (item.anchor == ANCHOR_EDGE) begin
        from = item.due - longint'(item.edges - item.from_edges);
      end
      else begin
        from = transfer - longint'(item.edges + item.held - item.from_edges);
      end
      what = $sformatf("completion timing, %s, distance %0d: slot %0d gen %0d key_valid %b status %b",
                       timing_group_name(item.group), item.distance, item.completion.slot,
                       item.completion.gen, item.completion.key_valid, item.completion.status);
      if (transfer < 0 || from < 0 || transfer - from != longint'(item.distance)) begin
        if (item.group == TIMING_EVERY_SLOT) begin
          sweep_off_plan++;
        end
        else begin
          $display("%s: not at its planned edge", what);
        end
        continue;
      end
      verdict = accepted ? "accepted" : "dropped";
      planned = item.accept ? "accepted" : "dropped";
      if (item.group == TIMING_EVERY_SLOT) begin
        sweep_on_plan++;
      end
      else begin
        $display("%s: transferred at edge %0d, %0d edges after edge %0d; %s by the model, planned %s",
                 what, transfer, item.distance, from, verdict, planned);
      end
      if (accepted != item.accept) begin
        fail($sformatf("bench: %s was %s by the model, planned %s", what, verdict, planned));
        continue;
      end
      if (item.group >= 0 && item.group < TIMING_GROUPS && item.distance < TIMING_DISTANCES) begin
        reached[item.group][item.distance]++;
      end
    end
    $display("completion timing, every slot in both generations: %0d completions at their planned edges, %0d moved by the port's traffic, all judged by the model and the counters",
             sweep_on_plan, sweep_off_plan);
    total = 0;
    missing = 0;
    for (int group = 0; group < TIMING_GROUPS; group++) begin
      string counts;
      counts = "";
      for (int distance = 0; distance < TIMING_DISTANCES; distance++) begin
        // one completion transfers per edge, so a repeat is at least one edge behind
        if (group == TIMING_DUPLICATE && distance == 0) begin
          counts = {counts, " -"};
          continue;
        end
        counts = {counts, $sformatf(" %0d", reached[group][distance])};
        if (reached[group][distance] == 0) begin
          missing++;
        end
        else begin
          total++;
        end
      end
      $display("completion timing, %s, reached at distances 0 to 3:%s", timing_group_name(group),
               counts);
    end
    $display("completion timing: %0d of %0d cases reached", total, total + missing);
    if (missing > 0) begin
      fail($sformatf("completion timing: %0d cases not reached", missing));
    end
  endfunction

  task automatic test_completion_timing();
    int repeats [$];
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 4;

    // first use of the slots
    for (int distance = 0; distance < TIMING_DISTANCES; distance++) begin
      if (distance == 0) begin
        repeats = {1, 2, 3};
      end
      else begin
        repeats = {distance};
      end
      timing_accept_round(TIMING_AFTER_DISPATCH, distance, repeats);
    end
    for (int distance = 0; distance < 2; distance++) begin
      timing_pair_round(distance);
    end
    timing_backpressure_round(3);
    cycles(30);
    check_counters("completion timing, first use");

    // every slot twice, after which every slot is a reuse
    timing_every_slot(0);
    timing_every_slot(1);

    // every key of both passes taken once more, so that a key left held stops the drain
    u_fabric.auto_complete = 1;
    foreach (every_slot_keys[index]) begin
      void'(send(4'b1111, 4'b1111, key_at(every_slot_keys[index], 0), key_at(every_slot_keys[index], 1),
                 key_at(every_slot_keys[index], 2), key_at(every_slot_keys[index], 3)));
    end
    drain();
    cycles(30);
    check_counters("completion timing, every slot");
    if (error_count > 0) begin
      return;
    end

    for (int distance = 0; distance < TIMING_DISTANCES; distance++) begin
      timing_reuse_round(distance, distance == 3);
    end
    for (int distance = 0; distance < TIMING_DISTANCES; distance++) begin
      repeats = {distance + 1};
      timing_accept_round(TIMING_NEW_DISPATCHED, distance, repeats);
    end
    cycles(30);
    check_counters("completion timing, reuse");

    timing_spare_round();
    timing_full_ring_round();
    timing_report();
    settle_and_check("completion timing");
  endtask

  // completions whose releases all go to one bank and each grant a pair of readers, taken back
  // to back, so that the bank's release queue fills and the release credits run out
  task automatic release_burst(int bank);
    int holders [$];
    int readers [$];
    int start;
    u_fabric.auto_complete = 0;
    start = rng_below(BUCKETS);
    for (int index = 0; index < 6; index++) begin
      bit [63:0] keys [KEYS];
      for (int position = 0; position < KEYS; position++) begin
        keys[position] = make_key(bank, (start + KEYS * index + position) % BUCKETS);
      end
      holders.push_back(send(4'b1111, 4'b1111, keys[0], keys[1], keys[2], keys[3]));
      for (int position = 0; position < KEYS; position++) begin
        readers.push_back(send_one(keys[position], 1'b0));
        readers.push_back(send_one(keys[position], 1'b0));
      end
    end
    foreach (holders[index]) begin
      wait_transferred(holders[index], 200);
    end
    wait_ingress_empty();
    cycles(30);
    foreach (readers[index]) begin
      expect_waiting(readers[index], "a writer holds its key");
    end
    foreach (holders[index]) begin
      complete(holders[index]);
    end
    foreach (readers[index]) begin
      wait_transferred(readers[index], 400);
    end
    foreach (readers[index]) begin
      complete(readers[index]);
    end
    foreach (readers[index]) begin
      wait_retired(readers[index], 400);
    end
  endtask

  // both dispatch entries full under backpressure while an older slot and two younger ones become
  // ready, then dsp_ready toggled edge by edge
  task automatic skid_entry_toggled();
    bit [63:0] key;
    int holder;
    int older;
    int first;
    int second;
    int third;
    int fourth;
    bit script [$];
    int shown [$];
    int expected [$];
    int order [$];
    int start;
    u_fabric.auto_complete = 0;
    key = make_key(6, 60);
    holder = send_one(key, 1'b1);
    wait_transferred(holder);
    u_fabric.ready_percent = 0;
    cycles(2);
    older = send_one(key, 1'b1);
    first = send_one(make_key(7, 61), 1'b1);
    wait_loaded(first, 100);
    second = send_one(make_key(0, 62), 1'b1);
    wait_ingress_empty();
    cycles(20);
    third = send_one(make_key(1, 63), 1'b1);
    fourth = send_one(make_key(2, 64), 1'b0);
    wait_ingress_empty();
    cycles(20);
    complete(holder);
    cycles(40);
    if (!dsp_valid || dsp_tag != 15'(first)) begin
      fail("the dispatch register did not hold under backpressure");
    end
    expect_waiting(second, "the dispatch register holds");

    // the fabric drives one bit per edge from the next edge on; each cycle's dsp_ready and payload
    // are checked before the edge that samples them (-1: dsp_valid low)
    script = {1, 0, 0, 0, 1, 1, 0, 1, 0, 0, 1, 1};
    shown = {first, second, second, second, second, older, third, third, fourth, fourth, fourth, -1};
    start = u_scoreboard.transfer_log.size();
    u_fabric.ready_script = script;
    u_fabric.ready_percent = 100;
    foreach (script[index]) begin
      @(negedge clk);
      if (dsp_ready != script[index]) begin
        fail($sformatf("bench: dsp_ready %b in cycle %0d of the script, expected %b", dsp_ready, index,
                       script[index]));
      end
      if (shown[index] < 0 && dsp_valid) begin
        fail($sformatf("cycle %0d of the script: tag %0d offered, expected none", index, dsp_tag));
      end
      else if (shown[index] >= 0 && (!dsp_valid || dsp_tag != 15'(shown[index]))) begin
        fail($sformatf("cycle %0d of the script: dsp_valid %b tag %0d, expected tag %0d", index,
                       dsp_valid, dsp_tag, shown[index]));
      end
    end

    expected = {first, second, older, third, fourth};
    for (int index = start; index < u_scoreboard.transfer_log.size(); index++) begin
      order.push_back(int'(u_scoreboard.transfer_log[index].tag));
    end
    if (order.size() != expected.size()) begin
      fail($sformatf("%0d dispatches with dsp_ready toggled, expected %0d", order.size(),
                     expected.size()));
    end
    else begin
      foreach (expected[index]) begin
        if (order[index] != expected[index]) begin
          fail($sformatf("dispatch %0d with dsp_ready toggled is tag %0d, expected tag %0d", index,
                         order[index], expected[index]));
        end
      end
    end
    drain();
  endtask

  // backpressure
  task automatic test_backpressure();
    bit [63:0] key;
    int holder;
    int older;
    int loaded;
    int younger [$];
    int order [$];
    int expected [$];
    int start;
    u_fabric.auto_complete = 0;
    key = make_key(3, 30);
    holder = send_one(key, 1'b1);
    wait_transferred(holder);
    u_fabric.ready_percent = 0;
    cycles(2);
    older = send_one(key, 1'b1);
    loaded = send_one(make_key(4, 31), 1'b1);
    wait_loaded(loaded, 100);
    younger.push_back(send_empty());
    younger.push_back(send_one(make_key(5, 32), 1'b0));
    wait_ingress_empty();
    cycles(20);
    complete(holder);
    cycles(50);
    if (!dsp_valid || dsp_tag != 15'(loaded)) begin
      fail("the loaded dispatch did not hold under backpressure");
    end
    start = u_scoreboard.transfer_log.size();
    u_fabric.ready_percent = 100;
    wait_transferred(older, 100);
    foreach (younger[index]) begin
      wait_transferred(younger[index], 100);
    end
    // younger[0] is ready before older and waits in the skid entry
    expected = {loaded, younger[0], older, younger[1]};
    for (int index = start; index < u_scoreboard.transfer_log.size(); index++) begin
      order.push_back(int'(u_scoreboard.transfer_log[index].tag));
    end
    if (order.size() != expected.size()) begin
      fail($sformatf("%0d dispatches after backpressure, expected %0d", order.size(),
                     expected.size()));
    end
    else begin
      foreach (expected[index]) begin
        if (order[index] != expected[index]) begin
          fail($sformatf("dispatch %0d after backpressure is tag %0d, expected tag %0d", index,
                         order[index], expected[index]));
        end
      end
    end
    drain();

    // under backpressure the first slot to become ready waits in the skid entry, and the others leave
    // oldest first behind it
    u_fabric.auto_complete = 0;
    begin
      int blockers [$];
      int waiting [$];
      int first;
      bit [63:0] keys [$];
      for (int index = 0; index < 4; index++) begin
        keys.push_back(make_key(index, 40 + index));
        blockers.push_back(send_one(keys[index], 1'b1));
      end
      foreach (blockers[index]) begin
        wait_transferred(blockers[index]);
      end
      u_fabric.ready_percent = 0;
      cycles(2);
      first = send_empty();
      wait_loaded(first, 100);
      for (int index = 0; index < 4; index++) begin
        waiting.push_back(send_one(keys[index], 1'b0));
      end
      wait_ingress_empty();
      cycles(20);
      for (int index = 3; index >= 0; index--) begin
        complete(blockers[index]);
        cycles(15);
      end
      cycles(30);
      start = u_scoreboard.transfer_log.size();
      u_fabric.ready_percent = 100;
      foreach (waiting[index]) begin
        wait_transferred(waiting[index], 100);
      end
      expected = {first, waiting[3], waiting[0], waiting[1], waiting[2]};
      order = {};
      for (int index = start; index < u_scoreboard.transfer_log.size(); index++) begin
        order.push_back(int'(u_scoreboard.transfer_log[index].tag));
      end
      foreach (expected[index]) begin
        if (index >= order.size() || order[index] != expected[index]) begin
          fail($sformatf("dispatch %0d after backpressure is not tag %0d", index,
                         expected[index]));
        end
      end
    end
    drain();

    skid_entry_toggled();

    // random backpressure with conflicts
    hot_keys = {};
    for (int index = 0; index < 10; index++) begin
      hot_keys.push_back(make_key(rng_below(BANKS), rng_below(BUCKETS)));
    end
    traffic_hot_percent = 60;
    traffic_write_percent = 40;
    u_fabric.auto_complete = 1;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 30;
    for (int count = 0; count < 400; count++) begin
      void'(send_random());
    end
    for (int count = 0; count < 1500; count++) begin
      @(negedge clk);
      u_fabric.ready_percent = (count / 100) % 2 == 0 ? 20 : 70;
    end
    drain();

    // release queues and credits run out in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      release_burst(bank);
    end
    settle_and_check("backpressure");
  endtask

  // record bus
  task automatic test_record_bus();
    record_word_t word;
    longint words;
    record_percent = 100;
    cycles(300);
    record_percent = 50;
    cycles(300);
    record_percent = 0;
    for (int bit_index = 0; bit_index < 520; bit_index++) begin
      word.tag = 8'b0;
      word.data = 512'b0;
      if (bit_index < 512) begin
        word.data[bit_index] = 1'b1;
      end
      else begin
        word.tag[bit_index - 512] = 1'b1;
      end
      record_queue.push_back(word);
      word.tag = ~word.tag;
      word.data = ~word.data;
      record_queue.push_back(word);
    end
    while (record_queue.size() > 0) begin
      cycles(1);
    end
    cycles(20);

    // resets with words in flight
    for (int round = 0; round < 4; round++) begin
      record_percent = 90;
      cycles(10 + rng_below(20));
      #(random_phase(period_ns));
      engine_reset_pulse(period_ns * (RESET_CYCLES + (round == 0 ? 0 : rng_below(8))));
      cycles(200);
    end

    // test_mode at 1 holds the lane clock gates open, so idle samples pass as well
    record_percent = 50;
    enter_mode(1'b1);
    cycles(150);
    #(random_phase(period_ns));
    engine_reset_pulse(period_ns * RESET_CYCLES);
    cycles(150);
    enter_mode(1'b0);
    if (u_record.idle_words_out < 100) begin
      fail($sformatf("only %0d idle record samples checked with test_mode at 1", u_record.idle_words_out));
    end

    record_percent = 10;
    cycles(200);
    words = u_record.words_out;
    if (words < 2000) begin
      fail($sformatf("only %0d record words checked", words));
    end
    note($sformatf("record bus: %0d words checked, earliest arrival after a reset from edge %0d after release",
                   words, u_record.earliest_after_reset));
    note($sformatf("record bus: %0d idle samples checked with test_mode at 1", u_record.idle_words_out));
    settle_and_check("record bus");
  endtask

  // configuration
  // traffic that moves every counter: aborts, faults, repeated completions, and a completion whose key
  // nobody holds, which leaves the slot's own key held until the next engine reset
  task automatic count_every_kind();
    bit [63:0] key;
    int owner;
    txs_txn txn;
    u_fabric.auto_complete = 1;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 20;
    u_fabric.abort_percent = 30;
    u_fabric.fault_percent = 30;
    u_fabric.repeat_percent = 10;
    for (int count = 0; count < 150; count++) begin
      void'(send_random());
    end
    drain();
    u_fabric.abort_percent = 0;
    u_fabric.fault_percent = 0;
    u_fabric.repeat_percent = 0;
    u_fabric.auto_complete = 0;
    key = make_key(2, 2);
    owner = send_one(key, 1'b1);
    wait_transferred(owner, 100);
    txn = txn_of(owner);
    void'(u_fabric.forget(owner));
    push_completion(txn.slot, txn.gen, 4'b0001, pack_keys(make_key(2, 3), 0, 0, 0));
    wait_retired(owner, 100);
    cycles(40);
  endtask

  task automatic test_config();
    bit [31:0] value;
    bit [11:0] unmapped [$];

    // reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    check_register(ADDR_STATUS, 32'h01000000, "STATUS");
    check_register(12'h003, 32'h0, "address 0x003");
    for (int address = COUNTER_FIRST; address <= COUNTER_LAST; address++) begin
      check_register(12'(address), 32'h0, counter_name(address));
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = {12'h003, 12'h00B, 12'h00C, 12'h00F, 12'h010, 12'h011, 12'h012, 12'h020, 12'h040,
                 12'h080, 12'h100, 12'h200, 12'h400, 12'h401, 12'h402, 12'h800, 12'h804,
                 12'h80A, 12'hFFF, 12'hFFE};
    for (int index = 0; index < 6; index++) begin
      unmapped.push_back(12'(12'h00B + rng_below(12'hFF4)));
    end
    foreach (unmapped[index]) begin
      config_write(unmapped[index], 32'(rng64()) | 32'h1);
      check_register(unmapped[index], 32'h0, $sformatf("unmapped address 0x%03h", unmapped[index]));
    end
    config_write(ADDR_ID, 32'hFFFFFFFF);
    config_write(ADDR_STATUS, 32'hFFFFFFFF);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after writes elsewhere");
    check_status("after writes to read-only registers");

    // control bits
    config_write(ADDR_CONTROL, 32'hFFFFFFFF);
    check_register(ADDR_CONTROL, 32'h3, "CONTROL, other bits");
    config_write(ADDR_CONTROL, 32'hFFFFFFFC);
    u_scoreboard.dispatch_enabled = 0;
    check_register(ADDR_CONTROL, 32'h0, "CONTROL cleared");
    begin
      int tags [$];
      int first;
      int order [$];
      int start;
      tags.push_back(send_empty());
      cycles(100);
      if (is_accepted(tags[0]) || ing_ready) begin
        fail("ingress accepts with INGRESS_ENABLE at 0");
      end
      set_control(32'h1);
      for (int index = 0; index < 12; index++) begin
        tags.push_back(index % 2 == 0 ? send_empty() : send(4'b0011, 4'b0011, rng64(), rng64()));
      end
      wait_ingress_empty();
      cycles(100);
      foreach (tags[index]) begin
        expect_waiting(tags[index], "DISPATCH_ENABLE is 0");
      end
      check_status("dispatch disabled");
      start = u_scoreboard.transfer_log.size();
      set_control(32'h3);
      foreach (tags[index]) begin
        wait_transferred(tags[index], 200);
      end
      for (int index = start; index < u_scoreboard.transfer_log.size(); index++) begin
        order.push_back(int'(u_scoreboard.transfer_log[index].tag));
      end
      foreach (tags[index]) begin
        if (index >= order.size() || order[index] != tags[index]) begin
          fail($sformatf("dispatch %0d after DISPATCH_ENABLE rose is not the oldest ready slot",
                         index));
        end
      end
      drain();
    end

    // STATUS with a dispatch waiting for dsp_ready
    begin
      int tag;
      u_fabric.ready_percent = 0;
      tag = send_empty();
      wait_loaded(tag, 100);
      cycles(10);
      check_status("dispatch offered");
      u_fabric.ready_percent = 100;
      drain();
    end

    // counters of every kind
    begin
      count_every_kind();
      check_counters("counters");
      for (int address = COUNTER_FIRST; address <= COUNTER_LAST; address++) begin
        config_write(12'(address), 32'(rng64()));
        u_scoreboard.counter[address] = 0;
        cycles(5);
        check_counters($sformatf("after clearing %s", counter_name(address)));
      end
    end

    // reads under traffic lie between the counts before and after the transfer
    u_fabric.auto_complete = 1;
    traffic_keys_min = 1;
    traffic_keys_max = 4;
    traffic_on = 1;
    for (int count = 0; count < 30; count++) begin
      int address;
      longint low;
      longint high;
      address = COUNTER_FIRST + rng_below(2);
      low = u_scoreboard.counter_floor(address, 31);
      #(random_phase(cfg_period_ns));
      config_read(12'(address), value);
      high = u_scoreboard.counter[address];
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("%s reads %0d under traffic, outside %0d to %0d", counter_name(address),
                       value, low, high));
      end
    end
    traffic_on = 0;
    note($sformatf("configuration: worst transfer %0d cfg_clk cycles", u_config.worst_latency));
    settle_and_check("config");
  endtask

  // resets
  task automatic reset_with_access(int kind, bit write, int offset);
    bit [31:0] value;
    bit [31:0] read_data;
    bit ok;
    bit engine;
    bit config_side;
    realtime fall;
    bit [31:0] allowed [$];
    bit [31:0] written;
    realtime ack_time;
    engine = kind != 1;
    config_side = kind != 0;
    written = 32'h1;

    // known value first
    config_write(ADDR_CONTROL, write ? 32'h2 : 32'h1);
    fall = 0;
    fork
      begin
        u_config.access(write, ADDR_CONTROL, written, read_data, ok);
        ack_time = u_config.last_ack_time;
      end
      begin
        @(posedge cfg_clk);
        repeat (offset) @(posedge cfg_clk);
        #(0.2 + random_phase(cfg_period_ns - 0.4));
        away_from_edges();
        fall = $realtime;
        if (engine && config_side) begin
          fork
            engine_reset_pulse(rng_percent(50) ? period_ns * RESET_CYCLES
                                               : random_phase(70.0) + period_ns * RESET_CYCLES);
            config_reset_pulse(cfg_period_ns * CONFIG_RESET_CYCLES);
          join
        end
        else if (engine) begin
          engine_reset_pulse(period_ns * RESET_CYCLES);
        end
        else begin
          config_reset_pulse(cfg_period_ns * CONFIG_RESET_CYCLES);
        end
      end
    join

    // first access after the reset ends
    if (config_side || !ok) begin
      bit ok_after;
      u_config.access(1'b0, ADDR_ID, 32'b0, value, ok_after);
      if (ok_after && value !== ID_VALUE) begin
        fail($sformatf("first read after reset kind %0d at %0.3f ns, in cycle %0d of a %s, reads 0x%08h",
                       kind, fall, offset, write ? "write" : "read", value));
      end
    end

    // outcome of the interrupted access
    allowed = {};
    if (write) begin
      if (ok && ack_time < fall) begin
        allowed.push_back(engine ? CONTROL_RESET : written);
      end
      else if (engine && config_side) begin
        allowed.push_back(CONTROL_RESET);
      end
      else if (engine) begin
        allowed.push_back(written);
        if (ok && ack_time < fall + cfg_period_ns) begin
          allowed.push_back(CONTROL_RESET);
        end
      end
      else begin
        allowed.push_back(32'h2);
        allowed.push_back(written);
      end
    end
    else begin
      if (ok) begin
        bit good;
        bit [31:0] read_allowed [$];
        if (ack_time < fall + cfg_period_ns) begin
          read_allowed.push_back(32'h1);
        end
        if (engine && ack_time > fall) begin
          read_allowed.push_back(CONTROL_RESET);
        end
        good = 0;
        foreach (read_allowed[index]) begin
          if (read_data == read_allowed[index]) begin
            good = 1;
          end
        end
        if (!good) begin
          fail($sformatf("read interrupted by reset kind %0d in cycle %0d returns 0x%08h",
                         kind, offset, read_data));
        end
      end
      else if (!config_side) begin
        fail($sformatf("read interrupted by an engine reset in cycle %0d was not completed",
                       offset));
      end
      allowed.push_back(engine ? CONTROL_RESET : 32'h1);
    end
    if (engine) begin
      wait_engine_ready();
    end
    config_read(ADDR_CONTROL, value);
    begin
      bit good;
      good = 0;
      foreach (allowed[index]) begin
        if (value == allowed[index]) begin
          good = 1;
        end
      end
      if (!good) begin
        fail($sformatf("%s interrupted by reset kind %0d in cycle %0d leaves CONTROL 0x%08h",
                       write ? "write" : "read", kind, offset, value));
      end
    end
  endtask

  // cfg_rst_n falls offset ns into the engine's access cycle of the transfer that the master starts, which
  // begins at the second clk edge after cfg_req rises; placed is 0 when cfg_req rose at a clk edge, since
  // the edge that took it is then not known
  task automatic config_reset_in_access_cycle(real offset, output bit placed);
    realtime rise;
    realtime access_edge;
    realtime fall;
    realtime next_config_edge;
    @(posedge cfg_req);
    rise = $realtime;
    placed = last_clk_rise != rise;
    @(posedge clk);
    placed = placed && $realtime != rise;
    @(posedge clk);
    access_edge = $realtime;

    // kept 10 ps or more off a cfg_clk edge, whose synchronizers and checks would race with the fall
    fall = access_edge + offset;
    next_config_edge = last_cfg_rise + cfg_period_ns;
    if (fall > next_config_edge - 0.01 && fall < next_config_edge + 0.01) begin
      offset = offset < period_ns / 2.0 ? offset + 0.02 : offset - 0.02;
    end
    #(offset);
    cfg_rst_n = 1'b0;
    #(cfg_period_ns * CONFIG_RESET_CYCLES);
    away_from_edges();
    cfg_rst_n = 1'b1;
  endtask

  // cfg_rst_n inside the access cycle of a CONTROL write and of a clear of each counter, from 5 ps after
  // the edge that starts the cycle to 5 ps before the edge that ends it; the write takes effect once or
  // not at all, and the next transfer, started in the first cfg_clk cycle after the release, completes
  task automatic config_reset_in_access();
    real offsets [7];
    int placed_count;
    int taken;
    int resets_before;
    bit saved_auto_complete;
    int saved_delay_min;
    int saved_delay_max;
    offsets = '{0.005, 0.05, period_ns * 0.25, period_ns * 0.5, period_ns * 0.75, period_ns - 0.05,
                period_ns - 0.005};
    placed_count = 0;
    taken = 0;
    resets_before = access_probe_resets;
    saved_auto_complete = u_fabric.auto_complete;
    saved_delay_min = u_fabric.delay_min;
    saved_delay_max = u_fabric.delay_max;

    count_every_kind();
    set_control(CONTROL_RESET);
    check_counters("before configuration resets inside an access");
    foreach (offsets[index]) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit [11:0] address;
        bit [31:0] written;
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [31:0] unused;
        bit [31:0] value;
        bit ok;
        bit placed;
        string what;
        if (kind == 0) begin
          address = ADDR_CONTROL;
          written = 32'h0;
          old_value = CONTROL_RESET;
          new_value = 32'h0;
          what = "CONTROL write";
        end
        else begin
          address = 12'(COUNTER_FIRST + index);
          written = 32'(rng64());
          old_value = 32'(u_scoreboard.counter[address]);
          new_value = 32'h0;
          what = $sformatf("clear of %s", counter_name(address));
          if (old_value == 0) begin
            fail($sformatf("bench: %s is already 0, so its clear cannot be seen", counter_name(address)));
          end
        end

        fork
          u_config.access(1'b1, address, written, unused, ok);
          config_reset_in_access_cycle(offsets[index], placed);
        join
        if (ok) begin
          fail($sformatf("%s acknowledged although cfg_rst_n fell %0.3f ns into its access cycle", what,
                         offsets[index]));
        end
        if (placed) begin
          placed_count++;
        end

        u_config.access(1'b0, address, 32'b0, value, ok);
        if (!ok) begin
          fail($sformatf("first transfer after cfg_rst_n fell %0.3f ns into the access cycle of a %s was abandoned",
                         offsets[index], what));
        end
        else if (value === new_value) begin
          taken++;
          if (kind == 0) begin
            u_scoreboard.dispatch_enabled = 0;
            set_control(CONTROL_RESET);
          end
          else begin
            u_scoreboard.counter[address] = 0;
          end
        end
        else if (value !== old_value) begin
          fail($sformatf("%s interrupted by cfg_rst_n %0.3f ns into its access cycle leaves 0x%08h, expected 0x%08h or 0x%08h",
                         what, offsets[index], value, old_value, new_value));
        end
      end
    end
    check_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after configuration resets inside an access");
    check_counters("after configuration resets inside an access");
    note($sformatf("configuration resets inside an access cycle: %0d of %0d placed, %0d writes took effect",
                   placed_count, 2 * $size(offsets), taken));
    if (placed_count < $size(offsets)) begin
      fail($sformatf("bench: only %0d configuration resets placed inside an access cycle", placed_count));
    end

    // the strobe probe is bound only where the RTL keeps its hierarchy
    if (access_probes > 0) begin
      note($sformatf("access strobe probe: %0d configuration resets fell inside an access cycle",
                     access_probe_resets - resets_before));
      if (access_probe_resets - resets_before < placed_count) begin
        fail($sformatf("access strobe probe saw %0d configuration resets inside an access cycle, the bench placed %0d",
                       access_probe_resets - resets_before, placed_count));
      end
    end
    u_fabric.auto_complete = saved_auto_complete;
    u_fabric.delay_min = saved_delay_min;
    u_fabric.delay_max = saved_delay_max;
  endtask

  // a STATUS read started as an engine reset ends is acknowledged within the transfer time of the
  // configuration port, well inside the sweep, so it finds READY at 0 and the ring empty
  task automatic status_inside_sweep();
    for (int round = 0; round < 3; round++) begin
      bit [31:0] value;
      realtime released;
      cycles(5 + rng_below(20));
      #(random_phase(period_ns));
      engine_reset_pulse(period_ns * RESET_CYCLES);
      released = $realtime;
      config_read(ADDR_STATUS, value);
      if (u_config.last_ack_time - released >= period_ns * SWEEP_ROWS) begin
        fail($sformatf("bench: STATUS read after an engine reset acknowledged %0.3f ns after the release, after the sweep",
                       u_config.last_ack_time - released));
      end
      else if (value !== 32'h0) begin
        fail($sformatf("STATUS reads 0x%08h %0.3f ns after an engine reset, inside the sweep",
                       value, u_config.last_ack_time - released));
      end
      wait_engine_ready();
    end
  endtask

  // test_mode changes while both resets are asserted
  task automatic enter_mode(bit scan);
    away_from_edges();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(cfg_period_ns * CONFIG_RESET_CYCLES);
    test_mode = scan;
    #(cfg_period_ns);
    away_from_edges();
    cfg_rst_n = 1'b1;
    cycles(3);
    away_from_edges();
    rst_n = 1'b1;
    wait_engine_ready();
  endtask

  // test_mode at 1 with scan_en at 0 bypasses the reset synchronizers, so each reset must still
  // clear its domain and let it run; the clock gates are held open, so the record bus does not
  // hold its last word, and only the ports' readiness and the identity are judged
  task automatic resets_in_test_mode();
    u_record.checking = 0;
    enter_mode(1'b1);
    check_register(ADDR_ID, ID_VALUE, "ID with test_mode at 1");
    engine_reset_pulse(period_ns * RESET_CYCLES);
    wait_engine_ready();
    check_register(ADDR_ID, ID_VALUE, "ID after an engine reset with test_mode at 1");
    config_reset_pulse(cfg_period_ns * CONFIG_RESET_CYCLES);
    check_register(ADDR_ID, ID_VALUE, "ID after a configuration reset with test_mode at 1");
    enter_mode(1'b0);
    u_record.checking = 1;
  endtask

  // an engine reset while an append waits for a way in a full bucket of every bank; the reset
  // clears the banks, so every bank grants appends after it, in those buckets too
  task automatic reset_with_full_buckets();
    int buckets [BANKS];
    int tags [$];
    u_fabric.auto_complete = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int holders [$];
      bit [63:0] keys [$];
      buckets[bank] = rng_below(BUCKETS);
      fill_bucket(bank, buckets[bank], holders, keys);
      void'(send_one(make_key(bank, buckets[bank]), 1'b1));
    end
    wait_ingress_empty();
    cycles(40);
    #(random_phase(period_ns));
    engine_reset_pulse(period_ns * RESET_CYCLES);
    wait_engine_ready();
    u_fabric.auto_complete = 1;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 8;
    for (int bank = 0; bank < BANKS; bank++) begin
      tags.push_back(send_one(make_key(bank, buckets[bank]), 1'b1));
      tags.push_back(send_one(make_key(bank, (buckets[bank] + 7) % BUCKETS), 1'b0));
    end
    foreach (tags[index]) begin
      wait_retired(tags[index], 300);
    end
    drain();
  endtask

  task automatic test_resets();
    bit [31:0] value;

    // engine reset alone in mid-traffic, with dispatches outstanding
    hot_keys = {};
    for (int index = 0; index < 12; index++) begin
      hot_keys.push_back(make_key(rng_below(BANKS), rng_below(BUCKETS)));
    end
    traffic_hot_percent = 40;
    u_fabric.auto_complete = 1;
    for (int round = 0; round < 5; round++) begin
      int bogus;
      u_fabric.delay_min = 10;
      u_fabric.delay_max = 80;
      u_fabric.ready_percent = 80;
      traffic_on = 1;
      if (round == 3) begin
        cycles(40 + rng_below(80));
      end
      else begin
        cycles(150 + rng_below(300));
      end
      #(random_phase(period_ns));
      away_from_edges();
      rst_n = 1'b0;
      #0.01;
      // a completion offered through the reset transfers in the first ready cycle
      push_completion(7'(rng64()), 1'(rng64()), 4'b1111, rng256());
      #(period_ns * (round < 2 ? RESET_CYCLES : RESET_CYCLES + rng_below(30)) - 0.01);
      away_from_edges();
      rst_n = 1'b1;
      fork
        begin
          bit ok;
          u_config.access(1'b0, ADDR_CONTROL, 32'b0, value, ok);
          if (!ok || value !== CONTROL_RESET) begin
            fail($sformatf("CONTROL reads 0x%08h in the first access after an engine reset", value));
          end
        end
        begin
          if (round == 2) begin
            // a second reset inside the sweep
            cycles(20 + rng_below(100));
            #(random_phase(period_ns));
            engine_reset_pulse(period_ns * RESET_CYCLES);
          end
          wait_engine_ready();
        end
      join
      cycles(200);
      traffic_on = 0;
      drain();
      cycles(30);
      check_counters($sformatf("engine reset %0d", round));
    end

    // configuration reset alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      longint dispatched_before;
      longint floor;
      bit ok;
      traffic_on = 1;
      cycles(100);
      fork
        begin
          u_config.access(1'b0, ADDR_TRANSACTIONS, 32'b0, value, ok);
        end
        begin
          repeat (1 + rng_below(6)) @(posedge cfg_clk);
          #(random_phase(cfg_period_ns));
          dispatched_before = u_scoreboard.dispatch_transfers;
          config_reset_pulse(cfg_period_ns * (CONFIG_RESET_CYCLES + (round == 0 ? 0 : rng_below(6))));
          if (u_scoreboard.dispatch_transfers == dispatched_before) begin
            fail("engine traffic stopped during a configuration reset");
          end
        end
      join
      floor = u_scoreboard.counter_floor(ADDR_TRANSACTIONS, 31);
      u_config.access(1'b0, ADDR_TRANSACTIONS, 32'b0, value, ok);
      if (ok && (longint'(value) < floor || longint'(value) > u_scoreboard.counter[ADDR_TRANSACTIONS])) begin
        fail($sformatf("TRANSACTIONS reads %0d after a configuration reset, expected %0d to %0d",
                       value, floor, u_scoreboard.counter[ADDR_TRANSACTIONS]));
      end
      traffic_on = 0;
      drain();
      cycles(30);
      check_counters($sformatf("configuration reset %0d", round));
    end

    // minimum-length resets in each configuration clock cycle of a write and a read
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= CONFIG_TRANSFER_CYCLES; offset++) begin
          reset_with_access(kind, write[0], offset);
        end
      end
    end
    config_write(ADDR_CONTROL, CONTROL_RESET);
    note($sformatf("resets: worst sweep %0d cycles after release", u_scoreboard.sweep_worst));
    config_reset_in_access();

    // both together from a random start, each order of release
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1;
      cycles(100 + rng_below(200));
      traffic_on = 0;
      #(random_phase(period_ns));
      fork
        engine_reset_pulse(period_ns * RESET_CYCLES + random_phase(80.0));
        config_reset_pulse(cfg_period_ns * CONFIG_RESET_CYCLES + random_phase(20.0));
      join
      wait_engine_ready();
      check_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after both resets");
      settle_and_check($sformatf("both resets %0d", round));
    end
    status_inside_sweep();
    reset_with_full_buckets();
    resets_in_test_mode();
    settle_and_check("resets");
  endtask

  // the configuration reset inside the access cycle alone, for the run that binds the strobe probe
  task automatic test_config_access_reset();
    config_reset_in_access();
    if (access_probes == 0) begin
      note("access strobe probe not bound, since the design has no txs_config_engine instance; only the outcome was judged");
    end
    settle_and_check("config_access_reset");
  endtask

  // random traffic with resets
  task automatic test_random();
    bit [31:0] value;
    hot_keys = {};
    for (int index = 0; index < 16; index++) begin
      hot_keys.push_back(make_key(rng_below(BANKS), index * 8 + rng_below(8)));
    end
    traffic_hot_percent = 35;
    traffic_keys_min = 0;
    traffic_keys_max = 4;
    traffic_duplicate_percent = 8;
    traffic_write_percent = 45;
    u_fabric.auto_complete = 1;
    for (int phase = 0; phase < 6; phase++) begin
      u_fabric.delay_min = rng_range(1, 10);
      u_fabric.delay_max = u_fabric.delay_min + rng_below(60);
      u_fabric.ready_percent = rng_range(40, 100);
      u_fabric.gap_percent = rng_below(30);
      u_fabric.abort_percent = rng_below(20);
      u_fabric.fault_percent = rng_below(10);
      u_fabric.repeat_percent = rng_below(5);
      ingress_gap_percent = rng_below(40);
      traffic_on = 1;
      for (int step = 0; step < 8; step++) begin
        longint low;
        int address;
        bit ok;
        address = COUNTER_FIRST + rng_below(COUNTER_LAST - COUNTER_FIRST + 1);
        low = u_scoreboard.counter_floor(address, 31);
        u_config.access(1'b0, 12'(address), 32'b0, value, ok);
        if (ok && (longint'(value) < low || longint'(value) > u_scoreboard.counter[address])) begin
          fail($sformatf("%s reads %0d under traffic, outside %0d to %0d", counter_name(address),
                         value, low, u_scoreboard.counter[address]));
        end
        cycles(rng_below(60));
      end
      case (rng_below(3))
        0: begin
          #(random_phase(period_ns));
          engine_reset_pulse(period_ns * (RESET_CYCLES + rng_below(10)));
          wait_engine_ready();
        end
        1: begin
          #(random_phase(period_ns));
          config_reset_pulse(cfg_period_ns * (CONFIG_RESET_CYCLES + rng_below(4)));
        end
        default: begin
          cycles(100);
        end
      endcase
    end
    traffic_on = 0;
    ingress_gap_percent = 0;
    u_fabric.gap_percent = 0;
    u_fabric.repeat_percent = 0;
    settle_and_check("random");
  endtask

  // clocks
  task automatic run_engine_clock();
    real high;
    real low;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      last_clk_rise = $realtime;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_config_clock(real phase);
    #(phase);
    forever begin
      cfg_clk = 1'b1;
      last_cfg_rise = $realtime;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  endtask

  initial begin
    longint limit;
    read_run_options(test_name, seed, period_ns);
    u_scoreboard.trace = $test$plusargs("trace");
    u_config.trace = $test$plusargs("trace");
    case (test_name)
      "resets": cycle_limit = 150000;
      "bucket": cycle_limit = 150000;
      "window": cycle_limit = 60000;
      default: cycle_limit = 40000;
    endcase
    if ($value$plusargs("bank_test=%s", bank_test)) begin
      cycle_limit += u_bank_env.CYCLE_LIMIT;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      run_engine_clock();
      run_config_clock(random_phase(cfg_period_ns));
    join_none

    // both resets from time zero, released apart
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    u_scoreboard.checking = 1;
    u_record.checking = 1;
    repeat (3) @(posedge cfg_clk);
    u_config.checking = 1;
    repeat (3) @(posedge cfg_clk);
    #(random_phase(period_ns));
    config_reset_pulse(0.0);
    cycles(rng_below(20));
    #(random_phase(period_ns));
    away_from_edges();
    rst_n = 1'b1;
    wait_engine_ready();

    case (test_name)
      "smoke": test_smoke();
      "conflict": test_conflict();
      "bucket": test_bucket();
      "window": test_window();
      "errors": test_errors();
      "completion_timing": test_completion_timing();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "config": test_config();
      "config_access_reset": test_config_access_reset();
      "record_bus": test_record_bus();
      "round_trip": test_round_trip();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d transactions, %0d dispatches, %0d completions taken, %0d dropped, %0d record words, %0d cycles",
             test_name, u_scoreboard.ingress_transfers, u_scoreboard.dispatch_transfers,
             u_scoreboard.completions_taken, u_scoreboard.completions_dropped, u_record.words_out,
             cycle);
    u_record.summarize();

    // the bank test starts only when the top's test is over, so that the top's stimulus is that of
    // the test alone
    if (bank_test != "") begin
      u_bank_env.run_test(bank_test, seed);
    end
    print_verdict();
    $finish;
  end

endmodule
