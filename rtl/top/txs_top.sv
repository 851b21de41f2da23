module txs_top
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                      ing_valid,
  output logic                      ing_ready,
  input  logic [TAG_WIDTH-1:0]      ing_tag,
  input  logic [KEYS-1:0]           ing_key_valid,
  input  logic [KEYS-1:0]           ing_key_write,
  input  logic [KEYS*KEY_WIDTH-1:0] ing_key,

  input  logic                          rb_in_valid,
  input  logic [2*LANE_TAG_WIDTH-1:0]   rb_in_tag,
  input  logic [2*LANE_WIDTH-1:0]       rb_in_data,
  output logic                          rb_out_valid,
  output logic [2*LANE_TAG_WIDTH-1:0]   rb_out_tag,
  output logic [2*LANE_WIDTH-1:0]       rb_out_data,

  output logic                  dsp_valid,
  input  logic                  dsp_ready,
  output logic [SLOT_WIDTH-1:0] dsp_slot,
  output logic                  dsp_gen,
  output logic [TAG_WIDTH-1:0]  dsp_tag,

  input  logic                      cmp_valid,
  output logic                      cmp_ready,
  input  logic [SLOT_WIDTH-1:0]     cmp_slot,
  input  logic                      cmp_gen,
  input  logic [KEYS-1:0]           cmp_key_valid,
  input  logic [1:0]                cmp_status,
  input  logic [KEYS*KEY_WIDTH-1:0] cmp_key,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  // resets, each brought into every clock that needs it
  // the engine reset, one copy for each block that it resets, so that no single register's fanout crosses the
  // die: ingress, window, dispatch, completion, the eight bank stops, configuration engine, register file and the
  // four record-bus edges
  localparam int RESET_INGRESS = 0;
  localparam int RESET_WINDOW = 1;
  localparam int RESET_DISPATCH = 2;
  localparam int RESET_COMPLETION = 3;
  localparam int RESET_STOP = 4;
  localparam int RESET_CONFIG = RESET_STOP + BANKS;
  localparam int RESET_REGISTERS = RESET_CONFIG + 1;
  localparam int RESET_UPPER_WEST = RESET_REGISTERS + 1;
  localparam int RESET_LOWER_WEST = RESET_UPPER_WEST + 1;
  localparam int RESET_UPPER_EAST = RESET_LOWER_WEST + 1;
  localparam int RESET_LOWER_EAST = RESET_UPPER_EAST + 1;
  localparam int RESET_COPIES = RESET_LOWER_EAST + 1;
  logic [RESET_COPIES-1:0] engine_rst_n;
  logic config_rst_engine_n;
  logic config_rst_n;
  logic engine_rst_config_n;

  txs_reset_sync #(
    .COPIES(RESET_COPIES)
  ) engine_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(engine_rst_n)
  );

  txs_reset_sync config_reset_engine_sync (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(config_rst_engine_n)
  );

  txs_reset_sync config_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(config_rst_n)
  );

  txs_reset_sync engine_reset_config_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(engine_rst_config_n)
  );

  // spine signals
  logic                          ingress_enable;
  logic                          dispatch_enable;
  logic                          banks_ready;
  logic                          transaction_accepted;
  logic                          dispatch_transferred;
  logic                          completion_commit;
  logic                          completion_abort;
  logic                          completion_fault;
  logic                          completion_rejected;
  logic [SLOT_WIDTH:0]           ring_tail;
  logic [SLOTS-1:0]              head_mask;
  logic [SLOT_WIDTH:0]           head_copy;
  logic                          write_valid;
  logic [TAG_WIDTH-1:0]          write_tag;
  logic [KEYS-1:0]               write_mask;
  logic [SLOTS-1:0]              slot_ready;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_tag;
  logic [SLOTS-1:0]              slot_dispatched;
  logic [SLOTS-1:0][KEYS-1:0]    slot_mask;
  logic [SLOTS-1:0]              slot_generation;
  logic                          dispatch_load;
  logic [SLOTS-1:0]              dispatch_select;
  logic                          retire_valid;
  logic [SLOT_WIDTH-1:0]         retire_slot;
  logic                          ingress_ready;
  logic                          completion_ready;
  logic                          dispatch_valid;
  logic                          west_rst_n;
  logic                          east_rst_n;

  logic [KEYS-1:0]                   append_valid;
  logic [KEYS-1:0][BANK_WIDTH-1:0]   append_bank;
  logic [KEYS-1:0][KEY_WIDTH-1:0]    append_key;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] append_bucket;
  logic [KEYS-1:0]                   append_write;
  logic [SLOT_WIDTH-1:0]             append_slot;
  logic [KEYS-1:0]                   release_valid;
  logic [KEYS-1:0][BANK_WIDTH-1:0]   release_bank;
  logic [KEYS-1:0][KEY_WIDTH-1:0]    release_key;
  logic [KEYS-1:0][BUCKET_WIDTH-1:0] release_bucket;

  // bank ports
  logic [BANKS-1:0]                    bank_rst_n;
  logic [BANKS-1:0]                    app_valid;
  logic [BANKS-1:0][KEY_WIDTH-1:0]     app_key;
  logic [BANKS-1:0][BUCKET_WIDTH-1:0]  app_bucket;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]    app_slot;
  logic [BANKS-1:0]                    app_write;
  logic [BANKS-1:0]                    app_credit;
  logic [BANKS-1:0]                    rel_valid;
  logic [BANKS-1:0][KEY_WIDTH-1:0]     rel_key;
  logic [BANKS-1:0][BUCKET_WIDTH-1:0]  rel_bucket;
  logic [BANKS-1:0]                    rel_credit;
  logic [BANKS-1:0]                    gnt_valid;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]    gnt_slot;
  logic [BANKS-1:0]                    rel_error;
  logic [BANKS-1:0]                    swept;
  logic [BANKS-1:0]                    record_valid;
  logic [BANKS-1:0][LANE_TAG_WIDTH-1:0] record_tag;
  logic [BANKS-1:0][LANE_WIDTH-1:0]    record_data;

  // west: ingress
  txs_ingress ingress (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_INGRESS]),
    .test_mode(test_mode),
    .port_rst_n(rst_n),
    .gate_rst_n(west_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ingress_ready),
    .ing_tag(ing_tag),
    .ing_key_valid(ing_key_valid),
    .ing_key_write(ing_key_write),
    .ing_key(ing_key),
    .ingress_enable(ingress_enable),
    .banks_ready(banks_ready),
    .ring_head(head_copy),
    .transaction_accepted(transaction_accepted),
    .write_valid(write_valid),
    .write_tag(write_tag),
    .write_mask(write_mask),
    .append_valid(append_valid),
    .append_bank(append_bank),
    .append_key(append_key),
    .append_bucket(append_bucket),
    .append_write(append_write),
    .append_slot(append_slot),
    .append_credit(app_credit)
  );

  // east: window, dispatch and completion
  txs_window window (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_WINDOW]),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_tag(write_tag),
    .write_mask(write_mask),
    .gnt_valid(gnt_valid),
    .gnt_slot(gnt_slot),
    .slot_ready(slot_ready),
    .slot_tag(slot_tag),
    .dispatch_load(dispatch_load),
    .dispatch_select(dispatch_select),
    .slot_dispatched(slot_dispatched),
    .slot_mask(slot_mask),
    .slot_generation(slot_generation),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .head_mask(head_mask),
    .head_copy(head_copy),
    .ring_tail(ring_tail)
  );

  txs_dispatch dispatch (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_DISPATCH]),
    .test_mode(test_mode),
    .port_rst_n(rst_n),
    .gate_rst_n(east_rst_n),
    .dispatch_enable(dispatch_enable),
    .slot_ready(slot_ready),
    .slot_tag(slot_tag),
    .slot_generation(slot_generation),
    .head_mask(head_mask),
    .dispatch_load(dispatch_load),
    .dispatch_select(dispatch_select),
    .dsp_valid(dispatch_valid),
    .dsp_ready(dsp_ready),
    .dsp_slot(dsp_slot),
    .dsp_gen(dsp_gen),
    .dsp_tag(dsp_tag),
    .dispatch_transferred(dispatch_transferred)
  );

  txs_completion completion (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_COMPLETION]),
    .test_mode(test_mode),
    .cmp_valid(cmp_valid),
    .cmp_ready(completion_ready),
    .cmp_slot(cmp_slot),
    .cmp_gen(cmp_gen),
    .cmp_key_valid(cmp_key_valid),
    .cmp_status(cmp_status),
    .cmp_key(cmp_key),
    .banks_ready(banks_ready),
    .slot_dispatched(slot_dispatched),
    .slot_mask(slot_mask),
    .slot_generation(slot_generation),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .release_key(release_key),
    .release_bucket(release_bucket),
    .release_credit(rel_credit),
    .completion_commit(completion_commit),
    .completion_abort(completion_abort),
    .completion_fault(completion_fault),
    .completion_rejected(completion_rejected)
  );

  // bank stops
  for (genvar bank = 0; bank < BANKS; bank++) begin : stop
    txs_bank_stop #(
      .BANK(bank)
    ) bank_stop (
      .clk(clk),
      .rst_n(engine_rst_n[RESET_STOP + bank]),
      .append_valid(append_valid),
      .append_bank(append_bank),
      .append_key(append_key),
      .append_bucket(append_bucket),
      .append_write(append_write),
      .append_slot(append_slot),
      .release_valid(release_valid),
      .release_bank(release_bank),
      .release_key(release_key),
      .release_bucket(release_bucket),
      .bank_rst_n(bank_rst_n[bank]),
      .app_valid(app_valid[bank]),
      .app_key(app_key[bank]),
      .app_bucket(app_bucket[bank]),
      .app_slot(app_slot[bank]),
      .app_write(app_write[bank]),
      .rel_valid(rel_valid[bank]),
      .rel_key(rel_key[bank]),
      .rel_bucket(rel_bucket[bank])
    );
  end

  // configuration
  logic        config_access;
  logic [31:0] config_read_data;
  logic [31:0] config_read_data_held;
  logic        config_acknowledge;
  logic        config_ack;

  txs_config_engine config_engine (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_CONFIG]),
    .config_rst_n(config_rst_engine_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .access(config_access),
    .read_data(config_read_data),
    .read_data_held(config_read_data_held),
    .acknowledge(config_acknowledge)
  );

  txs_config_port config_port (
    .cfg_clk(cfg_clk),
    .config_rst_n(config_rst_n),
    .engine_rst_n(engine_rst_config_n),
    .acknowledge(config_acknowledge),
    .read_data_held(config_read_data_held),
    .cfg_ack(config_ack),
    .cfg_rdata(cfg_rdata)
  );

  txs_register_file register_file (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_REGISTERS]),
    .access(config_access),
    .write(cfg_write),
    .address(cfg_addr),
    .write_data(cfg_wdata),
    .read_data(config_read_data),
    .transaction_accepted(transaction_accepted),
    .dispatch_transferred(dispatch_transferred),
    .completion_commit(completion_commit),
    .completion_abort(completion_abort),
    .completion_fault(completion_fault),
    .completion_rejected(completion_rejected),
    .rel_error(rel_error),
    .ring_head(head_copy),
    .ring_tail(ring_tail),
    .dispatch_valid(dispatch_valid),
    .swept(swept),
    .ingress_enable(ingress_enable),
    .dispatch_enable(dispatch_enable),
    .banks_ready(banks_ready)
  );

  // record bus edges: upper row carries data[255:0], lower row data[511:256]
  logic                      upper_west_valid;
  logic [LANE_TAG_WIDTH-1:0] upper_west_tag;
  logic [LANE_WIDTH-1:0]     upper_west_data;
  logic                      lower_west_valid;
  logic [LANE_TAG_WIDTH-1:0] lower_west_tag;
  logic [LANE_WIDTH-1:0]     lower_west_data;
  logic                      upper_east_valid;
  logic                      lower_east_valid;

  txs_record_edge upper_west (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_UPPER_WEST]),
    .test_mode(test_mode),
    .in_valid(rb_in_valid),
    .in_tag(rb_in_tag[LANE_TAG_WIDTH-1:0]),
    .in_data(rb_in_data[LANE_WIDTH-1:0]),
    .out_valid(upper_west_valid),
    .out_tag(upper_west_tag),
    .out_data(upper_west_data)
  );

  txs_record_edge lower_west (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_LOWER_WEST]),
    .test_mode(test_mode),
    .in_valid(rb_in_valid),
    .in_tag(rb_in_tag[2*LANE_TAG_WIDTH-1:LANE_TAG_WIDTH]),
    .in_data(rb_in_data[2*LANE_WIDTH-1:LANE_WIDTH]),
    .out_valid(lower_west_valid),
    .out_tag(lower_west_tag),
    .out_data(lower_west_data)
  );

  txs_record_edge upper_east (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_UPPER_EAST]),
    .test_mode(test_mode),
    .in_valid(record_valid[7]),
    .in_tag(record_tag[7]),
    .in_data(record_data[7]),
    .out_valid(upper_east_valid),
    .out_tag(rb_out_tag[LANE_TAG_WIDTH-1:0]),
    .out_data(rb_out_data[LANE_WIDTH-1:0])
  );

  txs_record_edge lower_east (
    .clk(clk),
    .rst_n(engine_rst_n[RESET_LOWER_EAST]),
    .test_mode(test_mode),
    .in_valid(record_valid[3]),
    .in_tag(record_tag[3]),
    .in_data(record_data[3]),
    .out_valid(lower_east_valid),
    .out_tag(rb_out_tag[2*LANE_TAG_WIDTH-1:LANE_TAG_WIDTH]),
    .out_data(rb_out_data[2*LANE_WIDTH-1:LANE_WIDTH])
  );

  // banks: lower row u_bank_0 to u_bank_3 and upper row u_bank_4 to u_bank_7, west to east
  txs_bank u_bank_0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .app_valid(app_valid[0]),
    .app_key(app_key[0]),
    .app_bucket(app_bucket[0]),
    .app_slot(app_slot[0]),
    .app_write(app_write[0]),
    .app_credit(app_credit[0]),
    .rel_valid(rel_valid[0]),
    .rel_key(rel_key[0]),
    .rel_bucket(rel_bucket[0]),
    .rel_credit(rel_credit[0]),
    .gnt_valid(gnt_valid[0]),
    .gnt_slot(gnt_slot[0]),
    .rel_error(rel_error[0]),
    .swept(swept[0]),
    .rb_in_valid(lower_west_valid),
    .rb_in_tag(lower_west_tag),
    .rb_in_data(lower_west_data),
    .rb_out_valid(record_valid[0]),
    .rb_out_tag(record_tag[0]),
    .rb_out_data(record_data[0])
  );

  txs_bank u_bank_1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .app_valid(app_valid[1]),
    .app_key(app_key[1]),
    .app_bucket(app_bucket[1]),
    .app_slot(app_slot[1]),
    .app_write(app_write[1]),
    .app_credit(app_credit[1]),
    .rel_valid(rel_valid[1]),
    .rel_key(rel_key[1]),
    .rel_bucket(rel_bucket[1]),
    .rel_credit(rel_credit[1]),
    .gnt_valid(gnt_valid[1]),
    .gnt_slot(gnt_slot[1]),
    .rel_error(rel_error[1]),
    .swept(swept[1]),
    .rb_in_valid(record_valid[0]),
    .rb_in_tag(record_tag[0]),
    .rb_in_data(record_data[0]),
    .rb_out_valid(record_valid[1]),
    .rb_out_tag(record_tag[1]),
    .rb_out_data(record_data[1])
  );

  txs_bank u_bank_2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .app_valid(app_valid[2]),
    .app_key(app_key[2]),
    .app_bucket(app_bucket[2]),
    .app_slot(app_slot[2]),
    .app_write(app_write[2]),
    .app_credit(app_credit[2]),
    .rel_valid(rel_valid[2]),
    .rel_key(rel_key[2]),
    .rel_bucket(rel_bucket[2]),
    .rel_credit(rel_credit[2]),
    .gnt_valid(gnt_valid[2]),
    .gnt_slot(gnt_slot[2]),
    .rel_error(rel_error[2]),
    .swept(swept[2]),
    .rb_in_valid(record_valid[1]),
    .rb_in_tag(record_tag[1]),
    .rb_in_data(record_data[1]),
    .rb_out_valid(record_valid[2]),
    .rb_out_tag(record_tag[2]),
    .rb_out_data(record_data[2])
  );

  txs_bank u_bank_3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .app_valid(app_valid[3]),
    .app_key(app_key[3]),
    .app_bucket(app_bucket[3]),
    .app_slot(app_slot[3]),
    .app_write(app_write[3]),
    .app_credit(app_credit[3]),
    .rel_valid(rel_valid[3]),
    .rel_key(rel_key[3]),
    .rel_bucket(rel_bucket[3]),
    .rel_credit(rel_credit[3]),
    .gnt_valid(gnt_valid[3]),
    .gnt_slot(gnt_slot[3]),
    .rel_error(rel_error[3]),
    .swept(swept[3]),
    .rb_in_valid(record_valid[2]),
    .rb_in_tag(record_tag[2]),
    .rb_in_data(record_data[2]),
    .rb_out_valid(record_valid[3]),
    .rb_out_tag(record_tag[3]),
    .rb_out_data(record_data[3])
  );

  txs_bank u_bank_4 (
    .clk(clk),
    .rst_n(bank_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .app_valid(app_valid[4]),
    .app_key(app_key[4]),
    .app_bucket(app_bucket[4]),
    .app_slot(app_slot[4]),
    .app_write(app_write[4]),
    .app_credit(app_credit[4]),
    .rel_valid(rel_valid[4]),
    .rel_key(rel_key[4]),
    .rel_bucket(rel_bucket[4]),
    .rel_credit(rel_credit[4]),
    .gnt_valid(gnt_valid[4]),
    .gnt_slot(gnt_slot[4]),
    .rel_error(rel_error[4]),
    .swept(swept[4]),
    .rb_in_valid(upper_west_valid),
    .rb_in_tag(upper_west_tag),
    .rb_in_data(upper_west_data),
    .rb_out_valid(record_valid[4]),
    .rb_out_tag(record_tag[4]),
    .rb_out_data(record_data[4])
  );

  txs_bank u_bank_5 (
    .clk(clk),
    .rst_n(bank_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .app_valid(app_valid[5]),
    .app_key(app_key[5]),
    .app_bucket(app_bucket[5]),
    .app_slot(app_slot[5]),
    .app_write(app_write[5]),
    .app_credit(app_credit[5]),
    .rel_valid(rel_valid[5]),
    .rel_key(rel_key[5]),
    .rel_bucket(rel_bucket[5]),
    .rel_credit(rel_credit[5]),
    .gnt_valid(gnt_valid[5]),
    .gnt_slot(gnt_slot[5]),
    .rel_error(rel_error[5]),
    .swept(swept[5]),
    .rb_in_valid(record_valid[4]),
    .rb_in_tag(record_tag[4]),
    .rb_in_data(record_data[4]),
    .rb_out_valid(record_valid[5]),
    .rb_out_tag(record_tag[5]),
    .rb_out_data(record_data[5])
  );

  txs_bank u_bank_6 (
    .clk(clk),
    .rst_n(bank_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .app_valid(app_valid[6]),
    .app_key(app_key[6]),
    .app_bucket(app_bucket[6]),
    .app_slot(app_slot[6]),
    .app_write(app_write[6]),
    .app_credit(app_credit[6]),
    .rel_valid(rel_valid[6]),
    .rel_key(rel_key[6]),
    .rel_bucket(rel_bucket[6]),
    .rel_credit(rel_credit[6]),
    .gnt_valid(gnt_valid[6]),
    .gnt_slot(gnt_slot[6]),
    .rel_error(rel_error[6]),
    .swept(swept[6]),
    .rb_in_valid(record_valid[5]),
    .rb_in_tag(record_tag[5]),
    .rb_in_data(record_data[5]),
    .rb_out_valid(record_valid[6]),
    .rb_out_tag(record_tag[6]),
    .rb_out_data(record_data[6])
  );

  txs_bank u_bank_7 (
    .clk(clk),
    .rst_n(bank_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .app_valid(app_valid[7]),
    .app_key(app_key[7]),
    .app_bucket(app_bucket[7]),
    .app_slot(app_slot[7]),
    .app_write(app_write[7]),
    .app_credit(app_credit[7]),
    .rel_valid(rel_valid[7]),
    .rel_key(rel_key[7]),
    .rel_bucket(rel_bucket[7]),
    .rel_credit(rel_credit[7]),
    .gnt_valid(gnt_valid[7]),
    .gnt_slot(gnt_slot[7]),
    .rel_error(rel_error[7]),
    .swept(swept[7]),
    .rb_in_valid(record_valid[6]),
    .rb_in_tag(record_tag[6]),
    .rb_in_data(record_data[6]),
    .rb_out_valid(record_valid[7]),
    .rb_out_tag(record_tag[7]),
    .rb_out_data(record_data[7])
  );

  // port gates: nothing transfers while the logic behind a port is in reset; each end's gate reset is
  // synchronized in that end's unit
  assign ing_ready = ingress_ready & west_rst_n;
  assign cmp_ready = completion_ready & east_rst_n;
  assign dsp_valid = dispatch_valid & east_rst_n;
  assign rb_out_valid = upper_east_valid & lower_east_valid & east_rst_n;
  assign cfg_ack = config_ack & config_rst_n & engine_rst_config_n;

endmodule
