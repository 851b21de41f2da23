`timescale 1ns/1ps

module txs_xcheck_bank;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 4;

  // run length in cycles
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 300;
  localparam int TIME_LIMIT_NS = 5000;

  // minimum traffic
  localparam int MIN_GRANTS = 200;
  localparam int MIN_ERRORS = 5;

  localparam int SLOTS = 128;
  localparam int CREDITS = 5;
  localparam int SIGNALS = 10;
  localparam int BANK = 3;

  // stop model slot states
  localparam int FREE = 0;
  localparam int WAITING = 1;
  localparam int HOLDING = 2;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic app_valid;
  logic [63:0] app_key;
  logic [6:0] app_bucket;
  logic [6:0] app_slot;
  logic app_write;
  logic app_credit;
  logic rel_valid;
  logic [63:0] rel_key;
  logic [6:0] rel_bucket;
  logic rel_credit;
  logic gnt_valid;
  logic [6:0] gnt_slot;
  logic rel_error;
  logic swept;
  logic rb_in_valid;
  logic [3:0] rb_in_tag;
  logic [255:0] rb_in_data;
  logic rb_out_valid;
  logic [3:0] rb_out_tag;
  logic [255:0] rb_out_data;

  txs_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .app_valid(app_valid),
    .app_key(app_key),
    .app_bucket(app_bucket),
    .app_slot(app_slot),
    .app_write(app_write),
    .app_credit(app_credit),
    .rel_valid(rel_valid),
    .rel_key(rel_key),
    .rel_bucket(rel_bucket),
    .rel_credit(rel_credit),
    .gnt_valid(gnt_valid),
    .gnt_slot(gnt_slot),
    .rel_error(rel_error),
    .swept(swept),
    .rb_in_valid(rb_in_valid),
    .rb_in_tag(rb_in_tag),
    .rb_in_data(rb_in_data),
    .rb_out_valid(rb_out_valid),
    .rb_out_tag(rb_out_tag),
    .rb_out_data(rb_out_data)
  );

  // random numbers, xorshift32
  logic [31:0] random_state = 32'h6b8b4567;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  function automatic logic chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // key hash
  function automatic logic [9:0] key_hash(input logic [63:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50]
           ^ {6'b0, key[63:60]};
  endfunction

  function automatic logic [63:0] make_key(input int bucket);
    logic [63:0] key;
    logic [9:0] target;
    target = {bucket[6:0], 3'(BANK)};
    key = random64();
    key[9:0] = 10'd0;
    key[9:0] = key_hash(key) ^ target;
    return key;
  endfunction

  function automatic logic [6:0] bucket_of(input logic [63:0] key);
    logic [9:0] hash;
    hash = key_hash(key);
    return hash[9:3];
  endfunction

  // hot keys, bucket 9 with more keys than ways; a stray key never appended
  localparam int HOT_KEYS = 11;
  logic [63:0] hot_keys [0:HOT_KEYS-1];
  logic [63:0] stray_key;

  initial begin
    for (int index = 0; index < 6; index++) begin
      hot_keys[index] = make_key(9);
    end
    for (int index = 6; index < 9; index++) begin
      hot_keys[index] = make_key(100);
    end
    hot_keys[9] = make_key(55);
    hot_keys[10] = make_key(55);
    stray_key = make_key(9);
  end

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // run state
  logic traffic_on = 1'b0;
  logic sampling = 1'b0;
  logic grant_seen = 1'b0;
  logic record_seen = 1'b0;
  int cycle = 0;
  int samples = 0;
  int unknown_count = 0;
  int grant_count = 0;
  int error_count = 0;
  int append_count = 0;
  int release_count = 0;
  logic reported [0:SIGNALS-1];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      reported[index] = 1'b0;
    end
  end

  task automatic unknown(input int index, input string name);
    unknown_count++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("XCHECK FAIL txs_bank: %s is unknown at cycle %0d after the release of rst_n (%0.3f ns)",
               name, cycle, $realtime);
    end
  endtask

  // outputs at every falling edge
  // the payload registers have no reset, so they are judged from their first valid on
  always @(negedge clk) begin
    if (sampling) begin
      cycle++;
      samples++;
      if ((^app_credit) === 1'bx) unknown(0, "app_credit");
      if ((^rel_credit) === 1'bx) unknown(1, "rel_credit");
      if ((^gnt_valid) === 1'bx) unknown(2, "gnt_valid");
      if ((^rel_error) === 1'bx) unknown(3, "rel_error");
      if ((^swept) === 1'bx) unknown(4, "swept");
      if ((^rb_out_valid) === 1'bx) unknown(5, "rb_out_valid");
      if ((^scan_out) === 1'bx) unknown(6, "scan_out");
      grant_seen = grant_seen | (gnt_valid === 1'b1);
      record_seen = record_seen | (rb_out_valid === 1'b1);
      if (grant_seen && (^gnt_slot) === 1'bx) unknown(7, "gnt_slot");
      if (record_seen && (^rb_out_tag) === 1'bx) unknown(8, "rb_out_tag");
      if (record_seen && (^rb_out_data) === 1'bx) unknown(9, "rb_out_data");
    end
  end

  // minimum reset
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
    sampling = 1'b1;
  end

  // bank stop model
  int append_credits = CREDITS;
  int release_credits = CREDITS;
  int slot_state [0:SLOTS-1];
  logic [63:0] slot_key [0:SLOTS-1];
  int slot_due [0:SLOTS-1];
  int next_slot = 0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[slot] = FREE;
      slot_key[slot] = '0;
      slot_due[slot] = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    app_valid = 1'b0;
    app_key = '0;
    app_bucket = '0;
    app_slot = '0;
    app_write = 1'b0;
    rel_valid = 1'b0;
    rel_key = '0;
    rel_bucket = '0;
    rb_in_valid = 1'b0;
    rb_in_tag = '0;
    rb_in_data = '0;
  end

  always @(negedge clk) begin
    int found;
    if (sampling) begin
      append_credits = append_credits + int'(app_credit === 1'b1);
      release_credits = release_credits + int'(rel_credit === 1'b1);
      error_count = error_count + int'(rel_error === 1'b1);
      if (gnt_valid === 1'b1 && slot_state[gnt_slot] == WAITING) begin
        grant_count++;
        slot_state[gnt_slot] = HOLDING;
        slot_due[gnt_slot] = cycle + 1 + int'(random32() % 24);
      end
    end

    // due release, or a stray one
    rel_valid = 1'b0;
    rel_key = random64();
    rel_bucket = 7'(random32());
    found = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (found < 0 && slot_state[slot] == HOLDING && slot_due[slot] <= cycle) begin
        found = slot;
      end
    end
    if (release_credits > 0 && traffic_on && chance(2)) begin
      rel_valid = 1'b1;
      rel_key = stray_key;
      rel_bucket = bucket_of(stray_key);
    end
    else if (release_credits > 0 && found >= 0) begin
      rel_valid = 1'b1;
      rel_key = slot_key[found];
      rel_bucket = bucket_of(slot_key[found]);
      slot_state[found] = FREE;
      release_count++;
    end
    if (rel_valid) begin
      release_credits--;
    end

    // append
    app_valid = 1'b0;
    app_key = random64();
    app_bucket = 7'(random32());
    app_slot = 7'(random32());
    app_write = random32() % 2;
    if (append_credits > 0 && traffic_on && slot_state[next_slot] == FREE && chance(60)) begin
      slot_key[next_slot] = chance(80) ? hot_keys[random32() % HOT_KEYS] : make_key(random32() % 128);
      slot_state[next_slot] = WAITING;
      app_valid = 1'b1;
      app_key = slot_key[next_slot];
      app_bucket = bucket_of(slot_key[next_slot]);
      app_slot = 7'(next_slot);
      append_credits--;
      append_count++;
      next_slot = (next_slot + 1) % SLOTS;
    end

    // record lane at half density
    rb_in_valid = sampling && chance(50);
    rb_in_tag = 4'(random32());
    for (int word = 0; word < 8; word++) begin
      rb_in_data[32 * word +: 32] = random32();
    end
  end

  // idle, traffic, drain, verdict
  initial begin
    wait (sampling);
    repeat (IDLE_CYCLES) @(negedge clk);
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (grant_count < MIN_GRANTS || error_count < MIN_ERRORS || !record_seen) begin
      $display("XCHECK FAIL txs_bank: too little traffic to judge (%0d grants, %0d release errors, record words %0d)",
               grant_count, error_count, record_seen);
    end
    else if (unknown_count > 0) begin
      $display("XCHECK FAIL txs_bank: %0d unknown samples", unknown_count);
    end
    else begin
      $display("XCHECK PASS txs_bank: %0d cycles sampled, %0d appends, %0d grants, %0d releases, %0d release errors",
               samples, append_count, grant_count, release_count, error_count);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("XCHECK FAIL txs_bank: run still going at %0d ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
