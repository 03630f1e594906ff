// Scan shift test of a netlist: every chain carries a random pattern from its scan input to its scan output.
module scan_flush_tb;

  `include "chains.svh"
  `include "dut.svh"

  // TESTER TIMING
  // Drive and strobe delays count from an edge of the chain's own group. The
  // shift constraints let scan_in change from 0 to 1.28 ns after that edge
  // (1.7 ns at the partition) and hold scan_out valid from 1.92 ns (1.5 ns)
  // until the group's next edge.
  localparam realtime CORE_PERIOD = 0.8ns;
  localparam realtime GROUP_PERIOD = 3.2ns;        // each group, and clk at the partition
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime DRIVE_DELAY = 0.4ns;         // scan_in after its group's edge
  localparam realtime STROBE_DELAY = 2.8ns;        // scan_out after its group's edge
  localparam realtime PHASE_DELAY = 0.64ns;        // scan_phase after a clk_core edge
  localparam int CORE_RESET_CYCLES = 4;            // scan clock edges in test mode
  localparam realtime APB_RESET = 10ns;
  localparam realtime SCAN_EN_LEAD = 3.2ns;        // also the settling time of test_mode

  // The partition's clock is its group's clock, one core pulse in four.
  localparam realtime CLOCK_PERIOD = GROUPS > 1 ? CORE_PERIOD : GROUP_PERIOD;
  localparam realtime CLOCK_HIGH = CORE_PERIOD / 2;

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

  // CLOCKS
  initial begin
    `SCAN_CLOCK = 1'b0;
    forever begin
      #(CLOCK_PERIOD - CLOCK_HIGH) `SCAN_CLOCK = 1'b1;
      #(CLOCK_HIGH) `SCAN_CLOCK = 1'b0;
    end
  end

`ifdef SCAN_APB_CLOCK
  initial begin
    `SCAN_APB_CLOCK = 1'b0;
    forever #(APB_PERIOD / 2) `SCAN_APB_CLOCK = !`SCAN_APB_CLOCK;
  end
`endif

  task automatic drive_point(int edges);
    repeat (edges) @(posedge `SCAN_CLOCK);
    #(DRIVE_DELAY);
  endtask

  task automatic phase_point();
    @(posedge `SCAN_CLOCK);
    #(PHASE_DELAY);
  endtask

  // SHIFT
  int shifts [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int finished;
  int phase_errors;
  int cycle;

  // One pass is one edge of the group: scan_in takes the next bit at the drive
  // delay, and scan_out shows at the strobe delay what that edge shifted out.
  task automatic shift_group(int group);
    bit busy;
    busy = 1;
    while (busy) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == group) begin
          scan_in[PORT[chain]] = pattern(chain, shifts[chain]);
          shifts[chain]++;
        end
      end

      #(STROBE_DELAY - DRIVE_DELAY);
      busy = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == group) begin
          if (shifts[chain] > LENGTH[chain]) begin
            compared[chain]++;
            if (scan_out[PORT[chain]] !== (pattern(chain, shifts[chain] - 1 - LENGTH[chain]) ^ INVERTED[chain])) begin
              if (errors[chain] < 5)
                $display("chain %0d (scan_out[%0d]): bit %0d came out %b", chain, PORT[chain],
                         shifts[chain] - 1 - LENGTH[chain], scan_out[PORT[chain]]);
              errors[chain]++;
            end
          end
          if (compared[chain] < LENGTH[chain])
            busy = 1;
        end
      end

      #(GROUP_PERIOD - STROBE_DELAY + DRIVE_DELAY);
    end
    finished++;
  endtask

  initial begin
    idle_inputs();
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    finished = 0;
    phase_errors = 0;
    foreach (shifts[chain]) begin
      shifts[chain] = 0;
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // ENTRY
    // test_mode moves the APB domain onto group 0's clock, so it changes
    // only while both resets are asserted. With the core reset asserted in
    // test mode every group clock passes every edge and the reset
    // synchronizers are bypassed, so these edges clear the reset pipeline.
    `SCAN_RESET = 1'b0;
`ifdef SCAN_APB_RESET
    `SCAN_APB_RESET = 1'b0;
`endif
    drive_point(1);
    test_mode = 1'b1;
    #(SCAN_EN_LEAD);
    drive_point(CORE_RESET_CYCLES);
    scan_en = 1'b1;
    #(SCAN_EN_LEAD);
    if ($realtime < APB_RESET)
      #(APB_RESET - $realtime);
    drive_point(1);
    `SCAN_RESET = 1'b1;
`ifdef SCAN_APB_RESET
    `SCAN_APB_RESET = 1'b1;
`endif

    // GROUP 0
    // The reset pins have no hold check, so which edge first sees the release
    // is unknown. scan_phase stays high from reset until one cycle after that
    // edge, and then rises in the cycle after each group 0 edge.
    cycle = 0;
    if (GROUPS > 1) begin
      do begin
        phase_point();
        cycle++;
      end while (phase() && cycle < 4 * GROUPS);
      do begin
        phase_point();
        cycle++;
      end while (!phase() && cycle < 4 * GROUPS);
      if (!phase()) begin
        $display("scan_phase: no group 0 edge within %0d cycles of the reset release", cycle);
        phase_errors++;
      end
    end else begin
      phase_point();
    end

    // Shifting starts from the next edge of each group after the one found.
    for (int group = 0; group < GROUPS; group++) begin
      automatic int index = group;
      fork
        begin
          #(GROUP_PERIOD + index * CORE_PERIOD - PHASE_DELAY + DRIVE_DELAY);
          shift_group(index);
        end
      join_none
    end

    // scan_phase must stay on the ring's rotation throughout.
    cycle = 0;
    while (finished < GROUPS && cycle < 4 * GROUPS * longest() + 1000) begin
      phase_point();
      cycle++;
      if (GROUPS > 1 && phase() != (cycle % GROUPS == 0)) begin
        if (phase_errors < 5)
          $display("scan_phase: %b in cycle %0d after group 0", phase(), cycle);
        phase_errors++;
      end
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
      if (phase_errors > 0)
        $display("SCAN FAIL: scan_phase wrong %0d times", phase_errors);
      if (failed > 0)
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      if (failed > 0 || phase_errors > 0)
        $fatal(1, "scan flush failed");
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
