module txs_bank_record_lane #(
  parameter int TAG_WIDTH = 4,
  parameter int DATA_WIDTH = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  in_valid,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic                  out_valid,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [DATA_WIDTH-1:0] out_data
);

  logic word_clk;

  txs_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // payload holds the last valid word
  always_ff @(posedge word_clk) begin
    out_tag <= in_tag;
    out_data <= in_data;
  end

endmodule
