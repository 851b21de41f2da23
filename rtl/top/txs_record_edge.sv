module txs_record_edge
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic                      in_valid,
  input  logic [LANE_TAG_WIDTH-1:0] in_tag,
  input  logic [LANE_WIDTH-1:0]     in_data,
  output logic                      out_valid,
  output logic [LANE_TAG_WIDTH-1:0] out_tag,
  output logic [LANE_WIDTH-1:0]     out_data
);

  logic lane_clk;

  txs_clock_gate lane_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_mode),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    out_tag <= in_tag;
    out_data <= in_data;
  end

endmodule
