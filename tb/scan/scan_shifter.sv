module scan_shifter #(
  parameter int CHAINS = 2,
  parameter int LONGEST = 8192
) (
  output logic clk,
  output logic test_mode,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // bits compared beyond the longest chain
  localparam int EXTRA = 256;
  localparam int REPORTED = 4;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][LONGEST + EXTRA];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // xorshift step
  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    string path;
    int handle;
    int fields;
    int chain;
    int flops;
    int inversions;
    int seed;
    int cycles;
    int failures;
    int unsigned state;
    bit value;
    int run;
    bit expected;

    clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // traced chain figures: chain, length, inversions a line
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FLUSH FAIL: no +chains=FILE given");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FLUSH FAIL: cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", chain, flops, inversions);
      if (fields != 3 || chain < 0 || chain >= CHAINS || flops < 1 || flops > LONGEST) begin
        $display("SCAN FLUSH FAIL: bad line in %s", path);
        $finish;
      end
      length[chain] = flops;
      inverting[chain] = inversions[0];
    end
    $fclose(handle);
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FLUSH FAIL: no figures for chain %0d in %s", chain, path);
        $finish;
      end
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles = cycles + EXTRA;

    // runs of 1 to 5 equal bits, and every sixteenth run 16 long
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) + seed;
      if (state == 0) begin
        state = 1;
      end
      state = next_random(state);
      value = state[31];
      run = 0;
      for (int position = 0; position < cycles; position++) begin
        if (run == 0) begin
          state = next_random(state);
          run = (state[7:4] == 0) ? 16 : 1 + int'(state[15:8]) % 5;
          value = !value;
        end
        pattern[chain][position] = value;
        run--;
      end
      scan_in[chain] = pattern[chain][0];
    end

    // shift at 10 ns; the output after edge e carries the bit driven before edge e - length + 1
    #20;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]] ^ inverting[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] + mismatches[chain] <= REPORTED) begin
              $display("scan_flush: chain %0d after edge %0d: unknown value, expected %b", chain, edge_count, expected);
            end
          end else if (scan_out[chain] != expected) begin
            mismatches[chain]++;
            if (unknowns[chain] + mismatches[chain] <= REPORTED) begin
              $display("scan_flush: chain %0d after edge %0d: %b, expected %b", chain, edge_count, scan_out[chain],
                       expected);
            end
          end
        end
        if (edge_count < cycles) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, %0d flops, %0s: %0d bits compared, %0d mismatches, %0d unknown", chain,
               length[chain], inverting[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain],
               unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains deliver a wrong sequence", failures, CHAINS);
    end
    $finish;
  end

endmodule
