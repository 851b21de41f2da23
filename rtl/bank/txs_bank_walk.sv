module txs_bank_walk
  import txs_bank_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [6:0]             start_bucket,
  input  logic [WAYS-1:0]        start_way,
  input  way_meta_t [WAYS-1:0]   start_row,
  input  logic [8:0]             start_head,
  input  logic [8:0]             start_tail,
  input  logic [63:0]            own_read_data,
  input  logic [63:0]            link_read_data,
  output logic                   node_read_enable,
  output logic [6:0]             node_read_address,
  output logic                   active,
  output logic                   finish,
  output logic [6:0]             bucket,
  output way_meta_t [WAYS-1:0]   finish_row,
  output logic                   grant,
  output logic [6:0]             grant_slot,
  output logic                   free_valid,
  output logic [8:0]             free_node
);

  logic [WAYS-1:0] way;
  way_meta_t [WAYS-1:0] row;
  logic [8:0] tail;
  logic [8:0] node;
  logic [7:0] count;
  own_entry_t own;
  link_entry_t linked;
  logic last;
  logic ends;
  logic [7:0] granted;
  way_meta_t holders;

  // entries of the node read at the previous edge
  assign own = own_read_data[16 * node[1:0] +: 16];
  assign linked = link_read_data[16 * node[1:0] +: 16];

  // continue only while this node, and the next, are readers
  assign last = node == tail;
  assign ends = own.write | last | linked.next_write;
  assign granted = count + 8'd1;

  assign grant = active;
  assign grant_slot = own.slot;
  assign finish = active & ends;
  assign free_valid = active;
  assign free_node = node;

  assign node_read_enable = start | (active & ~ends);
  assign node_read_address = start ? start_head[8:2] : linked.next[8:2];

  // bucket row written when the walk ends
  always_comb begin
    holders = '0;
    holders.valid = 1'b1;
    holders.write = own.write;
    holders.count = granted;
    holders.waiter = ~last;
    holders.head = linked.next;
    holders.tail = tail;
    for (int index = 0; index < WAYS; index++) begin
      finish_row[index] = way[index] ? holders : row[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= start | (active & ~ends);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bucket <= start_bucket;
      way <= start_way;
      row <= start_row;
      tail <= start_tail;
      node <= start_head;
      count <= 8'd0;
    end else if (active) begin
      node <= linked.next;
      count <= granted;
    end
  end

endmodule
