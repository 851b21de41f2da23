module txs_key_hash
  import txs_pkg::*;
(
  input  logic [KEY_WIDTH-1:0]    key,
  output logic [BANK_WIDTH-1:0]   bank,
  output logic [BUCKET_WIDTH-1:0] bucket
);

  localparam int FOLD_WIDTH = BANK_WIDTH + BUCKET_WIDTH;

  logic [FOLD_WIDTH-1:0] fold;

  // exclusive-or fold of all 64 bits, the last slice only 4 bits wide
  assign fold = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]};

  assign bank = fold[BANK_WIDTH-1:0];
  assign bucket = fold[FOLD_WIDTH-1:BANK_WIDTH];

endmodule
