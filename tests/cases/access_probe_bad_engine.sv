// configuration engine whose access strobe takes the configuration reset's asynchronous assertion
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

  // a request held high through a configuration reset is taken only after it has been seen low;
  // one dropped inside the reset is armed at release, since the next may rise as the reset ends
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      armed <= ~request;
    end else begin
      armed <= armed | ~request;
    end
  end

  assign access = config_rst_n & rst_n & armed & request & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!config_rst_n || !rst_n) begin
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
