module txs_config_port (
  input  logic cfg_clk,
  input  logic config_rst_n,
  input  logic engine_rst_n,

  input  logic        acknowledge,
  input  logic [31:0] read_data_held,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic clear_n;
  logic acknowledge_sync;

  assign clear_n = config_rst_n & engine_rst_n;

  txs_sync acknowledge_synchronizer (
    .clk(cfg_clk),
    .rst_n(clear_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // read data is captured as the acknowledge rises and is held by the protocol on the engine side
  always_ff @(posedge cfg_clk) begin
    if (!clear_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledge_sync;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!config_rst_n) begin
      cfg_rdata <= '0;
    end else if (acknowledge_sync && !cfg_ack) begin
      cfg_rdata <= read_data_held;
    end
  end

endmodule
