module txs_rotate_first #(
  parameter int WIDTH = 128,
  parameter int INDEX_WIDTH = 7
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [WIDTH-1:0]       origin_mask,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] index,
  output logic                   found,
  output logic                   wrapped,
  output logic [WIDTH-1:0]       at_or_after
);

  // first responder at or after the origin, else the first one below it
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_covered;
  logic [WIDTH-1:0] all_covered;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] all_grant;
  logic             upper_found;

  assign upper_request = request & origin_mask;

  txs_prefix_or #(
    .WIDTH(WIDTH)
  ) upper_prefix (
    .request(upper_request),
    .covered(upper_covered)
  );

  txs_prefix_or #(
    .WIDTH(WIDTH)
  ) all_prefix (
    .request(request),
    .covered(all_covered)
  );

  assign upper_found = upper_covered[WIDTH-1];
  assign found = all_covered[WIDTH-1];
  assign wrapped = ~upper_found;

  assign upper_grant = upper_request & ~{upper_covered[WIDTH-2:0], 1'b0};
  assign all_grant = request & ~{all_covered[WIDTH-2:0], 1'b0};

  assign grant = upper_found ? upper_grant : all_grant;
  assign at_or_after = upper_found ? upper_covered : all_covered;

  // one-hot to binary
  for (genvar index_bit = 0; index_bit < INDEX_WIDTH; index_bit++) begin : encode
    logic [WIDTH-1:0] positions;
    for (genvar position = 0; position < WIDTH; position++) begin : select
      assign positions[position] = ((position >> index_bit) & 1) == 1;
    end
    assign index[index_bit] = |(grant & positions);
  end

endmodule
