module txs_scoreboard
  import txs_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ing_valid,
  input logic ing_ready,
  input logic [14:0] ing_tag,
  input logic [3:0] ing_key_valid,
  input logic [3:0] ing_key_write,
  input logic [255:0] ing_key,
  input logic dsp_valid,
  input logic dsp_ready,
  input logic [6:0] dsp_slot,
  input logic dsp_gen,
  input logic [14:0] dsp_tag,
  input logic cmp_valid,
  input logic cmp_ready,
  input logic [6:0] cmp_slot,
  input logic cmp_gen,
  input logic [3:0] cmp_key_valid,
  input logic [1:0] cmp_status,
  input logic [255:0] cmp_key
);

  // controls from the tests
  bit checking = 0;
  bit full_ring_check = 1;
  bit dispatch_enabled = 1;
  bit trace = 0;

  longint cycle = 0;

  // ring, and transactions taken at the port that wait in the ingress buffers for a slot
  txs_txn ring [SLOTS];
  int head_sequence = 0;
  int tail_sequence = 0;
  int accepted_sequence = 0;
  txs_txn entering [$];
  int full_cycles = 0;
  bit full_reported = 0;
  int live_peak = 0;
  txs_txn by_tag [int];

  // lock lists and bank append order
  txs_lock_list lists [bit [63:0]];
  txs_append bank_queue [BANKS][$];
  int bucket_ways [BANKS * BUCKETS];
  bit dirty = 0;

  // register model
  longint counter [COUNTER_FIRST:COUNTER_LAST];
  longint counter_history [COUNTER_FIRST:COUNTER_LAST][32];

  // dispatch port tracking
  bit previous_valid = 0;
  bit previous_transfer = 0;
  bit skid_candidate = 0;
  longint hold_start = 0;
  bit [6:0] previous_slot = 0;
  bit previous_gen = 0;
  bit [14:0] previous_tag = 0;

  // events for the tests
  txs_txn transfer_log [$];
  completion_record_t completion_log [$];
  longint ingress_transfers = 0;
  longint dispatch_transfers = 0;
  longint completions_taken = 0;
  longint completions_dropped = 0;
  longint last_progress_cycle = 0;

  // reset tracking
  longint release_cycle = 0;
  bit awaiting_ready = 0;
  bit sweep_reported = 0;
  int sweep_worst = 0;

  initial begin
    for (int row = 0; row < BANKS * BUCKETS; row++) begin
      bucket_ways[row] = 0;
    end
    for (int address = COUNTER_FIRST; address <= COUNTER_LAST; address++) begin
      counter[address] = 0;
      for (int age = 0; age < 32; age++) begin
        counter_history[address][age] = 0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      ring[slot] = null;
    end
  end

  // queries
  function automatic int live();
    return tail_sequence - head_sequence;
  endfunction

  function automatic bit [31:0] expected_status(bit dispatch_valid);
    bit [31:0] value;
    int live_count;
    live_count = live();
    value = 32'b0;
    value[7:0] = live_count[7:0];
    value[14:8] = 7'(head_sequence % SLOTS);
    value[15] = 1'((head_sequence / SLOTS) % 2);
    value[22:16] = 7'(tail_sequence % SLOTS);
    value[23] = 1'((tail_sequence / SLOTS) % 2);
    value[24] = 1'b1;
    value[25] = dispatch_valid;
    return value;
  endfunction

  function automatic txs_txn find(int tag);
    if (by_tag.exists(tag)) begin
      return by_tag[tag];
    end
    return null;
  endfunction

  function automatic int waiting_count();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ring[slot] != null && ring[slot].state == TX_WAITING) begin
        count++;
      end
    end
    return count;
  endfunction

  // lowest value a counter may read when sampled after the given number of cycles of delay
  function automatic longint counter_floor(int address, int age);
    return counter_history[address][age];
  endfunction

  // lock model
  function automatic bit holds(txs_txn txn, int position);
    txs_lock_list list;
    bit [63:0] key;
    key = txn.key[position];
    if (!lists.exists(key)) begin
      return 0;
    end
    list = lists[key];
    foreach (list.entries[index]) begin
      txs_txn other;
      other = list.entries[index];
      if (other == txn) begin
        return 1;
      end
      if (txn.mode_write[position] || other.mode_write[list.positions[index]]) begin
        return 0;
      end
    end
    return 0;
  endfunction

  function automatic bit holds_all(txs_txn txn);
    if (txn.placed != ones(txn.mask)) begin
      return 0;
    end
    for (int position = 0; position < KEYS; position++) begin
      if (txn.mask[position] && !holds(txn, position)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string blocker(txs_txn txn);
    if (txn.placed != ones(txn.mask)) begin
      return "an append of it still waits for a way in a full bucket";
    end
    for (int position = 0; position < KEYS; position++) begin
      txs_lock_list list;
      if (!txn.mask[position]) begin
        continue;
      end
      list = lists[txn.key[position]];
      foreach (list.entries[index]) begin
        txs_txn other;
        other = list.entries[index];
        if (other == txn) begin
          break;
        end
        if (txn.mode_write[position] || other.mode_write[list.positions[index]]) begin
          return $sformatf("key %h position %0d is held or first claimed by %s, state %s, %s",
                           txn.key[position], position, other.name(), other.state.name(),
                           other.mode_write[list.positions[index]] ? "write" : "read");
        end
      end
    end
    return "nothing";
  endfunction

  function automatic void place_appends(int bank);
    while (bank_queue[bank].size() > 0) begin
      txs_append append;
      bit [63:0] key;
      int row;
      append = bank_queue[bank][0];
      key = append.txn.key[append.position];
      row = key_row(key);
      if (!lists.exists(key)) begin
        if (bucket_ways[row] >= WAYS) begin
          break;
        end
        lists[key] = new();
        bucket_ways[row]++;
      end
      lists[key].entries.push_back(append.txn);
      lists[key].positions.push_back(append.position);
      append.txn.placed++;
      void'(bank_queue[bank].pop_front());
      dirty = 1;
    end
  endfunction

  function automatic void remove_entry(txs_txn txn, int position);
    bit [63:0] key;
    txs_lock_list list;
    key = txn.key[position];
    if (!lists.exists(key)) begin
      fail($sformatf("scoreboard: %s releases key %h that has no list", txn.name(), key));
      return;
    end
    list = lists[key];
    foreach (list.entries[index]) begin
      if (list.entries[index] == txn) begin
        list.entries.delete(index);
        list.positions.delete(index);
        break;
      end
    end
    if (list.entries.size() == 0) begin
      lists.delete(key);
      bucket_ways[key_row(key)]--;
    end
    dirty = 1;
  endfunction

  function automatic void update_ready();
    if (!dirty) begin
      return;
    end
    dirty = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      txs_txn txn;
      txn = ring[slot];
      if (txn == null || txn.state != TX_WAITING || txn.ready) begin
        continue;
      end
      if (holds_all(txn)) begin
        txn.ready = 1;
        txn.ready_cycle = cycle;
        txn.chances = 0;
      end
    end
  endfunction

  function automatic void advance_head();
    while (head_sequence < tail_sequence && ring[head_sequence % SLOTS].state == TX_RETIRED) begin
      head_sequence++;
    end
  endfunction

  // a transaction takes its slot once the ring head has passed the slot's last occupant
  function automatic void fill_ring();
    while (entering.size() > 0 && live() < SLOTS) begin
      txs_txn txn;
      txn = entering.pop_front();
      ring[txn.slot] = txn;
      tail_sequence++;
      if (live() > live_peak) begin
        live_peak = live();
      end
      for (int position = 0; position < KEYS; position++) begin
        if (txn.mask[position]) begin
          txs_append append;
          append = new();
          append.txn = txn;
          append.position = position;
          bank_queue[key_bank(txn.key[position])].push_back(append);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        place_appends(bank);
      end
      dirty = 1;
    end
  endfunction

  // port events
  function automatic void accept_ingress();
    txs_txn txn;
    if (entering.size() >= INGRESS_BUFFER_BOUND) begin
      fail($sformatf("ingress transfer of tag %0d with %0d transactions already waiting for a slot",
                     ing_tag, entering.size()));
    end
    txn = new();
    txn.tag = ing_tag;
    txn.key_valid = ing_key_valid;
    txn.key_write = ing_key_write & ing_key_valid;
    for (int position = 0; position < KEYS; position++) begin
      txn.key[position] = key_at(ing_key, position);
    end
    merge_keys(ing_key_valid, ing_key_write, ing_key, txn.mask, txn.mode_write);
    txn.slot = 7'(accepted_sequence % SLOTS);
    txn.gen = 1'((accepted_sequence / SLOTS) % 2);
    txn.ingress_cycle = cycle;
    accepted_sequence++;
    entering.push_back(txn);
    by_tag[int'(ing_tag)] = txn;
    if (trace) begin
      $display("TRACE %0d accept %s valid %b write %b mask %b mode %b keys %h %h %h %h", cycle,
               txn.name(), ing_key_valid, ing_key_write, txn.mask, txn.mode_write, txn.key[0],
               txn.key[1], txn.key[2], txn.key[3]);
    end
    counter[ADDR_TRANSACTIONS]++;
    ingress_transfers++;
    fill_ring();
  endfunction

  function automatic void take_load(longint load_edge, longint pick_earliest);
    txs_txn txn;
    txn = ring[dsp_slot];
    if (txn == null || txn.state != TX_WAITING || txn.gen != dsp_gen) begin
      fail($sformatf("dispatch of slot %0d gen %0d tag %0d, which holds no waiting transaction",
                     dsp_slot, dsp_gen, dsp_tag));
      return;
    end
    if (txn.tag != dsp_tag) begin
      fail($sformatf("dispatch of slot %0d gen %0d carries tag %0d, expected %0d", dsp_slot,
                     dsp_gen, dsp_tag, txn.tag));
    end
    if (!holds_all(txn)) begin
      fail($sformatf("dispatch of %s before it holds its keys: %s", txn.name(), blocker(txn)));
    end
    if (trace) begin
      $display("TRACE %0d load %s, picked at edge %0d to %0d", load_edge, txn.name(), pick_earliest,
               load_edge);
    end
    txn.state = TX_LOADED;
    txn.pick_earliest = pick_earliest;
    txn.load_cycle = load_edge;
  endfunction

  function automatic string describe(txs_txn txn);
    if (txn == null) begin
      return "free slot";
    end
    return $sformatf("%s %s", txn.name(), txn.state.name());
  endfunction

  function automatic void take_completion();
    txs_txn txn;
    bit accepted;
    completion_record_t record;
    txn = ring[cmp_slot];
    accepted = txn != null;
    if (accepted) begin
      accepted = (txn.state == TX_LOADED || txn.state == TX_TRANSFERRED) && txn.gen == cmp_gen
                 && (cmp_key_valid & txn.mask) == txn.mask;
    end
    record.transfer_edge = cycle;
    record.completion.slot = cmp_slot;
    record.completion.gen = cmp_gen;
    record.completion.key_valid = cmp_key_valid;
    record.completion.status = cmp_status;
    record.completion.keys = cmp_key;
    record.accepted = accepted;
    completion_log.push_back(record);
    if (trace) begin
      $display("TRACE %0d completion slot %0d gen %0d keys %b status %b: %s %s", cycle, cmp_slot,
               cmp_gen, cmp_key_valid, cmp_status, accepted ? "accepted" : "dropped",
               describe(txn));
    end
    if (!accepted) begin
      counter[ADDR_CMP_ERRORS]++;
      completions_dropped++;
      return;
    end
    completions_taken++;
    full_cycles = 0;
    txn.state = TX_RETIRED;
    txn.retire_cycle = cycle;
    if (cmp_status == 2'b00) begin
      counter[ADDR_COMMITS]++;
    end
    if (cmp_status[0]) begin
      counter[ADDR_ABORTS]++;
    end
    if (cmp_status[1]) begin
      counter[ADDR_FAULTS]++;
    end
    for (int position = 0; position < KEYS; position++) begin
      bit [63:0] given;
      if (!txn.mask[position]) begin
        continue;
      end
      given = key_at(cmp_key, position);
      if (given == txn.key[position]) begin
        remove_entry(txn, position);
      end
      else begin
        // the transaction's own key stays held until an engine reset, and a release of a key
        // that nobody holds is dropped by its bank
        if (lists.exists(given)) begin
          fail($sformatf("bench: release of key %h, which others hold, is outside the model",
                         given));
        end
        else begin
          counter[ADDR_RELEASE_ERRORS]++;
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      place_appends(bank);
    end
    advance_head();
    fill_ring();
  endfunction

  function automatic void reset_model();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ring[slot] != null && ring[slot].state != TX_RETIRED) begin
        ring[slot].state = TX_LOST;
      end
      ring[slot] = null;
    end
    lists.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_queue[bank].delete();
    end
    for (int row = 0; row < BANKS * BUCKETS; row++) begin
      bucket_ways[row] = 0;
    end
    for (int address = COUNTER_FIRST; address <= COUNTER_LAST; address++) begin
      counter[address] = 0;
      for (int age = 0; age < 32; age++) begin
        counter_history[address][age] = 0;
      end
    end
    head_sequence = 0;
    tail_sequence = 0;
    accepted_sequence = 0;
    entering.delete();
    full_cycles = 0;
    previous_valid = 0;
    previous_transfer = 0;
    skid_candidate = 0;
    dirty = 0;
  endfunction

  // engine reset, asserted asynchronously
  always @(negedge rst_n) begin
    awaiting_ready = 0;
    reset_model();
    #0.005;
    if (checking && !rst_n && (ing_ready || cmp_ready || dsp_valid)) begin
      fail($sformatf("ports not gated by the reset: ing_ready %b cmp_ready %b dsp_valid %b",
                     ing_ready, cmp_ready, dsp_valid));
    end
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
    awaiting_ready = 1;
    sweep_reported = 0;
  end

  // outputs that are registers change only at a clock edge or with the reset
  realtime edge_time = 0;
  realtime reset_change_time = 0;

  always @(posedge rst_n or negedge rst_n) begin
    reset_change_time = $realtime;
  end

  always @(ing_ready or cmp_ready or dsp_valid or dsp_slot or dsp_gen or dsp_tag) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (checking && changed != edge_time && changed != reset_change_time) begin
      fail($sformatf("ing_ready, cmp_ready or the dispatch register changed between clock edges, at %0.3f ns, edge at %0.3f ns, reset change at %0.3f ns: ing_ready %b cmp_ready %b dsp_valid %b rst_n %b",
                     changed, edge_time, reset_change_time, ing_ready, cmp_ready, dsp_valid, rst_n));
    end
  end

  // clock edge
  always @(posedge clk) begin
    longint edge_index;
    edge_time = $realtime;
    edge_index = cycle;
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (checking && (ing_ready || cmp_ready || dsp_valid)) begin
        fail($sformatf("handshake offered during reset: ing_ready %b cmp_ready %b dsp_valid %b",
                       ing_ready, cmp_ready, dsp_valid));
      end
      previous_valid = 0;
      previous_transfer = 0;
      skid_candidate = 0;
    end
    else begin
      // the banks sweep one row per edge after the release, and the ports stay closed meanwhile
      if (checking && edge_index - release_cycle < SWEEP_ROWS && (ing_ready || cmp_ready)
          && !sweep_reported) begin
        sweep_reported = 1;
        fail($sformatf("ing_ready %b cmp_ready %b at edge %0d after reset release, inside the sweep of %0d rows",
                       ing_ready, cmp_ready, edge_index - release_cycle + 1, SWEEP_ROWS));
      end

      // sweep bound after reset
      if (awaiting_ready) begin
        if (ing_ready && cmp_ready) begin
          int sweep;
          sweep = int'(edge_index - release_cycle);
          if (sweep > sweep_worst) begin
            sweep_worst = sweep;
          end
          awaiting_ready = 0;
        end
        else if (checking && edge_index - release_cycle > SWEEP_BOUND) begin
          fail($sformatf("ing_ready %b cmp_ready %b still low %0d cycles after reset release",
                         ing_ready, cmp_ready, edge_index - release_cycle));
          awaiting_ready = 0;
        end
      end

      // dispatch register, loaded at the previous edge or held; a load at a transfer that ends a hold
      // may take the skid entry, picked at any edge of that hold
      if (dsp_valid) begin
        if (previous_valid && !previous_transfer) begin
          if (dsp_slot != previous_slot || dsp_gen != previous_gen || dsp_tag != previous_tag) begin
            fail($sformatf("dispatch payload changed without a transfer: slot %0d gen %0d tag %0d to slot %0d gen %0d tag %0d",
                           previous_slot, previous_gen, previous_tag, dsp_slot, dsp_gen, dsp_tag));
          end
        end
        else begin
          take_load(edge_index - 1, skid_candidate ? hold_start : edge_index - 1);
        end
      end
      else if (previous_valid && !previous_transfer) begin
        fail($sformatf("dsp_valid fell without a transfer of slot %0d gen %0d", previous_slot,
                       previous_gen));
      end

      // dispatch transfer
      if (dsp_valid && dsp_ready) begin
        txs_txn txn;
        txn = ring[dsp_slot];
        if (txn != null && txn.state == TX_LOADED && txn.gen == dsp_gen) begin
          txn.state = TX_TRANSFERRED;
          txn.transfer_cycle = edge_index;
          transfer_log.push_back(txn);
        end
        counter[ADDR_DISPATCHES]++;
        dispatch_transfers++;
        last_progress_cycle = edge_index;
      end

      // completion
      if (cmp_valid && cmp_ready) begin
        take_completion();
        last_progress_cycle = edge_index;
      end

      // ingress
      if (ing_valid && ing_ready) begin
        accept_ingress();
        last_progress_cycle = edge_index;
      end

      update_ready();

      // ing_ready falls once the ring has been full for a while
      if (live() == SLOTS) begin
        full_cycles++;
      end
      else begin
        full_cycles = 0;
        full_reported = 0;
      end
      if (checking && full_ring_check && full_cycles > RING_FULL_SETTLE && ing_ready
          && !full_reported) begin
        fail($sformatf("ing_ready high with 128 live transactions for %0d cycles", full_cycles));
        full_reported = 1;
      end

      // every ready transaction is loaded within a bound of edges with the skid entry empty, which are
      // those after an edge that left the dispatch register empty or took its content
      if (checking && dispatch_enabled && (!previous_valid || previous_transfer)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          txs_txn txn;
          txn = ring[slot];
          if (txn == null || txn.state != TX_WAITING || !txn.ready) begin
            continue;
          end
          txn.chances++;
          if (txn.chances == LIVENESS_BOUND) begin
            fail($sformatf("%s holds its keys in the model since cycle %0d and is not dispatched",
                           txn.name(), txn.ready_cycle));
          end
        end
      end

      if (dsp_valid && !dsp_ready && (!previous_valid || previous_transfer)) begin
        hold_start = edge_index;
      end
      skid_candidate = previous_valid && !previous_transfer && dsp_valid && dsp_ready;
      previous_valid = dsp_valid;
      previous_transfer = dsp_valid && dsp_ready;
      previous_slot = dsp_slot;
      previous_gen = dsp_gen;
      previous_tag = dsp_tag;
    end

    for (int address = COUNTER_FIRST; address <= COUNTER_LAST; address++) begin
      for (int age = 31; age > 0; age--) begin
        counter_history[address][age] = counter_history[address][age - 1];
      end
      counter_history[address][0] = counter[address];
    end
  end

endmodule
