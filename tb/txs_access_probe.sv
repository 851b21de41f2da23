module txs_access_probe
  import txs_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic config_rst_n,
  input logic access
);

  realtime edge_time = -1.0;
  realtime engine_reset_time = -1.0;
  bit access_after_edge = 0;

  initial begin
    access_probes++;
    note($sformatf("access strobe probe bound in %m"));
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    #0.001;
    access_after_edge = access === 1'b1;
  end

  always @(rst_n) begin
    engine_reset_time = $realtime;
  end

  // the strobe enables flops that the configuration reset does not clear, so it may change only at a clk
  // edge; the engine reset drops it at once, and clears those flops too
  always @(access) begin
    realtime changed;
    bit engine_running;
    changed = $realtime;
    engine_running = rst_n === 1'b1;
    #0.001;
    if (engine_running && changed != edge_time && changed != engine_reset_time) begin
      fail($sformatf("access strobe of the configuration engine changed between clk edges, at %0.3f ns, %0.3f ns after the edge at %0.3f ns: access %b config_rst_n %b rst_n %b",
                     changed, changed - edge_time, edge_time, access, config_rst_n, rst_n));
    end
  end

  // configuration resets that fall inside an access cycle, counted so that the bench can tell that it
  // placed them there
  always @(negedge config_rst_n) begin
    if (rst_n === 1'b1 && access_after_edge && $realtime > edge_time + 0.001) begin
      access_probe_resets++;
    end
  end

endmodule

// bound into the RTL only: a flattened design or a netlist has no such module instance, and the probe is
// then absent
bind txs_config_engine txs_access_probe access_probe (
  .clk(clk),
  .rst_n(rst_n),
  .config_rst_n(config_rst_n),
  .access(access)
);
