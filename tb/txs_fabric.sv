module txs_fabric
  import txs_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ing_valid,
  input logic ing_ready,
  input logic [14:0] ing_tag,
  input logic [3:0] ing_key_valid,
  input logic [255:0] ing_key,
  input logic dsp_valid,
  output logic dsp_ready,
  input logic [6:0] dsp_slot,
  input logic dsp_gen,
  input logic [14:0] dsp_tag,
  output logic cmp_valid,
  input logic cmp_ready,
  output logic [6:0] cmp_slot,
  output logic cmp_gen,
  output logic [3:0] cmp_key_valid,
  output logic [1:0] cmp_status,
  output logic [255:0] cmp_key
);

  typedef struct {
    bit [3:0] key_valid;
    bit [255:0] keys;
  } record_t;

  typedef struct {
    bit [6:0] slot;
    bit gen;
    bit [14:0] tag;
    longint due;
  } outstanding_t;

  // settings
  int ready_percent = 100;
  bit auto_complete = 1;
  int delay_min = 4;
  int delay_max = 4;
  int abort_percent = 0;
  int fault_percent = 0;
  int repeat_percent = 0;
  int gap_percent = 0;

  // dsp_ready for the coming edges, ahead of ready_percent
  bit ready_script [$];

  // state
  record_t records [int];
  outstanding_t outstanding [$];
  completion_t completions [$];
  bit held [int];
  longint cycle = 0;
  int stalled = 0;

  // completions timed from a port event, and the tags whose dispatches they answer
  typedef struct {
    anchor_e anchor;
    int tag;
    int edges;
    longint due;
    completion_t completion;
  } timed_t;
  timed_t timed [$];
  bit scripted [int];

  initial begin
    dsp_ready = 1'b0;
    cmp_valid = 1'b0;
    cmp_slot = '0;
    cmp_gen = 1'b0;
    cmp_key_valid = '0;
    cmp_status = '0;
    cmp_key = '0;
  end

  // requests from the tests
  function automatic void hold(int tag);
    held[tag] = 1;
  endfunction

  function automatic bit [1:0] pick_status();
    bit [1:0] status;
    status = 2'b00;
    if (rng_percent(abort_percent)) begin
      status[0] = 1'b1;
    end
    if (rng_percent(fault_percent)) begin
      status[1] = 1'b1;
    end
    return status;
  endfunction

  function automatic completion_t build(outstanding_t entry, bit [1:0] status);
    completion_t completion;
    completion.slot = entry.slot;
    completion.gen = entry.gen;
    completion.status = status;
    if (records.exists(int'(entry.tag))) begin
      completion.key_valid = records[int'(entry.tag)].key_valid;
      completion.keys = records[int'(entry.tag)].keys;
    end
    else begin
      fail($sformatf("fabric: dispatch of tag %0d that the ingress never took", entry.tag));
      completion.key_valid = 4'b0;
      completion.keys = '0;
    end
    return completion;
  endfunction

  function automatic void push(completion_t completion);
    completions.push_back(completion);
  endfunction

  // completes a held or outstanding dispatch at once; returns 0 when it is not outstanding
  function automatic bit complete_tag(int tag, bit [1:0] status = 2'b00);
    foreach (outstanding[index]) begin
      if (outstanding[index].tag == tag) begin
        completions.push_back(build(outstanding[index], status));
        outstanding.delete(index);
        held.delete(tag);
        return 1;
      end
    end
    return 0;
  endfunction

  // drops a dispatch, for a test that sends its own completion
  function automatic bit forget(int tag);
    foreach (outstanding[index]) begin
      if (outstanding[index].tag == tag) begin
        outstanding.delete(index);
        held.delete(tag);
        return 1;
      end
    end
    return 0;
  endfunction

  // offers a completion to transfer the given number of edges after the ingress or dispatch transfer of
  // a tag, or after the coming edge; returns the transfer edge where it is already known, else -1
  function automatic longint push_timed(anchor_e anchor, int tag, int edges,
                                        completion_t completion);
    timed_t entry;
    entry.anchor = anchor;
    entry.tag = tag;
    entry.edges = edges;
    entry.due = anchor == ANCHOR_EDGE ? cycle + longint'(edges) : -1;
    entry.completion = completion;
    timed.push_back(entry);
    if (anchor != ANCHOR_EDGE) begin
      scripted[tag] = 1;
    end
    return entry.due;
  endfunction

  function automatic void anchor_seen(anchor_e anchor, int tag);
    foreach (timed[index]) begin
      if (timed[index].anchor == anchor && timed[index].tag == tag && timed[index].due < 0) begin
        timed[index].due = cycle + longint'(timed[index].edges);
      end
    end
  endfunction

  function automatic void release_all();
    held.delete();
  endfunction

  function automatic int pending();
    return outstanding.size() + completions.size() + timed.size();
  endfunction

  // a dispatch taken before an engine reset is discarded before the reset ends
  bit discard = 0;

  always @(negedge rst_n) begin
    outstanding.delete();
    completions.delete();
    timed.delete();
    stalled = 0;
    discard = 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (ing_valid && ing_ready) begin
      records[int'(ing_tag)] = '{ing_key_valid, ing_key};
      anchor_seen(ANCHOR_INGRESS, int'(ing_tag));
    end

    if (dsp_valid && dsp_ready) begin
      outstanding_t entry;
      entry.slot = dsp_slot;
      entry.gen = dsp_gen;
      entry.tag = dsp_tag;
      entry.due = cycle + longint'(rng_range(delay_min, delay_max));
      if (!scripted.exists(int'(dsp_tag))) begin
        outstanding.push_back(entry);
      end
      anchor_seen(ANCHOR_DISPATCH, int'(dsp_tag));
    end

    if (cmp_valid && cmp_ready) begin
      void'(completions.pop_front());
      stalled = 0;
    end
    else if (cmp_valid && rst_n) begin
      stalled++;
      if (stalled == COMPLETION_STALL_BOUND) begin
        fail($sformatf("completion of slot %0d gen %0d offered for %0d cycles and not taken",
                       cmp_slot, cmp_gen, stalled));
      end
    end

    if (auto_complete) begin
      for (int index = 0; index < outstanding.size(); index++) begin
        if (!held.exists(int'(outstanding[index].tag)) && outstanding[index].due <= cycle) begin
          completion_t completion;
          completion = build(outstanding[index], pick_status());
          completions.push_back(completion);
          if (rng_percent(repeat_percent)) begin
            completions.push_back(completion);
          end
          outstanding.delete(index);
          index--;
        end
      end
    end

    // timed completions due at the next edge go ahead of the queue, behind an offer still held
    begin
      int position;
      position = cmp_valid && !cmp_ready && completions.size() > 0 ? 1 : 0;
      for (int index = 0; index < timed.size(); index++) begin
        if (timed[index].due >= 0 && timed[index].due <= cycle + 1) begin
          completions.insert(position, timed[index].completion);
          position++;
          timed.delete(index);
          index--;
        end
      end
    end

    if (ready_script.size() > 0) begin
      dsp_ready <= #(DRIVE_DELAY) ready_script.pop_front();
    end
    else begin
      dsp_ready <= #(DRIVE_DELAY) rng_percent(ready_percent);
    end

    if (cmp_valid && !cmp_ready && completions.size() > 0 && !discard) begin
      // hold the offered completion
    end
    else if (completions.size() > 0 && !rng_percent(gap_percent)) begin
      cmp_valid <= #(DRIVE_DELAY) 1'b1;
      cmp_slot <= #(DRIVE_DELAY) completions[0].slot;
      cmp_gen <= #(DRIVE_DELAY) completions[0].gen;
      cmp_key_valid <= #(DRIVE_DELAY) completions[0].key_valid;
      cmp_status <= #(DRIVE_DELAY) completions[0].status;
      cmp_key <= #(DRIVE_DELAY) completions[0].keys;
    end
    else begin
      cmp_valid <= #(DRIVE_DELAY) 1'b0;
      cmp_slot <= #(DRIVE_DELAY) 7'(rng64());
      cmp_gen <= #(DRIVE_DELAY) 1'(rng64());
      cmp_key_valid <= #(DRIVE_DELAY) 4'(rng64());
      cmp_status <= #(DRIVE_DELAY) 2'(rng64());
      cmp_key <= #(DRIVE_DELAY) rng256();
    end
    discard = 0;
  end

  // a completion timed 0 edges after a dispatch transfer is offered in the cycle in which the dispatch
  // is offered and taken, so that both transfer at the same edge
  always @(negedge clk) begin
    if (rst_n && dsp_valid && dsp_ready && !cmp_valid) begin
      for (int index = 0; index < timed.size(); index++) begin
        if (timed[index].anchor == ANCHOR_DISPATCH && timed[index].tag == int'(dsp_tag)
            && timed[index].edges == 0 && timed[index].due < 0) begin
          completions.push_front(timed[index].completion);
          cmp_valid <= 1'b1;
          cmp_slot <= timed[index].completion.slot;
          cmp_gen <= timed[index].completion.gen;
          cmp_key_valid <= timed[index].completion.key_valid;
          cmp_status <= timed[index].completion.status;
          cmp_key <= timed[index].completion.keys;
          timed.delete(index);
          break;
        end
      end
    end
  end

endmodule
