module txs_bank
  import txs_pkg::*;
  import txs_bank_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic                        app_valid,
  input  logic [KEY_WIDTH-1:0]        app_key,
  input  logic [BUCKET_WIDTH-1:0]     app_bucket,
  input  logic [SLOT_WIDTH-1:0]       app_slot,
  input  logic                        app_write,
  output logic                        app_credit,
  input  logic                        rel_valid,
  input  logic [KEY_WIDTH-1:0]        rel_key,
  input  logic [BUCKET_WIDTH-1:0]     rel_bucket,
  output logic                        rel_credit,
  output logic                        gnt_valid,
  output logic [SLOT_WIDTH-1:0]       gnt_slot,
  output logic                        rel_error,
  output logic                        swept,
  input  logic                        rb_in_valid,
  input  logic [LANE_TAG_WIDTH-1:0]   rb_in_tag,
  input  logic [LANE_WIDTH-1:0]       rb_in_data,
  output logic                        rb_out_valid,
  output logic [LANE_TAG_WIDTH-1:0]   rb_out_tag,
  output logic [LANE_WIDTH-1:0]       rb_out_data
);

  localparam int APPEND_WIDTH = KEY_WIDTH + BUCKET_WIDTH + SLOT_WIDTH + 1;
  localparam int RELEASE_WIDTH = KEY_WIDTH + BUCKET_WIDTH;

  // a bucket row holds exactly four ways, so any other value must fail elaboration,
  // which the negative replication count below does in every tool
  if (WAYS != 4) begin : g_ways_refused
    logic ways_not_four;
    assign ways_not_four = {(WAYS - WAYS - 1){1'b0}};
  end

  // queues
  logic append_in_flight;
  logic append_free;
  logic append_candidate_valid;
  logic [APPEND_WIDTH-1:0] append_candidate;
  logic release_in_flight;
  logic release_free;
  logic release_candidate_valid;
  logic [RELEASE_WIDTH-1:0] release_candidate;

  // issue and match registers
  logic sweeping;
  logic [6:0] sweep_row;
  logic hold;
  logic append_hold;
  logic [6:0] writer_bucket;
  logic bucket_read_enable;
  logic [6:0] bucket_read_address;
  logic match_valid;
  logic match_release;
  logic [63:0] match_key;
  logic [6:0] match_bucket;
  logic [6:0] match_slot;
  logic match_write;
  logic match_forward_update;
  logic match_forward_written;
  logic squash;

  // bucket macros
  logic [WAYS-1:0][63:0] key_read_data;
  logic [1:0][63:0] meta_read_data;
  way_meta_t [WAYS-1:0] read_meta;
  logic [WAYS-1:0] key_write_enable;
  logic meta_write_enable;
  logic [6:0] meta_write_address;
  way_meta_t [WAYS-1:0] meta_write_data;

  // update register and forwarding
  logic update_valid;
  logic update_release;
  logic [63:0] update_key;
  logic [6:0] update_bucket;
  logic [6:0] update_slot;
  logic update_write;
  way_meta_t [WAYS-1:0] update_row;
  logic [WAYS-1:0] update_match;
  logic [WAYS-1:0] update_free;
  logic update_hit;
  logic update_full;
  logic update_grant_list;
  logic pending_meta_write;
  way_meta_t [WAYS-1:0] pending_meta;
  logic [WAYS-1:0] pending_key_write;
  logic written_meta_valid;
  way_meta_t [WAYS-1:0] written_meta;
  logic [WAYS-1:0] written_key_write;
  logic [63:0] written_key;

  // node macros, free map and walk
  logic own_write_enable;
  logic [6:0] own_write_address;
  logic [63:0] own_write_data;
  logic [63:0] own_write_mask;
  logic link_write_enable;
  logic [6:0] link_write_address;
  logic [63:0] link_write_data;
  logic [63:0] link_write_mask;
  logic node_read_enable;
  logic [6:0] node_read_address;
  logic [63:0] own_read_data;
  logic [63:0] link_read_data;
  logic node_take;
  logic [8:0] prefetch_node;
  logic walk_start;
  logic [WAYS-1:0] walk_start_way;
  logic [8:0] walk_start_head;
  logic [8:0] walk_start_tail;
  logic walk_active;
  logic walk_finish;
  logic [6:0] walk_bucket;
  way_meta_t [WAYS-1:0] walk_row;
  logic walk_grant;
  logic [6:0] walk_slot;
  logic free_valid;
  logic [8:0] free_node;

  assign scan_out = '0;

  // request queues
  assign append_in_flight = match_valid & ~match_release;
  assign release_in_flight = match_valid & match_release;

  txs_bank_queue #(
    .WIDTH (APPEND_WIDTH),
    .DEPTH (APP_QUEUE_DEPTH)
  ) u_append_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (app_valid),
    .push_data       ({app_key, app_bucket, app_slot, app_write}),
    .in_flight       (append_in_flight),
    .free            (append_free),
    .candidate_valid (append_candidate_valid),
    .candidate_data  (append_candidate),
    .credit          (app_credit)
  );

  txs_bank_queue #(
    .WIDTH (RELEASE_WIDTH),
    .DEPTH (REL_QUEUE_DEPTH)
  ) u_release_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (rel_valid),
    .push_data       ({rel_key, rel_bucket}),
    .in_flight       (release_in_flight),
    .free            (release_free),
    .candidate_valid (release_candidate_valid),
    .candidate_data  (release_candidate),
    .credit          (rel_credit)
  );

  txs_bank_sweep u_sweep (
    .clk      (clk),
    .rst_n    (rst_n),
    .sweeping (sweeping),
    .row      (sweep_row),
    .swept    (swept)
  );

  // issue stage
  txs_bank_issue u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .swept                 (swept),
    .hold                  (hold),
    .append_hold           (append_hold),
    .release_valid         (release_candidate_valid),
    .release_key           (release_candidate[RELEASE_WIDTH-1 -: KEY_WIDTH]),
    .release_bucket        (release_candidate[BUCKET_WIDTH-1:0]),
    .append_valid          (append_candidate_valid),
    .append_key            (append_candidate[APPEND_WIDTH-1 -: KEY_WIDTH]),
    .append_bucket         (append_candidate[SLOT_WIDTH+1 +: BUCKET_WIDTH]),
    .append_slot           (append_candidate[1 +: SLOT_WIDTH]),
    .append_write          (append_candidate[0]),
    .writer_bucket         (writer_bucket),
    .read_enable           (bucket_read_enable),
    .read_address          (bucket_read_address),
    .match_valid           (match_valid),
    .match_release         (match_release),
    .match_key             (match_key),
    .match_bucket          (match_bucket),
    .match_slot            (match_slot),
    .match_write           (match_write),
    .match_forward_update  (match_forward_update),
    .match_forward_written (match_forward_written)
  );

  // bucket macros: four keys, two metadata
  for (genvar way = 0; way < WAYS; way++) begin : g_key
    txs_sram_128x64 u_key (
      .clk           (clk),
      .read_enable   (bucket_read_enable),
      .read_address  (bucket_read_address),
      .read_data     (key_read_data[way]),
      .write_enable  (key_write_enable[way]),
      .write_address (update_bucket),
      .write_data    (update_key),
      .write_mask    ({64{1'b1}})
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_meta
    txs_sram_128x64 u_meta (
      .clk           (clk),
      .read_enable   (bucket_read_enable),
      .read_address  (bucket_read_address),
      .read_data     (meta_read_data[half]),
      .write_enable  (meta_write_enable),
      .write_address (meta_write_address),
      .write_data    ({meta_write_data[2 * half + 1], meta_write_data[2 * half]}),
      .write_mask    ({64{1'b1}})
    );

    assign read_meta[2 * half] = meta_read_data[half][31:0];
    assign read_meta[2 * half + 1] = meta_read_data[half][63:32];
  end

  // match stage
  txs_bank_match #(
    .WAYS (WAYS)
  ) u_match (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .match_valid           (match_valid),
    .match_release         (match_release),
    .match_key             (match_key),
    .match_bucket          (match_bucket),
    .match_slot            (match_slot),
    .match_write           (match_write),
    .match_forward_update  (match_forward_update),
    .match_forward_written (match_forward_written),
    .squash                (squash),
    .read_key              (key_read_data),
    .read_meta             (read_meta),
    .pending_meta_write    (pending_meta_write),
    .pending_meta          (pending_meta),
    .pending_key_write     (pending_key_write),
    .pending_key           (update_key),
    .written_meta_valid    (written_meta_valid),
    .written_meta          (written_meta),
    .written_key_write     (written_key_write),
    .written_key           (written_key),
    .release_free          (release_free),
    .append_free           (append_free),
    .update_valid          (update_valid),
    .update_release        (update_release),
    .update_key            (update_key),
    .update_bucket         (update_bucket),
    .update_slot           (update_slot),
    .update_write          (update_write),
    .update_row            (update_row),
    .update_match          (update_match),
    .update_free           (update_free),
    .update_hit            (update_hit),
    .update_full           (update_full),
    .update_grant_list     (update_grant_list)
  );

  // update stage
  txs_bank_update #(
    .WAYS (WAYS)
  ) u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .update_valid       (update_valid),
    .update_release     (update_release),
    .update_key         (update_key),
    .update_bucket      (update_bucket),
    .update_slot        (update_slot),
    .update_write       (update_write),
    .update_row         (update_row),
    .update_match       (update_match),
    .update_free        (update_free),
    .update_hit         (update_hit),
    .update_full        (update_full),
    .update_grant_list  (update_grant_list),
    .match_release      (match_release),
    .prefetch_node      (prefetch_node),
    .walk_active        (walk_active),
    .walk_end           (walk_finish),
    .walk_bucket        (walk_bucket),
    .walk_row           (walk_row),
    .walk_grant         (walk_grant),
    .walk_slot          (walk_slot),
    .sweeping           (sweeping),
    .sweep_row          (sweep_row),
    .squash             (squash),
    .hold               (hold),
    .append_hold        (append_hold),
    .writer_bucket      (writer_bucket),
    .pending_meta_write (pending_meta_write),
    .pending_meta       (pending_meta),
    .pending_key_write  (pending_key_write),
    .written_meta_valid (written_meta_valid),
    .written_meta       (written_meta),
    .written_key_write  (written_key_write),
    .written_key        (written_key),
    .meta_write_enable  (meta_write_enable),
    .meta_write_address (meta_write_address),
    .meta_write_data    (meta_write_data),
    .key_write_enable   (key_write_enable),
    .own_write_enable   (own_write_enable),
    .own_write_address  (own_write_address),
    .own_write_data     (own_write_data),
    .own_write_mask     (own_write_mask),
    .link_write_enable  (link_write_enable),
    .link_write_address (link_write_address),
    .link_write_data    (link_write_data),
    .link_write_mask    (link_write_mask),
    .node_take          (node_take),
    .walk_start         (walk_start),
    .walk_start_way     (walk_start_way),
    .walk_start_head    (walk_start_head),
    .walk_start_tail    (walk_start_tail),
    .grant_valid        (gnt_valid),
    .grant_slot         (gnt_slot),
    .release_error      (rel_error)
  );

  // reader walk and node macros
  txs_bank_walk #(
    .WAYS (WAYS)
  ) u_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (walk_start),
    .start_bucket      (update_bucket),
    .start_way         (walk_start_way),
    .start_row         (update_row),
    .start_head        (walk_start_head),
    .start_tail        (walk_start_tail),
    .own_read_data     (own_read_data),
    .link_read_data    (link_read_data),
    .node_read_enable  (node_read_enable),
    .node_read_address (node_read_address),
    .active            (walk_active),
    .finish            (walk_finish),
    .bucket            (walk_bucket),
    .finish_row        (walk_row),
    .grant             (walk_grant),
    .grant_slot        (walk_slot),
    .free_valid        (free_valid),
    .free_node         (free_node)
  );

  txs_sram_128x64 u_own (
    .clk           (clk),
    .read_enable   (node_read_enable),
    .read_address  (node_read_address),
    .read_data     (own_read_data),
    .write_enable  (own_write_enable),
    .write_address (own_write_address),
    .write_data    (own_write_data),
    .write_mask    (own_write_mask)
  );

  txs_sram_128x64 u_link (
    .clk           (clk),
    .read_enable   (node_read_enable),
    .read_address  (node_read_address),
    .read_data     (link_read_data),
    .write_enable  (link_write_enable),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask)
  );

  txs_bank_free_map #(
    .NODES      (NODES),
    .NODE_WIDTH (NODE_WIDTH)
  ) u_free_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (node_take),
    .free_valid     (free_valid),
    .free_node      (free_node),
    .prefetch_node  (prefetch_node)
  );

  // record bus lane
  txs_bank_record_lane #(
    .TAG_WIDTH  (LANE_TAG_WIDTH),
    .DATA_WIDTH (LANE_WIDTH)
  ) u_record_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (rb_in_valid),
    .in_tag    (rb_in_tag),
    .in_data   (rb_in_data),
    .out_valid (rb_out_valid),
    .out_tag   (rb_out_tag),
    .out_data  (rb_out_data)
  );

endmodule
