// Scan shift testbench

`timescale 1ns/10ps

module hsr_scan_tb;

  parameter real PERIOD = 40.0;
  parameter integer MARKER_BITS = 8;
  parameter integer PATTERN_BITS = 48;

  // Ports, every input low
  `include "hsr_ports.vh"

  // Chains traced from the netlist
  `include "scan_chains.vh"

  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  integer failed = 0;
  integer chain;

  // Send 1110, the chain number in four bits, then 0011 repeated
  function pattern_bit(input integer chain, input integer index);
    begin
      if (index < 4) begin
        pattern_bit = index != 3;
      end else if (index < MARKER_BITS) begin
        pattern_bit = (chain >> (MARKER_BITS - 1 - index)) & 1;
      end else begin
        pattern_bit = ((index - MARKER_BITS) % 4) >= 2;
      end
    end
  endfunction

  // Shift every chain on one clock, the other clock held low
  task shift(input integer clock);
    integer cycles;
    integer cycle;
    integer index;
    reg expected;
    reg observed;
    begin
      cycles = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_clock(chain) == clock && chain_length(chain) + PATTERN_BITS > cycles) begin
          cycles = chain_length(chain) + PATTERN_BITS;
        end
      end
      $display("scan_shift_sim: shifting the chains on %0s for %0d cycles", clock ? "ring_clk" : "clk", cycles);

      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        // Drive the next bit between edges
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (chain_clock(chain) == clock) begin
            scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
          end
        end
        #(PERIOD / 4.0);
        if (clock) ring_clk = 1'b1; else clk = 1'b1;
        #(PERIOD / 4.0);

        // Compare each output with the bit sent exactly its length of clocks earlier
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          index = cycle + 1 - chain_length(chain);
          if (chain_clock(chain) == clock && index >= 0 && index < PATTERN_BITS) begin
            expected = pattern_bit(chain, index) ^ chain_inverted(chain);
            observed = scan_out[chain];
            if (observed !== 1'b0 && observed !== 1'b1) begin
              unknowns[chain] = unknowns[chain] + 1;
            end
            if (observed !== expected) begin
              if (mismatches[chain] == 0) first_bad[chain] = index;
              mismatches[chain] = mismatches[chain] + 1;
            end
          end
        end

        #(PERIOD / 4.0);
        if (clock) ring_clk = 1'b0; else clk = 1'b0;
        #(PERIOD / 4.0);
        if ((cycle + 1) % 256 == 0) begin
          $display("scan_shift_sim: cycle %0d of %0d", cycle + 1, cycles);
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    road_ready = 1'b1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("scan_shift_sim: shift mode, test_mode and scan_en at 1, both resets released, %0.1f ns period", PERIOD);
    #(PERIOD / 2.0);

    // Shift the core chains, then the ring chains
    shift(0);
    shift(1);

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d bits out after exactly %0d clocks of %0s", chain, PATTERN_BITS,
                 chain_length(chain), chain_clock(chain) ? "ring_clk" : "clk");
      end else begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d of %0d bits wrong, %0d unknown, first at bit %0d", chain, mismatches[chain],
                 PATTERN_BITS, unknowns[chain], first_bad[chain]);
      end
    end
    if (failed == 0) begin
      $display("PASS shift: %0d chains shift", CHAINS);
    end else begin
      $display("FAIL shift: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
