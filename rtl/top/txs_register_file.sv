module txs_register_file
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic             transaction_accepted,
  input  logic             dispatch_transferred,
  input  logic             completion_commit,
  input  logic             completion_abort,
  input  logic             completion_fault,
  input  logic             completion_rejected,
  input  logic [BANKS-1:0] rel_error,

  input  logic [SLOT_WIDTH:0] ring_head,
  input  logic [SLOT_WIDTH:0] ring_tail,
  input  logic                dispatch_valid,
  input  logic [BANKS-1:0]    swept,

  output logic ingress_enable,
  output logic dispatch_enable,
  output logic banks_ready
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_FIRST_COUNTER = 12'h004;
  localparam int COUNTERS = 7;
  localparam logic [31:0] IDENTITY = 32'h5458_5301;
  localparam int ERROR_COUNT_WIDTH = 4;

  // event and status inputs, registered where they arrive
  logic [COUNTERS-2:0]            event_pulse;
  logic [BANKS-1:0]               rel_error_pulse;
  logic [ERROR_COUNT_WIDTH-1:0]   rel_error_count;
  logic [SLOT_WIDTH:0]            head_copy;
  logic [SLOT_WIDTH:0]            tail_copy;
  logic                           dispatch_valid_copy;
  logic [SLOT_WIDTH:0]            live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      rel_error_pulse <= '0;
      banks_ready <= 1'b0;
      dispatch_valid_copy <= 1'b0;
    end else begin
      event_pulse <= {completion_rejected, completion_fault, completion_abort, completion_commit, dispatch_transferred, transaction_accepted};
      rel_error_pulse <= rel_error;
      banks_ready <= &swept;
      dispatch_valid_copy <= dispatch_valid;
    end
  end

  // ring pointers copied beside the register file, without a reset of their own, since both sources reset and
  // a reset lasts more than one cycle; kept, since the ingress registers the same head and synthesis would merge
  // the two into one copy at the west end
  (* keep *)
  always_ff @(posedge clk) begin
    head_copy <= ring_head;
    tail_copy <= ring_tail;
  end

  always_comb begin
    rel_error_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rel_error_count = rel_error_count + ERROR_COUNT_WIDTH'(rel_error_pulse[bank]);
    end
  end

  assign live = tail_copy - head_copy;

  // status fields registered once more, so a read takes them two cycles late
  logic [31:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {6'b0, dispatch_valid_copy, banks_ready, tail_copy, head_copy, live};
    end
  end

  // counters: transactions, dispatches, commits, aborts, faults, completion errors, release errors
  logic [COUNTERS-1:0][31:0]                  counter;
  logic [COUNTERS-1:0][ERROR_COUNT_WIDTH-1:0] increment;
  logic [COUNTERS-1:0][ERROR_COUNT_WIDTH-1:0] increment_held;
  logic [COUNTERS-1:0]                        clear;

  for (genvar index = 0; index < COUNTERS; index++) begin : event_counter
    if (index < COUNTERS - 1) begin : single
      assign increment[index] = ERROR_COUNT_WIDTH'(event_pulse[index]);
    end else begin : banks
      assign increment[index] = rel_error_count;
    end

    // increment registered at the counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment_held[index] <= '0;
      end else begin
        increment_held[index] <= increment[index];
      end
    end

    assign clear[index] = access & write & (address == ADDRESS_FIRST_COUNTER + 12'(index));

    always_ff @(posedge clk) begin
      if (!rst_n || clear[index]) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'(increment_held[index]);
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
      dispatch_enable <= 1'b1;
    end else if (access && write && address == ADDRESS_CONTROL) begin
      ingress_enable <= write_data[0];
      dispatch_enable <= write_data[1];
    end
  end

  // read
  always_comb begin
    read_data = '0;
    if (address == ADDRESS_ID) begin
      read_data = IDENTITY;
    end
    if (address == ADDRESS_CONTROL) begin
      read_data = {30'b0, dispatch_enable, ingress_enable};
    end
    if (address == ADDRESS_STATUS) begin
      read_data = status;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (address == ADDRESS_FIRST_COUNTER + 12'(index)) begin
        read_data = counter[index];
      end
    end
  end

endmodule
