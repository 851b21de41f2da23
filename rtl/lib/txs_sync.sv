module txs_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
