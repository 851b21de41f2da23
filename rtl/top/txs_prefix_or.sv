module txs_prefix_or #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] covered
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // parallel prefix: covered[i] is the or of request[i:0]
  logic [LEVELS:0][WIDTH-1:0] stage;

  assign stage[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
    for (genvar position = 0; position < WIDTH; position++) begin : prefix_position
      if (position >= (1 << level)) begin : combine
        assign stage[level+1][position] = stage[level][position] | stage[level][position - (1 << level)];
      end else begin : pass
        assign stage[level+1][position] = stage[level][position];
      end
    end
  end

  assign covered = stage[LEVELS];

endmodule
