module txs_bank_queue #(
  parameter int WIDTH = 71,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             in_flight,
  input  logic             free,
  output logic             candidate_valid,
  output logic [WIDTH-1:0] candidate_data,
  output logic             credit
);

  // depth at most 7
  localparam int POINTER_WIDTH = 3;
  localparam int COUNT_WIDTH = 3;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_WIDTH-1:0] head;
  logic [COUNT_WIDTH-1:0] count;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] candidate;
  logic [POINTER_WIDTH-1:0] head_next;
  logic stored;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer,
                                                      input logic [COUNT_WIDTH-1:0] steps);
    logic [COUNT_WIDTH:0] sum;
    sum = {1'b0, pointer} + {1'b0, steps};
    if (sum >= (COUNT_WIDTH + 1)'(DEPTH)) begin
      sum = sum - (COUNT_WIDTH + 1)'(DEPTH);
    end
    return sum[POINTER_WIDTH-1:0];
  endfunction

  // candidate: head, or the entry after it while the head is in the match stage
  assign candidate = advance(head, COUNT_WIDTH'(in_flight));
  assign tail = advance(head, count);
  assign head_next = advance(head, COUNT_WIDTH'(1));
  assign stored = count > COUNT_WIDTH'(in_flight);

  // bypass when the candidate is the request on the inputs
  assign candidate_valid = stored | push_valid;
  assign candidate_data = stored ? entries[candidate] : push_data;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (free) begin
        head <= head_next;
      end
      count <= count + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(free);
      credit <= free;
    end
  end

endmodule
