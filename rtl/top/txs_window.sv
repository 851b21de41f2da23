module txs_window
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic                 write_valid,
  input  logic [TAG_WIDTH-1:0] write_tag,
  input  logic [KEYS-1:0]      write_mask,

  input  logic [BANKS-1:0]                 gnt_valid,
  input  logic [BANKS-1:0][SLOT_WIDTH-1:0] gnt_slot,

  output logic [SLOTS-1:0]                slot_ready,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_tag,
  input  logic                            dispatch_load,
  input  logic [SLOTS-1:0]                dispatch_select,

  output logic [SLOTS-1:0]           slot_dispatched,
  output logic [SLOTS-1:0][KEYS-1:0] slot_mask,
  output logic [SLOTS-1:0]           slot_generation,
  input  logic                       retire_valid,
  input  logic [SLOT_WIDTH-1:0]      retire_slot,

  output logic [SLOTS-1:0]    head_mask,
  output logic [SLOT_WIDTH:0] head_copy,
  output logic [SLOT_WIDTH:0] ring_tail
);

  localparam int COUNT_WIDTH = 3;

  // window write input register, east end
  logic                   fill_valid;
  logic [TAG_WIDTH-1:0]   fill_tag;
  logic [KEYS-1:0]        fill_mask;
  logic [COUNT_WIDTH-1:0] fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= write_valid;
    end
  end

  // the west end holds tag and mask between writes
  always_ff @(posedge clk) begin
    fill_tag <= write_tag;
    fill_mask <= write_mask;
  end

  always_comb begin
    fill_count = '0;
    for (int position = 0; position < KEYS; position++) begin
      fill_count = fill_count + COUNT_WIDTH'(fill_mask[position]);
    end
  end

  // grant input registers
  logic [BANKS-1:0]                 grant_valid;
  logic [BANKS-1:0][SLOT_WIDTH-1:0] grant_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_slot <= gnt_slot;
  end

  // the same grants predecoded, valid folded into the upper part, since an idle lane's slot is unknown: each
  // slot's hit is then one AND of two register bits in place of a seven-bit compare. On release 1.0 the compare,
  // the hit count and the pending count check missed setup by 50.5 ps at SS (window.grant_slot[4] into a slot's
  // ready bit), while the run from the bank pins to these registers had 494 ps to spare (runs/release_1_0.rst);
  // grant_valid and grant_slot remain for the count check below
  localparam int LOWER_WIDTH = 3;
  localparam int LOWERS = 1 << LOWER_WIDTH;
  localparam int UPPERS = SLOTS / LOWERS;

  logic [BANKS-1:0][UPPERS-1:0] grant_upper;
  logic [BANKS-1:0][LOWERS-1:0] grant_lower;

  for (genvar bank = 0; bank < BANKS; bank++) begin : grant_predecode
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_upper[bank] <= '0;
      end else begin
        grant_upper[bank] <= gnt_valid[bank] ? UPPERS'(1) << gnt_slot[bank][SLOT_WIDTH-1:LOWER_WIDTH] : '0;
      end
    end

    always_ff @(posedge clk) begin
      grant_lower[bank] <= LOWERS'(1) << gnt_slot[bank][LOWER_WIDTH-1:0];
    end
  end

  // slot state
  logic [SLOTS-1:0]                  waiting;
  logic [SLOTS-1:0]                  dispatched;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] count;

  assign slot_dispatched = dispatched;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_entry
    logic [BANKS-1:0]       grant_hit;
    logic [COUNT_WIDTH-1:0] grant_count;
    logic                   fill_hit;
    logic                   load_hit;
    logic                   retire_hit;
    logic                   entry_clk;
    logic [KEYS-1:0]        entry_mask;
    logic [TAG_WIDTH-1:0]   entry_tag;
    logic                   entry_generation;

    for (genvar bank = 0; bank < BANKS; bank++) begin : grant_decode
      assign grant_hit[bank] = grant_upper[bank][slot / LOWERS] & grant_lower[bank][slot % LOWERS];
    end

    // at most four grants, one for each key of the slot
    always_comb begin
      grant_count = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        grant_count = grant_count + COUNT_WIDTH'(grant_hit[bank]);
      end
    end

    assign fill_hit = fill_valid & (ring_tail[SLOT_WIDTH-1:0] == SLOT_WIDTH'(slot));
    assign load_hit = dispatch_load & dispatch_select[slot];
    assign retire_hit = retire_valid & (retire_slot == SLOT_WIDTH'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[slot] <= 1'b0;
        dispatched[slot] <= 1'b0;
        slot_ready[slot] <= 1'b0;
      end else begin
        waiting[slot] <= fill_hit | (waiting[slot] & ~load_hit);
        dispatched[slot] <= load_hit | (dispatched[slot] & ~retire_hit);
        slot_ready[slot] <= fill_hit ? (fill_count == '0) : (waiting[slot] & ~load_hit & (count[slot] == grant_count));
      end
    end

    always_ff @(posedge clk) begin
      count[slot] <= fill_hit ? fill_count : count[slot] - grant_count;
    end

    txs_clock_gate entry_gate (
      .clk(clk),
      .enable(fill_hit),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_mask <= fill_mask;
      entry_tag <= fill_tag;
      entry_generation <= ring_tail[SLOT_WIDTH];
    end

    assign slot_mask[slot] = entry_mask;
    assign slot_tag[slot] = entry_tag;
    assign slot_generation[slot] = entry_generation;
  end

  // ring head passes retired slots up to the tail, two edges behind the slot state
  // the search runs on a snapshot of one cycle: every slot from the snapshot's head up to the oldest live
  // slot is retired and stays so, since the ingress takes a slot only behind an older copy of the head, so
  // the result is the oldest live slot of the snapshot, or its tail, whatever the head's lag
  localparam int GROUP = 8;
  localparam int GROUPS = SLOTS / GROUP;

  logic [SLOT_WIDTH:0] ring_head;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] upper_live;
  logic [SLOTS-1:0] upper_local;
  logic [SLOTS-1:0] all_local;
  logic [SLOTS-1:0] tail_mask;

  assign live = waiting | dispatched;
  assign upper_live = live & head_mask;

  // prefix within each group of eight slots before the snapshot, across the groups after it
  for (genvar group = 0; group < GROUPS; group++) begin : group_prefix
    txs_prefix_or #(
      .WIDTH(GROUP)
    ) upper_prefix (
      .request(upper_live[group*GROUP +: GROUP]),
      .covered(upper_local[group*GROUP +: GROUP])
    );

    txs_prefix_or #(
      .WIDTH(GROUP)
    ) all_prefix (
      .request(live[group*GROUP +: GROUP]),
      .covered(all_local[group*GROUP +: GROUP])
    );
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : tail_decode
    assign tail_mask[slot] = SLOT_WIDTH'(slot) >= ring_tail[SLOT_WIDTH-1:0];
  end

  // snapshot register
  logic [SLOTS-1:0]    snapshot_upper_local;
  logic [SLOTS-1:0]    snapshot_all_local;
  logic                snapshot_generation;
  logic [SLOT_WIDTH:0] snapshot_tail;
  logic [SLOTS-1:0]    snapshot_tail_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_upper_local <= '0;
      snapshot_all_local <= '0;
      snapshot_generation <= 1'b0;
      snapshot_tail <= '0;
      snapshot_tail_mask <= '1;
    end else begin
      snapshot_upper_local <= upper_local;
      snapshot_all_local <= all_local;
      snapshot_generation <= ring_head[SLOT_WIDTH];
      snapshot_tail <= ring_tail;
      snapshot_tail_mask <= tail_mask;
    end
  end

  logic [GROUPS-1:0] upper_group;
  logic [GROUPS-1:0] all_group;
  logic [GROUPS-1:0] upper_group_covered;
  logic [GROUPS-1:0] all_group_covered;
  logic [SLOTS-1:0]  snapshot_upper;
  logic [SLOTS-1:0]  snapshot_all;

  for (genvar group = 0; group < GROUPS; group++) begin : group_total
    assign upper_group[group] = snapshot_upper_local[group*GROUP + GROUP - 1];
    assign all_group[group] = snapshot_all_local[group*GROUP + GROUP - 1];
  end

  txs_prefix_or #(
    .WIDTH(GROUPS)
  ) upper_group_prefix (
    .request(upper_group),
    .covered(upper_group_covered)
  );

  txs_prefix_or #(
    .WIDTH(GROUPS)
  ) all_group_prefix (
    .request(all_group),
    .covered(all_group_covered)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : combine
    if (slot < GROUP) begin : first_group
      assign snapshot_upper[slot] = snapshot_upper_local[slot];
      assign snapshot_all[slot] = snapshot_all_local[slot];
    end else begin : later_group
      assign snapshot_upper[slot] = snapshot_upper_local[slot] | upper_group_covered[slot/GROUP - 1];
      assign snapshot_all[slot] = snapshot_all_local[slot] | all_group_covered[slot/GROUP - 1];
    end
  end

  // oldest live slot of the snapshot
  logic                  upper_found;
  logic                  live_found;
  logic [SLOTS-1:0]      at_or_after;
  logic [SLOTS-1:0]      first_live;
  logic [SLOT_WIDTH-1:0] live_index;

  assign upper_found = upper_group_covered[GROUPS-1];
  assign live_found = all_group_covered[GROUPS-1];
  assign at_or_after = upper_found ? snapshot_upper : snapshot_all;
  assign first_live = at_or_after & ~{at_or_after[SLOTS-2:0], 1'b0};

  for (genvar index_bit = 0; index_bit < SLOT_WIDTH; index_bit++) begin : encode
    logic [SLOTS-1:0] positions;
    for (genvar position = 0; position < SLOTS; position++) begin : select
      assign positions[position] = ((position >> index_bit) & 1) == 1;
    end
    assign live_index[index_bit] = |(first_live & positions);
  end

  // the tail advances only with the write that fills its slot; the head leaves the east end through a copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= '0;
      head_mask <= '1;
      head_copy <= '0;
      ring_tail <= '0;
    end else begin
      ring_head <= live_found ? {snapshot_generation ^ ~upper_found, live_index} : snapshot_tail;
      head_mask <= live_found ? at_or_after : snapshot_tail_mask;
      head_copy <= ring_head;
      ring_tail <= ring_tail + (SLOT_WIDTH + 1)'(fill_valid);
    end
  end

  // pending count check, independent of the decode above and counted without truncation
  function automatic int grants_to(
    input logic [SLOT_WIDTH-1:0]            slot,
    input logic [BANKS-1:0]                 valid,
    input logic [BANKS-1:0][SLOT_WIDTH-1:0] target
  );
    logic [BANKS-1:0] hits;
    for (int bank = 0; bank < BANKS; bank++) begin
      hits[bank] = valid[bank] && target[bank] == slot;
    end
    return $countones(hits);
  endfunction

  for (genvar slot = 0; slot < SLOTS; slot++) begin : count_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || !$past(waiting[slot]) ||
      (int'(count[slot]) == int'($past(count[slot])) - grants_to(SLOT_WIDTH'(slot), $past(grant_valid), $past(grant_slot))));

    assert property (@(posedge clk) disable iff (!rst_n)
      waiting[slot] || (grants_to(SLOT_WIDTH'(slot), grant_valid, grant_slot) == 0));

    assert property (@(posedge clk) disable iff (!rst_n)
      !waiting[slot] || (grants_to(SLOT_WIDTH'(slot), grant_valid, grant_slot) <= int'(count[slot])));
  end

endmodule
