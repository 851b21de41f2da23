package txs_tb_pkg;

  // sizes
  localparam int KEYS = 4;
  localparam int SLOTS = 128;
  localparam int BANKS = 8;
  localparam int BUCKETS = 128;
  localparam int WAYS = 4;
  localparam int TAGS = 32768;

  // figures of the interface specification
  localparam int ROUND_TRIP_EDGES = 9;
  localparam int RECORD_LATENCY = 6;
  localparam int SWEEP_CYCLES = 140;
  localparam int CONFIG_TRANSFER_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int CONFIG_RESET_CYCLES = 4;
  localparam int DISPATCH_FLOOR_PER_KCYCLE = 500;

  // figures of the bank chapter: one row of the sweep per edge, and a release that frees a way
  // issued at edge 3 after its completion, the blocked append of that bucket issued again 3 edges
  // later at the earliest, granted 2 edges after that and loaded 3 edges after the grant
  localparam int SWEEP_ROWS = 128;
  localparam int UNBLOCK_EDGES_MIN = 11;

  // figures of the plan's pipeline table: the slot entry is written at edge 3 after the ingress
  // transfer, and an uncontended transaction is loaded at edge 4 without keys, 9 with idle keys
  localparam int SLOT_WRITE_EDGES = 3;
  localparam int EMPTY_LOAD_EDGES = 4;
  localparam int IDLE_LOAD_EDGES = 9;

  // bench bounds, not figures of the specification
  localparam int SWEEP_BOUND = SWEEP_CYCLES + 10;
  localparam int RECORD_GRACE = 3;
  localparam int LIVENESS_BOUND = 1000;
  localparam int COMPLETION_STALL_BOUND = 300;
  localparam int INGRESS_BUFFER_BOUND = 8;
  localparam int RING_FULL_SETTLE = 16;

  // bench drivers change their outputs this long after the clock edge that decides them
  localparam real DRIVE_DELAY = 0.1;
  localparam real EDGE_MARGIN = 0.15;

  // registers
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h001;
  localparam bit [11:0] ADDR_STATUS = 12'h002;
  localparam bit [11:0] ADDR_TRANSACTIONS = 12'h004;
  localparam bit [11:0] ADDR_DISPATCHES = 12'h005;
  localparam bit [11:0] ADDR_COMMITS = 12'h006;
  localparam bit [11:0] ADDR_ABORTS = 12'h007;
  localparam bit [11:0] ADDR_FAULTS = 12'h008;
  localparam bit [11:0] ADDR_CMP_ERRORS = 12'h009;
  localparam bit [11:0] ADDR_RELEASE_ERRORS = 12'h00A;
  localparam bit [31:0] ID_VALUE = 32'h54585301;
  localparam bit [31:0] CONTROL_RESET = 32'h00000003;

  // model counters, indexed by register address
  localparam int COUNTER_FIRST = 4;
  localparam int COUNTER_LAST = 10;

  typedef enum int {
    TX_WAITING,
    TX_LOADED,
    TX_TRANSFERRED,
    TX_RETIRED,
    TX_LOST
  } txn_state_e;

  typedef struct {
    bit [14:0] tag;
    bit [3:0] key_valid;
    bit [3:0] key_write;
    bit [255:0] keys;
  } ingress_t;

  typedef struct {
    bit [6:0] slot;
    bit gen;
    bit [3:0] key_valid;
    bit [1:0] status;
    bit [255:0] keys;
  } completion_t;

  // a completion offered a set number of edges after a port event
  typedef enum int {
    ANCHOR_EDGE,
    ANCHOR_INGRESS,
    ANCHOR_DISPATCH
  } anchor_e;

  // a completion transfer as the scoreboard judged it
  typedef struct {
    longint transfer_edge;
    completion_t completion;
    bit accepted;
  } completion_record_t;

  // error reporting
  int error_count = 0;
  int error_limit = 30;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // last line of a run
  function automatic void print_verdict();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // access strobe probe, present only where the bench that binds it runs on the RTL
  int access_probes = 0;
  int access_probe_resets = 0;

  // own xorshift64* generator, so that a seed repeats a run on any simulator
  longint unsigned rng_state = 64'h2545f4914f6cdd1d;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = (seed + 64'd1) * 64'h9e3779b97f4a7c15;
    if (rng_state == 0) begin
      rng_state = 64'h2545f4914f6cdd1d;
    end
  endfunction

  function automatic bit [63:0] rng64();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int rng_below(int range);
    bit [63:0] value;
    if (range <= 1) begin
      return 0;
    end
    value = rng64();
    return int'(value[62:32] % 31'(range));
  endfunction

  function automatic int rng_range(int low, int high);
    return low + rng_below(high - low + 1);
  endfunction

  function automatic bit rng_percent(int percent);
    return rng_below(100) < percent;
  endfunction

  function automatic bit [255:0] rng256();
    return {rng64(), rng64(), rng64(), rng64()};
  endfunction

  function automatic longint unsigned name_hash(string text);
    longint unsigned value;
    value = 64'hcbf29ce484222325;
    for (int index = 0; index < text.len(); index++) begin
      value = (value ^ longint'(text[index])) * 64'h100000001b3;
    end
    return value;
  endfunction

  // +test=, +seed= and +period_ns=, each left at its default when absent; the generator is seeded
  // from the test's name and the seed
  function automatic void read_run_options(ref string test_name, ref longint unsigned seed,
                                           ref real period_ns);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_seed(seed ^ name_hash(test_name));
  endfunction

  // key hash of the interface specification
  function automatic bit [9:0] key_hash(bit [63:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50]
           ^ {6'b0, key[63:60]};
  endfunction

  function automatic int key_bank(bit [63:0] key);
    bit [9:0] hash;
    hash = key_hash(key);
    return int'(hash[2:0]);
  endfunction

  function automatic int key_bucket(bit [63:0] key);
    bit [9:0] hash;
    hash = key_hash(key);
    return int'(hash[9:3]);
  endfunction

  function automatic int key_row(bit [63:0] key);
    return int'(key_hash(key));
  endfunction

  // random key that hashes to the given bank and bucket
  function automatic bit [63:0] make_key(int bank, int bucket);
    bit [63:0] key;
    bit [9:0] target;
    target = {bucket[6:0], bank[2:0]};
    key = rng64();
    key[9:0] = 10'b0;
    key[9:0] = key_hash(key) ^ target;
    return key;
  endfunction

  function automatic bit [63:0] key_at(bit [255:0] keys, int position);
    return keys[64 * position +: 64];
  endfunction

  // duplicate merge of the interface specification
  function automatic void merge_keys(input bit [3:0] key_valid, input bit [3:0] key_write,
                                     input bit [255:0] keys, output bit [3:0] mask,
                                     output bit [3:0] mode_write);
    mask = 4'b0;
    mode_write = 4'b0;
    for (int position = 0; position < KEYS; position++) begin
      int target;
      if (!key_valid[position]) begin
        continue;
      end
      target = position;
      for (int lower = 0; lower < position; lower++) begin
        if (mask[lower] && key_at(keys, lower) == key_at(keys, position)) begin
          target = lower;
          break;
        end
      end
      mask[target] = 1'b1;
      mode_write[target] = mode_write[target] | key_write[position];
    end
  endfunction

  function automatic int ones(bit [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // one transaction as the scoreboard sees it
  class txs_txn;
    bit [14:0] tag;
    bit [3:0] key_valid;
    bit [3:0] key_write;
    bit [63:0] key [KEYS];
    bit [3:0] mask;
    bit [3:0] mode_write;
    bit [6:0] slot;
    bit gen;
    txn_state_e state;
    int placed;
    bit ready;
    int chances;
    longint ready_cycle;
    longint ingress_cycle;
    longint pick_earliest;
    longint load_cycle;
    longint transfer_cycle;
    longint retire_cycle;

    function new();
      tag = 0;
      key_valid = 0;
      key_write = 0;
      foreach (key[position]) begin
        key[position] = 0;
      end
      mask = 0;
      mode_write = 0;
      slot = 0;
      gen = 0;
      state = TX_WAITING;
      placed = 0;
      ready = 0;
      chances = 0;
      ready_cycle = -1;
      ingress_cycle = -1;
      pick_earliest = -1;
      load_cycle = -1;
      transfer_cycle = -1;
      retire_cycle = -1;
    endfunction

    function string name();
      return $sformatf("tag %0d (slot %0d gen %0d)", tag, slot, gen);
    endfunction
  endclass

  // lock list of one key value, in arrival order, holders first
  class txs_lock_list;
    txs_txn entries [$];
    int positions [$];
  endclass

  // an append that the model has not yet placed on its list
  class txs_append;
    txs_txn txn;
    int position;
  endclass

endpackage
