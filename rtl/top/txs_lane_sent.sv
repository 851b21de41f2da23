module txs_lane_sent
  import txs_pkg::*;
(
  input  logic [KEYS-1:0]                 lane_valid,
  input  logic [KEYS-1:0][BANK_WIDTH-1:0] lane_bank,
  output logic [BANKS-1:0]                sent
);

  // requests that left the end of the spine at the last edge, by bank
  for (genvar target = 0; target < BANKS; target++) begin : bank_sent
    logic [KEYS-1:0] lane_hit;

    for (genvar lane = 0; lane < KEYS; lane++) begin : lane_match
      assign lane_hit[lane] = lane_valid[lane] & (lane_bank[lane] == BANK_WIDTH'(target));
    end

    assign sent[target] = |lane_hit;
  end

endmodule
