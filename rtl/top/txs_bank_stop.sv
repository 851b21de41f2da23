module txs_bank_stop
  import txs_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [KEYS-1:0]                   append_valid,
  input  logic [KEYS-1:0][BANK_WIDTH-1:0]   append_bank,
  input  logic [KEYS-1:0][KEY_WIDTH-1:0]    append_key,
  input  logic [KEYS-1:0][BUCKET_WIDTH-1:0] append_bucket,
  input  logic [KEYS-1:0]                   append_write,
  input  logic [SLOT_WIDTH-1:0]             append_slot,

  input  logic [KEYS-1:0]                   release_valid,
  input  logic [KEYS-1:0][BANK_WIDTH-1:0]   release_bank,
  input  logic [KEYS-1:0][KEY_WIDTH-1:0]    release_key,
  input  logic [KEYS-1:0][BUCKET_WIDTH-1:0] release_bucket,

  output logic                    bank_rst_n,
  output logic                    app_valid,
  output logic [KEY_WIDTH-1:0]    app_key,
  output logic [BUCKET_WIDTH-1:0] app_bucket,
  output logic [SLOT_WIDTH-1:0]   app_slot,
  output logic                    app_write,
  output logic                    rel_valid,
  output logic [KEY_WIDTH-1:0]    rel_key,
  output logic [BUCKET_WIDTH-1:0] rel_bucket
);

  // lane select, at most one lane of each kind targets this bank in a cycle
  logic [KEYS-1:0]         append_hit;
  logic [KEYS-1:0]         release_hit;
  logic [KEY_WIDTH-1:0]    append_key_select;
  logic [BUCKET_WIDTH-1:0] append_bucket_select;
  logic                    append_write_select;
  logic [KEY_WIDTH-1:0]    release_key_select;
  logic [BUCKET_WIDTH-1:0] release_bucket_select;

  for (genvar lane = 0; lane < KEYS; lane++) begin : lane_match
    assign append_hit[lane] = append_valid[lane] & (append_bank[lane] == BANK_WIDTH'(BANK));
    assign release_hit[lane] = release_valid[lane] & (release_bank[lane] == BANK_WIDTH'(BANK));
  end

  always_comb begin
    append_key_select = '0;
    append_bucket_select = '0;
    append_write_select = 1'b0;
    release_key_select = '0;
    release_bucket_select = '0;
    for (int lane = 0; lane < KEYS; lane++) begin
      append_key_select = append_key_select | (append_key[lane] & {KEY_WIDTH{append_hit[lane]}});
      append_bucket_select = append_bucket_select | (append_bucket[lane] & {BUCKET_WIDTH{append_hit[lane]}});
      append_write_select = append_write_select | (append_write[lane] & append_hit[lane]);
      release_key_select = release_key_select | (release_key[lane] & {KEY_WIDTH{release_hit[lane]}});
      release_bucket_select = release_bucket_select | (release_bucket[lane] & {BUCKET_WIDTH{release_hit[lane]}});
    end
  end

  // request registers at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      app_valid <= |append_hit;
      rel_valid <= |release_hit;
    end
  end

  // payload loads every cycle and is qualified by valid
  always_ff @(posedge clk) begin
    app_key <= append_key_select;
    app_bucket <= append_bucket_select;
    app_write <= append_write_select;
    rel_key <= release_key_select;
    rel_bucket <= release_bucket_select;
  end

  // the slot is the same at every stop, so it is kept too: merged, seven registers at the first bank's stop drove
  // all eight banks' pins across the die
  (* keep *)
  always_ff @(posedge clk) begin
    app_slot <= append_slot;
  end

  // bank reset retimed at the stop; kept, since the eight stops' copies are identical and would merge into one
  (* keep *)
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

endmodule
