module txs_ingress
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic port_rst_n,
  output logic gate_rst_n,

  input  logic                         ing_valid,
  output logic                         ing_ready,
  input  logic [TAG_WIDTH-1:0]         ing_tag,
  input  logic [KEYS-1:0]              ing_key_valid,
  input  logic [KEYS-1:0]              ing_key_write,
  input  logic [KEYS*KEY_WIDTH-1:0]    ing_key,

  input  logic                         ingress_enable,
  input  logic                         banks_ready,
  input  logic [SLOT_WIDTH:0]          ring_head,
  output logic                         transaction_accepted,

  output logic                         write_valid,
  output logic [TAG_WIDTH-1:0]         write_tag,
  output logic [KEYS-1:0]              write_mask,

  output logic [KEYS-1:0]                   append_valid,
  output logic [KEYS-1:0][BANK_WIDTH-1:0]   append_bank,
  output logic [KEYS-1:0][KEY_WIDTH-1:0]    append_key,
  output logic [KEYS-1:0][BUCKET_WIDTH-1:0] append_bucket,
  output logic [KEYS-1:0]                   append_write,
  output logic [SLOT_WIDTH-1:0]             append_slot,
  input  logic [BANKS-1:0]                  append_credit
);

  localparam int POINTER_WIDTH = SLOT_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] RING_FULL = POINTER_WIDTH'(SLOTS);

  // reset for the west port gate, synchronized beside the port
  txs_reset_sync gate_reset_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(gate_rst_n)
  );

  // skid buffer: the head register feeds the merge directly, the spare takes a word while the head waits
  logic                           head_valid;
  logic                           spare_valid;
  logic                           head_free;
  logic                           head_valid_next;
  logic                           spare_valid_next;
  logic                           ready;
  logic                           push;
  logic                           load;
  logic                           head_clk;
  logic                           spare_clk;
  logic [TAG_WIDTH-1:0]           head_tag;
  logic [KEYS-1:0]                head_key_valid;
  logic [KEYS-1:0]                head_key_write;
  logic [KEYS-1:0][KEY_WIDTH-1:0] head_key;
  logic [TAG_WIDTH-1:0]           spare_tag;
  logic [KEYS-1:0]                spare_key_valid;
  logic [KEYS-1:0]                spare_key_write;
  logic [KEYS*KEY_WIDTH-1:0]      spare_key;

  assign push = ing_valid & ready;
  assign ing_ready = ready;
  assign head_free = ~head_valid | load;
  assign head_valid_next = head_free ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = (spare_valid | push) & ~head_free;

  txs_clock_gate head_gate (
    .clk(clk),
    .enable(head_free),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tag <= spare_valid ? spare_tag : ing_tag;
    head_key_valid <= spare_valid ? spare_key_valid : ing_key_valid;
    head_key_write <= spare_valid ? spare_key_write : ing_key_write;
    head_key <= spare_valid ? spare_key : ing_key;
  end

  // ready means the spare is empty
  txs_clock_gate spare_gate (
    .clk(clk),
    .enable(ready),
    .test_enable(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_tag <= ing_tag;
    spare_key_valid <= ing_key_valid;
    spare_key_write <= ing_key_write;
    spare_key <= ing_key;
  end

  // duplicate merge and hash
  logic [KEYS-1:0]                   merged_mask;
  logic [KEYS-1:0]                   merged_write;
  logic [KEYS-1:0][BANK_WIDTH-1:0]   head_bank;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] head_bucket;

  for (genvar position = 0; position < KEYS; position++) begin : merge
    logic [KEYS-1:0] same_key;
    logic [KEYS-1:0] lower_same_key;

    for (genvar other = 0; other < KEYS; other++) begin : compare
      assign same_key[other] = head_key_valid[position] & head_key_valid[other] & (head_key[position] == head_key[other]);
      assign lower_same_key[other] = (other < position) & same_key[other];
    end

    assign merged_mask[position] = head_key_valid[position] & ~|lower_same_key;
    assign merged_write[position] = |(same_key & head_key_write);

    txs_key_hash hash (
      .key(head_key[position]),
      .bank(head_bank[position]),
      .bucket(head_bucket[position])
    );
  end

  // issue register, one transaction at a time
  logic [KEYS-1:0]                   issue_pending;
  logic [KEYS-1:0][KEY_WIDTH-1:0]    issue_key;
  logic [KEYS-1:0][BANK_WIDTH-1:0]   issue_bank;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] issue_bucket;
  logic [KEYS-1:0]                   issue_write;
  logic [SLOT_WIDTH-1:0]             issue_slot;
  logic [KEYS-1:0]                   send;
  logic [BANKS-1:0]                  credit_available;
  logic [BANKS-1:0]                  credit_sent;
  logic                              issue_done;

  txs_lane_issue lane_issue (
    .pending(issue_pending),
    .bank(issue_bank),
    .credit_available(credit_available),
    .send(send)
  );

  assign issue_done = ~|(issue_pending & ~send);

  // slot assignment
  logic [POINTER_WIDTH-1:0] ring_tail;
  logic [POINTER_WIDTH-1:0] head_copy;
  logic [POINTER_WIDTH-1:0] live_next;
  logic                     slot_free;
  logic                     enable_copy;
  logic                     enable_stage;
  logic                     banks_ready_copy;

  assign slot_free = (ring_tail - head_copy) != RING_FULL;
  assign load = head_valid & issue_done & slot_free;
  assign live_next = ring_tail + POINTER_WIDTH'(load) - head_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
      ring_tail <= '0;
      head_copy <= '0;
      enable_stage <= 1'b0;
      enable_copy <= 1'b0;
      banks_ready_copy <= 1'b0;
      transaction_accepted <= 1'b0;
      issue_pending <= '0;
      write_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready <= ~spare_valid_next & (live_next != RING_FULL) & enable_copy & banks_ready_copy;
      ring_tail <= ring_tail + POINTER_WIDTH'(load);
      head_copy <= ring_head;
      enable_stage <= ingress_enable;
      enable_copy <= enable_stage;
      banks_ready_copy <= banks_ready;
      transaction_accepted <= push;
      issue_pending <= load ? merged_mask : issue_pending & ~send;
      write_valid <= load;
    end
  end

  logic issue_clk;

  txs_clock_gate issue_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_key <= head_key;
    issue_bank <= head_bank;
    issue_bucket <= head_bucket;
    issue_write <= merged_write;
    issue_slot <= ring_tail[SLOT_WIDTH-1:0];
    write_tag <= head_tag;
    write_mask <= merged_mask;
  end

  // append lanes copy the issue register, which holds between loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= '0;
    end else begin
      append_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    append_bank <= issue_bank;
    append_key <= issue_key;
    append_bucket <= issue_bucket;
    append_write <= issue_write;
    append_slot <= issue_slot;
  end

  // append credits
  txs_lane_sent lane_sent (
    .lane_valid(append_valid),
    .lane_bank(append_bank),
    .sent(credit_sent)
  );

  for (genvar target = 0; target < BANKS; target++) begin : append_credits
    txs_credit_counter #(
      .DEPTH(APP_QUEUE_DEPTH)
    ) counter (
      .clk(clk),
      .rst_n(rst_n),
      .credit_return(append_credit[target]),
      .credit_sent(credit_sent[target]),
      .credit_available(credit_available[target])
    );
  end

endmodule
