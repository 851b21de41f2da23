module txs_credit_counter #(
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_return,
  input  logic credit_sent,
  output logic credit_available
);

  localparam int COUNT_WIDTH = 3;

  logic                   returned;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_returned;
  logic [COUNT_WIDTH-1:0] count_effective;

  // the return pulse is registered at the spine end, and the credit spent is read from the lane
  // registers, so the count depends on registers only
  assign count_returned = count + COUNT_WIDTH'(returned);
  assign count_effective = count_returned - COUNT_WIDTH'(credit_sent);
  // both outcomes from the registers alone, the spent credit choosing between them last: the
  // spent credit comes from the lane's bank compare and is the late input
  assign credit_available = credit_sent ? (count_returned != COUNT_WIDTH'(1)) : (count_returned != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      count <= COUNT_WIDTH'(DEPTH);
    end else begin
      returned <= credit_return;
      count <= count_effective;
    end
  end

endmodule
