module txs_config_master
  import txs_tb_pkg::*;
(
  input logic cfg_clk,
  input logic cfg_rst_n,
  input logic rst_n,
  output logic cfg_req,
  output logic cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input logic cfg_ack,
  input logic [31:0] cfg_rdata
);

  bit checking = 0;
  bit trace = 0;
  longint cycle = 0;

  // outcome of the last access
  int last_latency = 0;
  int worst_latency = 0;
  realtime last_ack_time = 0;

  // resets seen since the current access started
  bit engine_reset_seen = 0;
  bit config_reset_seen = 0;

  // previous sample of the port, and any reset since it
  bit reset_between = 0;
  bit previous_req = 0;
  bit previous_ack = 0;
  bit previous_rst_n = 0;
  bit previous_cfg_rst_n = 0;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  always @(negedge rst_n) begin
    engine_reset_seen = 1;
    reset_between = 1;
  end

  always @(negedge cfg_rst_n) begin
    config_reset_seen = 1;
    reset_between = 1;
  end

  realtime config_release_time = 0;
  realtime request_time = 0;

  always @(posedge cfg_rst_n) begin
    config_release_time = $realtime;
  end

  // cfg_ack is a register, changed only by a configuration clock edge or a reset
  realtime edge_time = 0;
  realtime reset_change_time = 0;

  always @(posedge rst_n or negedge rst_n or posedge cfg_rst_n or negedge cfg_rst_n) begin
    reset_change_time = $realtime;
  end

  always @(cfg_ack) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (checking && changed != edge_time && changed != reset_change_time) begin
      fail($sformatf("cfg_ack changed between configuration clock edges, at %0.3f ns, edge at %0.3f ns, reset change at %0.3f ns: cfg_ack %b rst_n %b cfg_rst_n %b",
                     changed, edge_time, reset_change_time, cfg_ack, rst_n, cfg_rst_n));
    end
  end

  // four-phase protocol and reset hold
  always @(posedge cfg_clk) begin
    edge_time = $realtime;
    cycle <= cycle + 1;
    if (checking) begin
      if (cfg_ack && !previous_ack && !previous_req) begin
        fail("cfg_ack rose with no request");
      end
      if (!cfg_ack && previous_ack && previous_req && !reset_between) begin
        fail("cfg_ack fell while cfg_req was high");
      end
      if (cfg_ack && !previous_rst_n) begin
        fail("cfg_ack high after a configuration clock edge inside an engine reset");
      end
      if (cfg_ack && !previous_cfg_rst_n) begin
        fail("cfg_ack high after a configuration clock edge inside a configuration reset");
      end
    end
    if (trace && (cfg_req != previous_req || cfg_ack != previous_ack || rst_n != previous_rst_n
                  || cfg_rst_n != previous_cfg_rst_n)) begin
      $display("TRACE %0.3f cfg edge %0d: req %b write %b address 0x%03h ack %b rdata 0x%08h rst_n %b cfg_rst_n %b",
               $realtime, cycle, cfg_req, cfg_write, cfg_addr, cfg_ack, cfg_rdata, rst_n, cfg_rst_n);
    end
    previous_req = cfg_req;
    previous_ack = cfg_ack;
    previous_rst_n = rst_n;
    previous_cfg_rst_n = cfg_rst_n;
    reset_between = !rst_n || !cfg_rst_n;
  end

  // one transfer; ok is 0 when a configuration reset abandons it
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit ok);
    longint start;
    int waited;
    ok = 0;
    read_data = 32'b0;

    @(posedge cfg_clk);
    waited = 0;
    while (!cfg_rst_n || cfg_ack) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400) begin
        fail("configuration port not idle");
        return;
      end
    end
    start = cycle;
    #(DRIVE_DELAY);
    cfg_req = 1'b1;
    request_time = $realtime;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'(rng64());
    engine_reset_seen = !rst_n;
    config_reset_seen = 0;

    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        #(DRIVE_DELAY);
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack) begin
        break;
      end
      if (cycle - start > 120) begin
        fail($sformatf("no cfg_ack %0d cycles after a request to 0x%03h raised at %0.3f ns, %0.3f ns after cfg_rst_n was last released",
                       cycle - start, address, request_time, request_time - config_release_time));
        #(DRIVE_DELAY);
        cfg_req = 1'b0;
        return;
      end
    end

    last_ack_time = $realtime;
    read_data = cfg_rdata;
    last_latency = int'(cycle - start - 1);
    if (!engine_reset_seen && !config_reset_seen) begin
      if (last_latency > worst_latency) begin
        worst_latency = last_latency;
      end
      if (last_latency > CONFIG_TRANSFER_CYCLES) begin
        fail($sformatf("configuration transfer to 0x%03h took %0d cycles", address, last_latency));
      end
    end
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cfg_write = 1'(rng64());
    cfg_addr = 12'(rng64());
    cfg_wdata = 32'(rng64());

    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_ack || !cfg_rst_n) begin
        break;
      end
      waited++;
      if (waited > 120) begin
        fail("cfg_ack stays high after cfg_req fell");
        return;
      end
    end
    ok = 1;
  endtask

endmodule
