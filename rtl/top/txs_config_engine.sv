module txs_config_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic config_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  output logic        access,
  input  logic [31:0] read_data,
  output logic [31:0] read_data_held,
  output logic        acknowledge
);

  logic request;
  logic armed;

  txs_sync request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cfg_req),
    .q(request)
  );

  // the access strobe enables writes to flops that the configuration reset does not clear, so it takes the
  // reset, which the synchronizer asserts in any phase of clk, through two more flops that change at clk edges
  logic config_active;

  txs_sync config_reset_edge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(config_rst_n),
    .q(config_active)
  );

  // a request held high through a configuration reset is taken only after it has been seen low;
  // one dropped inside the reset is armed at release, since the next may rise as the reset ends; this flop
  // takes the synchronizer's output itself, so that it is released two cycles before the strobe
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      armed <= ~request;
    end else begin
      armed <= armed | ~request;
    end
  end

  // the engine reset is asserted asynchronously here too, but it also clears every flop that the strobe enables
  assign access = config_active & rst_n & armed & request & ~acknowledge;

  // cleared by the same copy as the strobe, so that no request is acknowledged without its access
  always_ff @(posedge clk) begin
    if (!config_active || !rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= armed & request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_held <= '0;
    end else if (access && !cfg_write) begin
      read_data_held <= read_data;
    end
  end

endmodule
