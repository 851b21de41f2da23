module txs_bank_free_map #(
  parameter int NODES = 512,
  parameter int NODE_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  take,
  input  logic                  free_valid,
  input  logic [NODE_WIDTH-1:0] free_node,
  output logic [NODE_WIDTH-1:0] prefetch_node
);

  logic [NODES-1:0] map;
  logic prefetch_valid;
  logic found [1:2*NODES-1];
  logic [NODE_WIDTH-1:0] lowest [1:2*NODES-1];
  logic load;
  logic [NODES-1:0] taken;
  logic [NODES-1:0] returned;

  // lowest free node, binary tree over the map
  for (genvar leaf = 0; leaf < NODES; leaf++) begin : g_leaf
    assign found[NODES + leaf] = map[leaf];
    assign lowest[NODES + leaf] = NODE_WIDTH'(leaf);
  end

  for (genvar item = NODES - 1; item >= 1; item--) begin : g_tree
    assign found[item] = found[2 * item] | found[2 * item + 1];
    assign lowest[item] = found[2 * item] ? lowest[2 * item] : lowest[2 * item + 1];
  end

  // refill the prefetch register when empty or taken
  assign load = ~prefetch_valid | take;

  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      taken[node] = load & found[1] & (lowest[1] == NODE_WIDTH'(node));
      returned[node] = free_valid & (free_node == NODE_WIDTH'(node));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map <= '1;
      prefetch_valid <= 1'b0;
    end else begin
      map <= (map & ~taken) | returned;
      if (load) begin
        prefetch_valid <= found[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      prefetch_node <= lowest[1];
    end
  end

endmodule
