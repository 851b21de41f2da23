module txs_bank_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swept,
  input  logic        hold,
  input  logic        append_hold,
  input  logic        release_valid,
  input  logic [63:0] release_key,
  input  logic [6:0]  release_bucket,
  input  logic        append_valid,
  input  logic [63:0] append_key,
  input  logic [6:0]  append_bucket,
  input  logic [6:0]  append_slot,
  input  logic        append_write,
  input  logic [6:0]  writer_bucket,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        match_valid,
  output logic        match_release,
  output logic [63:0] match_key,
  output logic [6:0]  match_bucket,
  output logic [6:0]  match_slot,
  output logic        match_write,
  output logic        match_forward_update,
  output logic        match_forward_written
);

  logic open;
  logic issue_release;
  logic issue_append;
  logic [63:0] key;

  // priority: walk hold, release, append
  assign open = swept & ~hold;
  assign issue_release = open & release_valid;
  assign issue_append = open & ~release_valid & append_valid & ~append_hold;

  assign read_enable = issue_release | issue_append;
  assign read_address = issue_release ? release_bucket : append_bucket;
  assign key = issue_release ? release_key : append_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_enable;
    end
  end

  // forwarding selects, from the bucket index a cycle ahead of the match
  always_ff @(posedge clk) begin
    if (read_enable) begin
      match_release <= issue_release;
      match_key <= key;
      match_bucket <= read_address;
      match_slot <= append_slot;
      match_write <= append_write;
      match_forward_update <= read_address == match_bucket;
      match_forward_written <= read_address == writer_bucket;
    end
  end

endmodule
