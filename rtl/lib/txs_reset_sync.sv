module txs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  // kept: copies on one clock and reset are identical and would merge into one
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // scan modes take the reset straight from the port
  assign rst_sync_n = test_mode ? rst_n : stage_2;

endmodule
