// Group clock gates, with the four-phase ring that staggers them in test mode.
module shift_clock_ctrl (
  input  logic       clk_core,
  input  logic       clk_apb,
  input  logic       test_mode,
  input  logic       rst_n,              // the core reset pin, which the tester drives in test mode
  output logic       clk_top,
  output logic [7:0] clk_port,
  output logic       clk_apb_mux,
  output logic       scan_phase
);

  // PHASE RING
  // These four flops are not scanned. Outside test mode, and in test mode
  // while the core reset pin is low, they hold group 0. Otherwise the ring
  // rotates and recovers from any start state, because a bit enters at
  // position 0 only when bits 0 to 2 are clear. The reset gives it a known
  // start, so that a pattern simulation from power-up in test mode sees known
  // group clocks.
  logic [3:0] ring;

  always_ff @(posedge clk_core) begin
    if (!test_mode || !rst_n) begin
      ring <= 4'b0001;
    end else begin
      ring <= {ring[2:0], ~|ring[2:0]};
    end
  end

  // Group 0 pulses at the edge that follows a cycle with ring[0] set, so this
  // register is high in exactly the cycles that group 0's edge starts.
  always_ff @(posedge clk_core) begin
    scan_phase <= test_mode & ring[0];
  end

  // GROUP CLOCK GATES
  // The test enable is the inverse of test_mode, not scan_en, so that every
  // gate passes every pulse in functional mode and only its phase in test mode.
  // While the core reset is asserted every gate passes every pulse in test mode
  // too, so that each partition's reset stages are clocked.
  logic test_bypass;

  assign test_bypass = !test_mode || !rst_n;

  clock_gate u_gate_top (
    .clk     (clk_core),
    .en      (ring[0]),
    .test_en (test_bypass),
    .gclk    (clk_top)
  );

  for (genvar p = 0; p < 8; p++) begin : g_port_gate
    clock_gate u_gate (
      .clk     (clk_core),
      .en      (ring[p / 2]),
      .test_en (test_bypass),
      .gclk    (clk_port[p])
    );
  end

  // APB CLOCK
  clock_mux u_apb_mux (
    .clk0    (clk_apb),
    .clk1    (clk_top),
    .sel     (test_mode),
    .clk_out (clk_apb_mux)
  );

endmodule
