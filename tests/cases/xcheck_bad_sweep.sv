module txs_bank_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweeping,
  output logic [6:0] row,
  output logic       swept
);

  // the done flag is left out of the reset, so it starts unknown and its own hold keeps it so
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 7'd0;
    end else if (!swept) begin
      row <= row + 7'd1;
      swept <= row == 7'd127;
    end
  end

  assign sweeping = ~swept;

endmodule
