// Scan shift checks

  localparam real SCAN_HALF = 5.0;

  // Read every flop after each of the last shift cycles, so that a flop on
  // the wrong link is caught unless it matches by chance in all of them
  localparam int PROBE_CYCLES = 8;

  logic [CYCLES-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];
  int flop_reads [CHAINS];
  int flop_errors [CHAINS];
  int first_bad_flop [CHAINS];
  int probe_cycle;

  // Each stage inverts, so a bit leaves a chain of odd length inverted
  function automatic logic expected_out(int chain, int cycle);
    return pattern[chain][cycle - length[chain] + 1] ^ logic'(length[chain] % 2);
  endfunction

  task automatic check_flop(int chain, int position, logic qn);
    logic expected;
    expected = pattern[chain][probe_cycle - position] ^ logic'((position + 1) % 2);
    flop_reads[chain]++;
    if (qn !== expected) begin
      if (flop_errors[chain] == 0 || position < first_bad_flop[chain]) begin
        first_bad_flop[chain] = position;
      end
      flop_errors[chain]++;
    end
  endtask

  initial begin
    int seed;
    int failed_chains;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Start with a flush pattern, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = (cycle < 8) ? logic'((cycle / 2) % 2) : logic'($urandom % 2);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_known[chain] = -1;
      flop_reads[chain] = 0;
      flop_errors[chain] = 0;
      first_bad_flop[chain] = -1;
    end

    // Let the clock controllers settle in shift before the first edge
    $display("scan_mode 1, scan_en 1, fast clocks running");
    #100;

    // Shift, one bit per chain and cycle, and watch every scan_out
    $display("shifting %0d cycles on scan_clk", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (cycle >= length[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== expected_out(chain, cycle)) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle + 1;
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle >= CYCLES - PROBE_CYCLES) begin
        probe_cycle = cycle;
        probe_flops();
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      logic pass;
      pass = mismatches[chain] == 0 && first_known[chain] == length[chain] && flop_errors[chain] == 0;
      verdict = pass ? "PASS" : "FAIL";
      $display("chain %2d %s: %0d flops, first known bit after %0d cycles, %0d of %0d bits wrong, %0d of %0d flop reads wrong  %s",
               chain, domain[chain], length[chain], first_known[chain], mismatches[chain], compared[chain],
               flop_errors[chain], flop_reads[chain], verdict);
      if (mismatches[chain] != 0) begin
        $display("  first wrong bit at scan_out[%0d] after %0d cycles", chain, first_mismatch[chain]);
      end
      if (flop_errors[chain] != 0) begin
        $display("  lowest position that holds a wrong bit: %0d", first_bad_flop[chain]);
      end
      if (!pass) begin
        failed_chains++;
      end
    end
    $display("%0d chains passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end
