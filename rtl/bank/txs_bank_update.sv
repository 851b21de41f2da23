module txs_bank_update
  import txs_bank_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   update_valid,
  input  logic                   update_release,
  input  logic [63:0]            update_key,
  input  logic [6:0]             update_bucket,
  input  logic [6:0]             update_slot,
  input  logic                   update_write,
  input  way_meta_t [WAYS-1:0]   update_row,
  input  logic [WAYS-1:0]        update_match,
  input  logic [WAYS-1:0]        update_free,
  input  logic                   update_hit,
  input  logic                   update_full,
  input  logic                   update_grant_list,
  input  logic                   match_release,
  input  logic [8:0]             prefetch_node,
  input  logic                   walk_active,
  input  logic                   walk_end,
  input  logic [6:0]             walk_bucket,
  input  way_meta_t [WAYS-1:0]   walk_row,
  input  logic                   walk_grant,
  input  logic [6:0]             walk_slot,
  input  logic                   sweeping,
  input  logic [6:0]             sweep_row,
  output logic                   squash,
  output logic                   hold,
  output logic                   append_hold,
  output logic [6:0]             writer_bucket,
  output logic                   pending_meta_write,
  output way_meta_t [WAYS-1:0]   pending_meta,
  output logic [WAYS-1:0]        pending_key_write,
  output logic                   written_meta_valid,
  output way_meta_t [WAYS-1:0]   written_meta,
  output logic [WAYS-1:0]        written_key_write,
  output logic [63:0]            written_key,
  output logic                   meta_write_enable,
  output logic [6:0]             meta_write_address,
  output way_meta_t [WAYS-1:0]   meta_write_data,
  output logic [WAYS-1:0]        key_write_enable,
  output logic                   own_write_enable,
  output logic [6:0]             own_write_address,
  output logic [63:0]            own_write_data,
  output logic [63:0]            own_write_mask,
  output logic                   link_write_enable,
  output logic [6:0]             link_write_address,
  output logic [63:0]            link_write_data,
  output logic [63:0]            link_write_mask,
  output logic                   node_take,
  output logic                   walk_start,
  output logic [WAYS-1:0]        walk_start_way,
  output logic [8:0]             walk_start_head,
  output logic [8:0]             walk_start_tail,
  output logic                   grant_valid,
  output logic [6:0]             grant_slot,
  output logic                   release_error
);

  logic [WAYS-1:0] way;
  way_meta_t selected;
  way_meta_t changed;
  logic appends;
  logic releases;
  logic allocate;
  logic share;
  logic link;
  logic grant_now;
  logic count_zero;
  logic count_one;
  logic reduce;
  logic frees;
  logic error;
  logic unblock;
  logic append_blocked;
  logic [6:0] blocked_bucket;
  own_entry_t own_entry;
  link_entry_t link_entry;

  assign appends = update_valid & ~update_release;
  assign releases = update_valid & update_release;
  assign way = update_hit ? update_match : update_free;

  always_comb begin
    selected = '0;
    for (int index = 0; index < WAYS; index++) begin
      selected = selected | (update_row[index] & {32{way[index]}});
    end
  end

  // append outcomes
  assign allocate = ~update_hit & ~update_full;
  assign share = update_hit & ~update_write & ~selected.write & ~selected.waiter;
  assign link = update_hit & ~share;
  assign grant_now = allocate | share;

  // release outcomes
  assign count_zero = selected.count == 8'd0;
  assign count_one = selected.count == 8'd1;
  assign reduce = update_hit & ~count_zero & ~count_one;
  assign frees = update_hit & count_one & ~selected.waiter;
  assign error = ~update_hit | count_zero;

  always_comb begin
    changed = selected;
    if (update_release) begin
      changed.count = selected.count - 8'd1;
      if (frees) begin
        changed = '0;
      end
    end else if (allocate) begin
      changed = '0;
      changed.valid = 1'b1;
      changed.write = update_write;
      changed.count = 8'd1;
    end else if (share) begin
      changed.count = selected.count + 8'd1;
    end else begin
      changed.waiter = 1'b1;
      changed.tail = prefetch_node;
      if (!selected.waiter) begin
        changed.head = prefetch_node;
      end
    end
  end

  // row written at the next edge, also forwarded to the match stage
  assign pending_meta_write = (appends & ~update_full) | (releases & (reduce | frees));
  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      pending_meta[index] = way[index] ? changed : update_row[index];
    end
  end
  assign pending_key_write = {WAYS{appends & allocate}} & way;

  // squash and hold
  assign squash = update_valid & (update_grant_list | (update_full & ~match_release));
  assign hold = (update_valid & update_grant_list) | (walk_active & ~walk_end);
  assign append_hold = append_blocked | (appends & update_full);
  assign writer_bucket = walk_active ? walk_bucket : update_bucket;

  // full bucket
  assign unblock = releases & frees & (update_bucket == blocked_bucket);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_blocked <= 1'b0;
    end else begin
      append_blocked <= (appends & update_full) | (append_blocked & ~unblock);
    end
  end

  always_ff @(posedge clk) begin
    if (appends & update_full) begin
      blocked_bucket <= update_bucket;
    end
  end

  // bucket macro writes
  assign meta_write_enable = sweeping | walk_end | pending_meta_write;
  assign key_write_enable = pending_key_write;

  always_comb begin
    if (sweeping) begin
      meta_write_address = sweep_row;
      meta_write_data = '0;
    end else if (walk_end) begin
      meta_write_address = walk_bucket;
      meta_write_data = walk_row;
    end else begin
      meta_write_address = update_bucket;
      meta_write_data = pending_meta;
    end
  end

  // last bucket write, forwarded to the operation that reads it at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_meta_valid <= 1'b0;
      written_key_write <= '0;
    end else begin
      written_meta_valid <= walk_end | pending_meta_write;
      written_key_write <= pending_key_write;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_end | pending_meta_write) begin
      written_meta <= walk_end ? walk_row : pending_meta;
      written_key <= update_key;
    end
  end

  // node writes of an append linked at the tail
  assign node_take = appends & link;
  always_comb begin
    own_entry = '0;
    own_entry.write = update_write;
    own_entry.slot = update_slot;
    link_entry = '0;
    link_entry.next_write = update_write;
    link_entry.next = prefetch_node;
  end

  assign own_write_enable = node_take;
  assign own_write_address = prefetch_node[8:2];
  assign own_write_data = {4{own_entry}};
  assign own_write_mask = {48'd0, 16'hffff} << (prefetch_node[1:0] * 16);

  assign link_write_enable = node_take & selected.waiter;
  assign link_write_address = selected.tail[8:2];
  assign link_write_data = {4{link_entry}};
  assign link_write_mask = {48'd0, 16'hffff} << (selected.tail[1:0] * 16);

  // granting release starts the walk
  assign walk_start = releases & update_grant_list;
  assign walk_start_way = way;
  assign walk_start_head = selected.head;
  assign walk_start_tail = selected.tail;

  // grant and error ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      release_error <= 1'b0;
    end else begin
      grant_valid <= walk_grant | (appends & grant_now);
      release_error <= releases & error;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_grant | (appends & grant_now)) begin
      grant_slot <= walk_grant ? walk_slot : update_slot;
    end
  end

endmodule
