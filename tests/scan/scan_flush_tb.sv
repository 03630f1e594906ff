// Scan shift test of a netlist: every chain carries a random pattern from its scan input to its scan output.
module scan_flush_tb;

  `include "chains.svh"
  `include "dut.svh"

  // PATTERN
  // Bit i of chain c, from a hash, so that nothing needs storing.
  function automatic bit pattern(int chain, int index);
    logic [31:0] value;
    value = 32'h9e3779b9 * (index + 1) ^ 32'h85ebca6b * (chain + 7);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  function automatic bit phase();
`ifdef SCAN_PHASE
    return `SCAN_PHASE;
`else
    return 1'b0;
`endif
  endfunction

  function automatic int longest();
    int length;
    length = 0;
    foreach (LENGTH[chain])
      length = LENGTH[chain] > length ? LENGTH[chain] : length;
    return length;
  endfunction

  // CLOCK
  // Inputs change and outputs are read at the falling edge, half a period
  // away from the edges that shift.
  initial begin
    `SCAN_CLOCK = 1'b0;
    forever #(PERIOD / 2) `SCAN_CLOCK = !`SCAN_CLOCK;
  end

  // SHIFT
  int shifts [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int coming;
  int cycle;
  bit done;

  initial begin
    idle_inputs();
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    foreach (shifts[chain]) begin
      shifts[chain] = 0;
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // Outside test mode the phase ring settles to group 0, then shifting starts.
    repeat (8) @(negedge `SCAN_CLOCK);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8) @(negedge `SCAN_CLOCK);

    // At the top, scan_phase is high in the cycle after group 0's edge, so
    // the next edge clocks group 1.
    if (GROUPS > 1)
      while (!phase())
        @(negedge `SCAN_CLOCK);
    coming = 0;
    cycle = 0;
    done = 0;
    while (!done && cycle < 4 * GROUPS * longest() + 1000) begin
      if (GROUPS > 1)
        coming = phase() ? 1 : (coming + 1) % GROUPS;
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == coming) begin
          if (shifts[chain] >= LENGTH[chain]) begin
            compared[chain]++;
            if (scan_out[PORT[chain]] !== (pattern(chain, shifts[chain] - LENGTH[chain]) ^ INVERTED[chain])) begin
              if (errors[chain] < 5)
                $display("chain %0d (scan_out[%0d]): bit %0d came out %b", chain, PORT[chain],
                         shifts[chain] - LENGTH[chain], scan_out[PORT[chain]]);
              errors[chain]++;
            end
          end
          scan_in[PORT[chain]] = pattern(chain, shifts[chain]);
          shifts[chain]++;
        end
        if (compared[chain] < LENGTH[chain])
          done = 0;
      end
      @(negedge `SCAN_CLOCK);
      cycle++;
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d]: group %0d, length %0d, %0d bits compared, %0d wrong",
                 chain, PORT[chain], PORT[chain], GROUP[chain], LENGTH[chain], compared[chain], errors[chain]);
        if (errors[chain] > 0 || compared[chain] < LENGTH[chain])
          failed++;
      end
      if (failed > 0) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1, "scan flush failed");
      end
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
