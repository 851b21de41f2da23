module txs_reset_sync #(
  // copies of the released reset, each from a third stage of its own that the layout places beside the logic
  // it resets; with one copy the second stage drives the output
  parameter int COPIES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  output logic [COPIES-1:0]  rst_sync_n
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

  if (COPIES == 1) begin : single
    // scan modes take the reset straight from the port
    assign rst_sync_n = test_mode ? rst_n : stage_2;
  end else begin : copied
    // each copy is asserted with the port, as the first two stages are, and released one cycle after the second
    // stage, so that every copy releases in the same cycle and a synchronous reset fanout starts at its own copy;
    // a process of its own for each copy, since the bits of one register on one input merge into one flop
    for (genvar copy = 0; copy < COPIES; copy++) begin : copies
      logic stage_3;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_3 <= 1'b0;
        end else begin
          stage_3 <= stage_2;
        end
      end

      assign rst_sync_n[copy] = test_mode ? rst_n : stage_3;
    end
  end

endmodule
