module txs_completion
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic                      cmp_valid,
  output logic                      cmp_ready,
  input  logic [SLOT_WIDTH-1:0]     cmp_slot,
  input  logic                      cmp_gen,
  input  logic [KEYS-1:0]           cmp_key_valid,
  input  logic [1:0]                cmp_status,
  input  logic [KEYS*KEY_WIDTH-1:0] cmp_key,

  input  logic                       banks_ready,
  input  logic [SLOTS-1:0]           slot_dispatched,
  input  logic [SLOTS-1:0][KEYS-1:0] slot_mask,
  input  logic [SLOTS-1:0]           slot_generation,
  output logic                       retire_valid,
  output logic [SLOT_WIDTH-1:0]      retire_slot,

  output logic [KEYS-1:0]                   release_valid,
  output logic [KEYS-1:0][BANK_WIDTH-1:0]   release_bank,
  output logic [KEYS-1:0][KEY_WIDTH-1:0]    release_key,
  output logic [KEYS-1:0][BUCKET_WIDTH-1:0] release_bucket,
  input  logic [BANKS-1:0]                  release_credit,

  output logic completion_commit,
  output logic completion_abort,
  output logic completion_fault,
  output logic completion_rejected
);

  // releases still to send
  logic [KEYS-1:0]                   rest_pending;
  logic [KEYS-1:0][KEY_WIDTH-1:0]    rest_key;
  logic [KEYS-1:0][BANK_WIDTH-1:0]   rest_bank;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] rest_bucket;
  logic                              rest_empty;

  assign rest_empty = ~|rest_pending;

  // skid buffer: the check register takes the port directly, the spare takes a completion while the check waits
  logic                           held_valid;
  logic                           spare_valid;
  logic                           held_free;
  logic                           spare_valid_next;
  logic                           spare_load;
  logic                           push;
  logic                           ready;
  logic                           banks_ready_copy;
  logic                           held_clk;
  logic                           spare_clk;
  logic [SLOT_WIDTH-1:0]          held_slot;
  logic                           held_gen;
  logic [KEYS-1:0]                held_key_valid;
  logic [1:0]                     held_status;
  logic [KEYS-1:0][KEY_WIDTH-1:0] held_key;
  logic [SLOT_WIDTH-1:0]          spare_slot;
  logic                           spare_gen;
  logic [KEYS-1:0]                spare_key_valid;
  logic [1:0]                     spare_status;
  logic [KEYS*KEY_WIDTH-1:0]      spare_key;

  assign push = cmp_valid & ready;
  assign cmp_ready = ready;
  assign held_free = ~held_valid | rest_empty;
  assign spare_load = push & ~held_free;
  assign spare_valid_next = (spare_valid & ~held_free) | spare_load;

  // check register, edge 0
  // the look-up fields load by enable on the ungated clock: the slot select behind them is the longest path of
  // this stage, and a gated branch is clocked later than the ungated registers that capture the check
  always_ff @(posedge clk) begin
    if (held_free) begin
      held_slot <= spare_valid ? spare_slot : cmp_slot;
      held_gen <= spare_valid ? spare_gen : cmp_gen;
      held_key_valid <= spare_valid ? spare_key_valid : cmp_key_valid;
      held_status <= spare_valid ? spare_status : cmp_status;
    end
  end

  txs_clock_gate held_gate (
    .clk(clk),
    .enable(held_free),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_key <= spare_valid ? spare_key : cmp_key;
  end

  // spare, written only by a completion that the check register cannot take; ready means the spare is empty
  txs_clock_gate spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_slot <= cmp_slot;
    spare_gen <= cmp_gen;
    spare_key_valid <= cmp_key_valid;
    spare_status <= cmp_status;
    spare_key <= cmp_key;
  end

  // check against the window
  logic                  check;
  logic                  slot_is_dispatched;
  logic [KEYS-1:0]       mask;
  logic                  generation;
  logic                  accept;

  // the window applies a retire one edge later, so a completion right behind sees it here
  assign check = held_valid & rest_empty;
  assign slot_is_dispatched = slot_dispatched[held_slot] & ~(retire_valid & (retire_slot == held_slot));
  assign mask = slot_mask[held_slot];
  assign generation = slot_generation[held_slot];
  assign accept = check & slot_is_dispatched & (generation == held_gen) & ~|(mask & ~held_key_valid);

  // hash
  logic [KEYS-1:0][BANK_WIDTH-1:0]   held_bank;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] held_bucket;

  for (genvar position = 0; position < KEYS; position++) begin : hash
    txs_key_hash key_hash (
      .key(held_key[position]),
      .bank(held_bank[position]),
      .bucket(held_bucket[position])
    );
  end

  // release issue, same-bank keys one per cycle in key order
  logic [KEYS-1:0]                   source_pending;
  logic [KEYS-1:0][KEY_WIDTH-1:0]    source_key;
  logic [KEYS-1:0][BANK_WIDTH-1:0]   source_bank;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] source_bucket;
  logic [KEYS-1:0]                   send;
  logic [KEYS-1:0]                   leftover;
  logic [BANKS-1:0]                  credit_available;
  logic [BANKS-1:0]                  credit_sent;

  assign source_pending = rest_empty ? (mask & {KEYS{accept}}) : rest_pending;
  assign source_key = rest_empty ? held_key : rest_key;
  assign source_bank = rest_empty ? held_bank : rest_bank;
  assign source_bucket = rest_empty ? held_bucket : rest_bucket;

  txs_lane_issue lane_issue (
    .pending(source_pending),
    .bank(source_bank),
    .credit_available(credit_available),
    .send(send)
  );

  assign leftover = source_pending & ~send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
      banks_ready_copy <= 1'b0;
      rest_pending <= '0;
      release_valid <= '0;
      completion_commit <= 1'b0;
      completion_abort <= 1'b0;
      completion_fault <= 1'b0;
      completion_rejected <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      held_valid <= held_free ? (spare_valid | push) : 1'b1;
      spare_valid <= spare_valid_next;
      ready <= ~spare_valid_next & banks_ready_copy;
      banks_ready_copy <= banks_ready;
      rest_pending <= leftover;
      release_valid <= send;
      completion_commit <= accept & (held_status == 2'b00);
      completion_abort <= accept & held_status[0];
      completion_fault <= accept & held_status[1];
      completion_rejected <= check & ~accept;
      retire_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= held_slot;
  end

  logic rest_clk;

  txs_clock_gate rest_gate (
    .clk(clk),
    .enable(rest_empty),
    .test_enable(test_mode),
    .gated_clk(rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    rest_key <= held_key;
    rest_bank <= held_bank;
    rest_bucket <= held_bucket;
  end

  // release lanes, edge 1; the sources hold between completions
  always_ff @(posedge clk) begin
    release_key <= source_key;
    release_bank <= source_bank;
    release_bucket <= source_bucket;
  end

  // release credits
  txs_lane_sent lane_sent (
    .lane_valid(release_valid),
    .lane_bank(release_bank),
    .sent(credit_sent)
  );

  for (genvar target = 0; target < BANKS; target++) begin : release_credits
    txs_credit_counter #(
      .DEPTH(REL_QUEUE_DEPTH)
    ) counter (
      .clk(clk),
      .rst_n(rst_n),
      .credit_return(release_credit[target]),
      .credit_sent(credit_sent[target]),
      .credit_available(credit_available[target])
    );
  end

endmodule
