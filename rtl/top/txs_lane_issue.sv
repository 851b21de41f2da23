module txs_lane_issue
  import txs_pkg::*;
(
  input  logic [KEYS-1:0]                 pending,
  input  logic [KEYS-1:0][BANK_WIDTH-1:0] bank,
  input  logic [BANKS-1:0]                credit_available,
  output logic [KEYS-1:0]                 send
);

  // a key waits while a lower pending key goes to its bank
  for (genvar position = 0; position < KEYS; position++) begin : position_issue
    logic [KEYS-1:0] blocking;

    for (genvar earlier = 0; earlier < KEYS; earlier++) begin : earlier_key
      if (earlier < position) begin : lower
        assign blocking[earlier] = pending[earlier] & (bank[earlier] == bank[position]);
      end else begin : other
        assign blocking[earlier] = 1'b0;
      end
    end

    assign send[position] = pending[position] & credit_available[bank[position]] & ~|blocking;
  end

endmodule
