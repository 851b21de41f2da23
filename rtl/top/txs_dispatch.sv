module txs_dispatch
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic port_rst_n,
  output logic gate_rst_n,

  input  logic                            dispatch_enable,
  input  logic [SLOTS-1:0]                slot_ready,
  input  logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_tag,
  input  logic [SLOTS-1:0]                slot_generation,
  input  logic [SLOTS-1:0]                head_mask,
  output logic                            dispatch_load,
  output logic [SLOTS-1:0]                dispatch_select,

  output logic                  dsp_valid,
  input  logic                  dsp_ready,
  output logic [SLOT_WIDTH-1:0] dsp_slot,
  output logic                  dsp_gen,
  output logic [TAG_WIDTH-1:0]  dsp_tag,
  output logic                  dispatch_transferred
);

  // reset for the east port gates, synchronized beside the ports
  txs_reset_sync gate_reset_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(gate_rst_n)
  );

  // oldest ready slot from the ring head
  logic [SLOT_WIDTH-1:0] pick_index;
  logic                  pick_found;
  logic [TAG_WIDTH-1:0]  pick_tag;
  logic                  pick_generation;
  logic                  enable_copy;
  logic                  enable_stage;

  txs_rotate_first #(
    .WIDTH(SLOTS),
    .INDEX_WIDTH(SLOT_WIDTH)
  ) pick (
    .request(slot_ready),
    .origin_mask(head_mask),
    .grant(dispatch_select),
    .index(pick_index),
    .found(pick_found),
    .wrapped(),
    .at_or_after()
  );

  always_comb begin
    pick_tag = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_tag = pick_tag | (slot_tag[slot] & {TAG_WIDTH{dispatch_select[slot]}});
    end
  end

  assign pick_generation = |(slot_generation & dispatch_select);

  // Two entries towards the east port: the dispatch register, whose content is the port's payload, and a skid
  // entry behind it. A pick is loaded while the skid entry is empty, so the load, which reaches every slot of the
  // window, does not depend on dsp_ready; dsp_ready reaches only these two entries. The dispatch register takes
  // the skid entry first, then a new pick, whenever it is empty or its content transfers; otherwise a new pick
  // waits in the skid entry. Dispatches leave in the order of loading.
  logic                  skid_valid;
  logic [SLOT_WIDTH-1:0] skid_slot;
  logic                  skid_gen;
  logic [TAG_WIDTH-1:0]  skid_tag;
  logic                  dispatch_free;

  assign dispatch_load = pick_found & enable_copy & ~skid_valid;
  assign dispatch_free = ~dsp_valid | dsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      enable_stage <= 1'b0;
      enable_copy <= 1'b0;
      dispatch_transferred <= 1'b0;
    end else begin
      dsp_valid <= dispatch_free ? (skid_valid | dispatch_load) : 1'b1;
      skid_valid <= ~dispatch_free & (skid_valid | dispatch_load);
      enable_stage <= dispatch_enable;
      enable_copy <= enable_stage;
      dispatch_transferred <= dsp_valid & dsp_ready;
    end
  end

  // the skid entry takes every load; it counts only while the dispatch register holds
  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      skid_slot <= pick_index;
      skid_gen <= pick_generation;
      skid_tag <= pick_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_free & skid_valid) begin
      dsp_slot <= skid_slot;
      dsp_gen <= skid_gen;
      dsp_tag <= skid_tag;
    end else if (dispatch_free & dispatch_load) begin
      dsp_slot <= pick_index;
      dsp_gen <= pick_generation;
      dsp_tag <= pick_tag;
    end
  end

endmodule
