module txs_bank_match
  import txs_bank_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   match_valid,
  input  logic                   match_release,
  input  logic [63:0]            match_key,
  input  logic [6:0]             match_bucket,
  input  logic [6:0]             match_slot,
  input  logic                   match_write,
  input  logic                   match_forward_update,
  input  logic                   match_forward_written,
  input  logic                   squash,
  input  logic [WAYS-1:0][63:0]  read_key,
  input  way_meta_t [WAYS-1:0]   read_meta,
  input  logic                   pending_meta_write,
  input  way_meta_t [WAYS-1:0]   pending_meta,
  input  logic [WAYS-1:0]        pending_key_write,
  input  logic [63:0]            pending_key,
  input  logic                   written_meta_valid,
  input  way_meta_t [WAYS-1:0]   written_meta,
  input  logic [WAYS-1:0]        written_key_write,
  input  logic [63:0]            written_key,
  output logic                   release_free,
  output logic                   append_free,
  output logic                   update_valid,
  output logic                   update_release,
  output logic [63:0]            update_key,
  output logic [6:0]             update_bucket,
  output logic [6:0]             update_slot,
  output logic                   update_write,
  output way_meta_t [WAYS-1:0]   update_row,
  output logic [WAYS-1:0]        update_match,
  output logic [WAYS-1:0]        update_free,
  output logic                   update_hit,
  output logic                   update_full,
  output logic                   update_grant_list
);

  logic meta_from_pending;
  logic meta_from_written;
  way_meta_t [WAYS-1:0] forward_meta;
  way_meta_t [WAYS-1:0] meta;
  logic [WAYS-1:0] key_from_pending;
  logic [WAYS-1:0] key_from_written;
  logic [WAYS-1:0][63:0] forward_key;
  logic [WAYS-1:0][63:0] key;
  logic [WAYS-1:0] equal;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] last_holder;
  logic hit;
  logic full;
  logic grant_list;
  logic pass;

  // forwarding selects come from registers only
  assign meta_from_pending = match_forward_update & pending_meta_write;
  assign meta_from_written = match_forward_written & written_meta_valid;
  assign forward_meta = meta_from_pending ? pending_meta : written_meta;
  assign meta = (meta_from_pending | meta_from_written) ? forward_meta : read_meta;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      key_from_pending[way] = match_forward_update & pending_key_write[way];
      key_from_written[way] = match_forward_written & written_key_write[way];
      forward_key[way] = key_from_pending[way] ? pending_key : written_key;
      key[way] = (key_from_pending[way] | key_from_written[way]) ? forward_key[way] : read_key[way];
    end
  end

  // masked match with first-responder select
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      equal[way] = meta[way].valid & (key[way] == match_key);
      empty[way] = ~meta[way].valid;
      last_holder[way] = (meta[way].count == 8'd1) & meta[way].waiter;
    end
    match = '0;
    free = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (equal[way]) begin
        match = '0;
        match[way] = 1'b1;
      end
      if (empty[way]) begin
        free = '0;
        free[way] = 1'b1;
      end
    end
  end

  assign hit = |equal;
  assign full = ~match_release & ~hit & ~(|empty);
  assign grant_list = match_release & (|(match & last_holder));

  // an entry leaves its queue when its operation passes unsquashed
  assign pass = match_valid & ~squash;
  assign release_free = pass & match_release;
  assign append_free = pass & ~match_release & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pass;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      update_release <= match_release;
      update_key <= match_key;
      update_bucket <= match_bucket;
      update_slot <= match_slot;
      update_write <= match_write;
      update_row <= meta;
      update_match <= match;
      update_free <= free;
      update_hit <= hit;
      update_full <= full;
      update_grant_list <= grant_list;
    end
  end

endmodule
