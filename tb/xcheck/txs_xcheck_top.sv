`timescale 1ns/1ps

module txs_xcheck_top;

  // clocks and minimum resets
  localparam real PERIOD_NS = 1.111;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int RESET_CYCLES = 4;
  localparam int CONFIG_RESET_CYCLES = 4;

  // run length in engine cycles; traffic is short because Icarus takes 0.1 to 0.3 s for each cycle in
  // which the ready slots or the ring head change
  localparam int IDLE_CYCLES = 250;
  localparam int TRAFFIC_CYCLES = 30;
  localparam int DRAIN_CYCLES = 60;
  localparam int TIME_LIMIT_NS = 5000;

  // minimum traffic
  localparam int MIN_DISPATCHES = 15;
  localparam int MIN_READS = 12;

  localparam int TAGS = 1024;
  localparam int PENDING = 256;
  localparam int SIGNALS = 14;

  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;

  logic ing_valid;
  logic ing_ready;
  logic [14:0] ing_tag;
  logic [3:0] ing_key_valid;
  logic [3:0] ing_key_write;
  logic [255:0] ing_key;

  logic rb_in_valid;
  logic [7:0] rb_in_tag;
  logic [511:0] rb_in_data;
  logic rb_out_valid;
  logic [7:0] rb_out_tag;
  logic [511:0] rb_out_data;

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

  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  txs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_tag(ing_tag),
    .ing_key_valid(ing_key_valid),
    .ing_key_write(ing_key_write),
    .ing_key(ing_key),
    .rb_in_valid(rb_in_valid),
    .rb_in_tag(rb_in_tag),
    .rb_in_data(rb_in_data),
    .rb_out_valid(rb_out_valid),
    .rb_out_tag(rb_out_tag),
    .rb_out_data(rb_out_data),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_slot(dsp_slot),
    .dsp_gen(dsp_gen),
    .dsp_tag(dsp_tag),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_slot(cmp_slot),
    .cmp_gen(cmp_gen),
    .cmp_key_valid(cmp_key_valid),
    .cmp_status(cmp_status),
    .cmp_key(cmp_key),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers, xorshift32
  logic [31:0] random_state = 32'h1d872b41;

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

  function automatic logic [63:0] make_key(input int bank, input int bucket);
    logic [63:0] key;
    logic [9:0] target;
    target = {bucket[6:0], bank[2:0]};
    key = random64();
    key[9:0] = 10'd0;
    key[9:0] = key_hash(key) ^ target;
    return key;
  endfunction

  // hot keys, bucket 5 of bank 1 with more keys than ways
  logic [63:0] hot_keys [0:16];

  initial begin
    for (int index = 0; index < 6; index++) begin
      hot_keys[index] = make_key(1, 5);
    end
    for (int index = 6; index < 9; index++) begin
      hot_keys[index] = make_key(1, 40);
    end
    for (int bank = 0; bank < 8; bank++) begin
      hot_keys[9 + bank] = make_key(bank, 17 * bank + 3);
    end
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // run state
  logic traffic_on = 1'b0;
  logic engine_sampling = 1'b0;
  logic config_sampling = 1'b0;
  logic config_running = 1'b1;
  int engine_cycle = 0;
  int config_cycle = 0;
  int engine_samples = 0;
  int config_samples = 0;
  int read_samples = 0;
  int reads_done = 0;
  int config_passes = 0;
  int unknown_count = 0;
  logic reported [0:SIGNALS-1];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      reported[index] = 1'b0;
    end
  end

  task automatic unknown(input int index, input string name, input string domain, input int count,
                         input string reset_name);
    unknown_count++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("XCHECK FAIL txs_top: %s is unknown at %s cycle %0d after the release of %s (%0.3f ns)",
               name, domain, count, reset_name, $realtime);
    end
  endtask

  // engine outputs at every falling edge
  always @(negedge clk) begin
    if (engine_sampling) begin
      engine_cycle++;
      engine_samples++;
      if ((^ing_ready) === 1'bx) unknown(0, "ing_ready", "engine", engine_cycle, "rst_n");
      if ((^cmp_ready) === 1'bx) unknown(1, "cmp_ready", "engine", engine_cycle, "rst_n");
      if ((^dsp_valid) === 1'bx) unknown(2, "dsp_valid", "engine", engine_cycle, "rst_n");
      if ((^rb_out_valid) === 1'bx) unknown(3, "rb_out_valid", "engine", engine_cycle, "rst_n");
      if ((^scan_out) === 1'bx) unknown(4, "scan_out", "engine", engine_cycle, "rst_n");
      if (dsp_valid === 1'b1) begin
        if ((^dsp_slot) === 1'bx) unknown(5, "dsp_slot (dsp_valid high)", "engine", engine_cycle, "rst_n");
        if ((^dsp_gen) === 1'bx) unknown(6, "dsp_gen (dsp_valid high)", "engine", engine_cycle, "rst_n");
        if ((^dsp_tag) === 1'bx) unknown(7, "dsp_tag (dsp_valid high)", "engine", engine_cycle, "rst_n");
      end
      if (rb_out_valid === 1'b1) begin
        if ((^rb_out_tag) === 1'bx) unknown(8, "rb_out_tag (rb_out_valid high)", "engine", engine_cycle, "rst_n");
        if ((^rb_out_data) === 1'bx) unknown(9, "rb_out_data (rb_out_valid high)", "engine", engine_cycle, "rst_n");
      end
    end
  end

  // minimum resets
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
    engine_sampling = 1'b1;
  end

  initial begin
    cfg_rst_n = 1'b0;
    repeat (CONFIG_RESET_CYCLES) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    config_sampling = 1'b1;
  end

  // test ports in functional mode
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // ingress
  int next_tag = 0;
  int ingress_count = 0;
  logic ingress_transfer = 1'b0;
  logic [3:0] tag_key_valid [0:TAGS-1];
  logic [255:0] tag_keys [0:TAGS-1];

  initial begin
    ing_valid = 1'b0;
    ing_tag = '0;
    ing_key_valid = '0;
    ing_key_write = '0;
    ing_key = '0;
  end

  function automatic logic [63:0] traffic_key();
    if (chance(70)) begin
      return hot_keys[random32() % 17];
    end
    return random64();
  endfunction

  always @(negedge clk) begin
    if (ingress_transfer) begin
      ingress_count++;
      ing_valid = 1'b0;
    end
    if (!ing_valid && traffic_on && chance(90)) begin
      next_tag = (next_tag + 1) % TAGS;
      ing_tag = 15'(next_tag);
      ing_key_valid = chance(5) ? 4'b0000 : (chance(40) ? 4'b1111 : 4'(random32()));
      ing_key_write = 4'(random32());
      for (int position = 0; position < 4; position++) begin
        ing_key[64 * position +: 64] = traffic_key();
      end
      if (chance(15)) begin
        ing_key[127:64] = ing_key[63:0];
      end
      tag_key_valid[next_tag] = ing_key_valid;
      tag_keys[next_tag] = ing_key;
      ing_valid = 1'b1;
    end
    ingress_transfer = ing_valid && (ing_ready === 1'b1);
  end

  // fabric, completions in dispatch order
  logic dispatch_transfer = 1'b0;
  logic completion_transfer = 1'b0;
  int dispatch_count = 0;
  int completion_count = 0;
  logic [6:0] pending_slot [0:PENDING-1];
  logic pending_gen [0:PENDING-1];
  int pending_tag [0:PENDING-1];
  int pending_due [0:PENDING-1];
  int pending_first = 0;
  int pending_count = 0;

  initial begin
    dsp_ready = 1'b0;
    cmp_valid = 1'b0;
    cmp_slot = '0;
    cmp_gen = 1'b0;
    cmp_key_valid = '0;
    cmp_status = '0;
    cmp_key = '0;
  end

  always @(negedge clk) begin
    int entry;
    if (dispatch_transfer) begin
      dispatch_count++;
    end
    if (completion_transfer) begin
      completion_count++;
      cmp_valid = 1'b0;
      pending_first = (pending_first + 1) % PENDING;
      pending_count--;
    end
    if (!cmp_valid && pending_count > 0 && pending_due[pending_first] <= engine_cycle) begin
      cmp_slot = pending_slot[pending_first];
      cmp_gen = pending_gen[pending_first];
      cmp_key_valid = tag_key_valid[pending_tag[pending_first]];
      cmp_key = tag_keys[pending_tag[pending_first]];
      cmp_status = 2'(random32());
      cmp_valid = 1'b1;
    end
    dsp_ready = engine_sampling && chance(85);
    dispatch_transfer = (dsp_valid === 1'b1) && dsp_ready;
    if (dispatch_transfer && pending_count < PENDING) begin
      entry = (pending_first + pending_count) % PENDING;
      pending_slot[entry] = dsp_slot;
      pending_gen[entry] = dsp_gen;
      pending_tag[entry] = int'(dsp_tag) % TAGS;
      pending_due[entry] = engine_cycle + 2 + int'(random32() % 12);
      pending_count++;
    end
    completion_transfer = cmp_valid && (cmp_ready === 1'b1);
  end

  // record bus at half density
  initial begin
    rb_in_valid = 1'b0;
    rb_in_tag = '0;
    rb_in_data = '0;
  end

  always @(negedge clk) begin
    rb_in_valid = traffic_on && chance(50);
    rb_in_tag = 8'(random32());
    for (int word = 0; word < 16; word++) begin
      rb_in_data[32 * word +: 32] = random32();
    end
  end

  // configuration master, every access in turn
  localparam int ACCESSES = 16;
  logic access_write [0:ACCESSES-1];
  logic [11:0] access_address [0:ACCESSES-1];
  logic [31:0] access_data [0:ACCESSES-1];
  int access_index = 0;
  int config_state = 0;
  logic config_reading = 1'b0;

  initial begin
    for (int index = 0; index < 11; index++) begin
      access_write[index] = 1'b0;
      access_address[index] = 12'(index);
      access_data[index] = '0;
    end
    access_write[11] = 1'b0;
    access_address[11] = 12'h7ff;
    access_data[11] = '0;
    access_write[12] = 1'b1;
    access_address[12] = 12'h001;
    access_data[12] = 32'h00000003;
    access_write[13] = 1'b1;
    access_address[13] = 12'h004;
    access_data[13] = 32'h0;
    access_write[14] = 1'b1;
    access_address[14] = 12'h003;
    access_data[14] = 32'hffffffff;
    access_write[15] = 1'b0;
    access_address[15] = 12'h002;
    access_data[15] = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  always @(negedge cfg_clk) begin
    if (config_sampling) begin
      config_cycle++;
      config_samples++;
      if ((^cfg_ack) === 1'bx) unknown(10, "cfg_ack", "configuration", config_cycle, "cfg_rst_n");
      if (cfg_ack === 1'b1 && config_reading) begin
        read_samples++;
        if ((^cfg_rdata) === 1'bx) begin
          unknown(11, "cfg_rdata (read acknowledged)", "configuration", config_cycle, "cfg_rst_n");
        end
      end
    end
    case (config_state)
      0: begin
        if (config_sampling && config_running) begin
          cfg_write = access_write[access_index];
          cfg_addr = access_address[access_index];
          cfg_wdata = access_data[access_index];
          config_reading = !access_write[access_index];
          cfg_req = 1'b1;
          config_state = 1;
        end
      end
      1: begin
        if (cfg_ack === 1'b1) begin
          reads_done = reads_done + int'(config_reading);
          cfg_req = 1'b0;
          config_state = 2;
        end
      end
      default: begin
        if (cfg_ack === 1'b0) begin
          config_reading = 1'b0;
          access_index = (access_index + 1) % ACCESSES;
          config_passes = config_passes + int'(access_index == 0);
          config_state = 0;
        end
      end
    endcase
  end

  // idle, traffic, drain, quiet until every access is made, verdict
  initial begin
    wait (engine_sampling);
    repeat (IDLE_CYCLES) @(negedge clk);
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    wait (config_passes > 0);
    config_running = 1'b0;
    wait (config_state == 0);
    @(negedge clk);
    if (dispatch_count < MIN_DISPATCHES || reads_done < MIN_READS) begin
      $display("XCHECK FAIL txs_top: too little traffic to judge (%0d dispatches, %0d reads)",
               dispatch_count, reads_done);
    end
    else if (unknown_count > 0) begin
      $display("XCHECK FAIL txs_top: %0d unknown samples", unknown_count);
    end
    else begin
      $display("XCHECK PASS txs_top: %0d engine and %0d configuration cycles sampled, %0d reads (%0d samples), %0d transactions, %0d dispatches, %0d completions",
               engine_samples, config_samples, reads_done, read_samples, ingress_count,
               dispatch_count, completion_count);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("XCHECK FAIL txs_top: run still going at %0d ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
