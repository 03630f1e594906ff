// Reset synchronizers, the west end of the core reset pipeline and the flag force.
module reset_ctrl (
  input  logic       clk,
  input  logic       clk_apb,
  input  logic       rst_core_n,
  input  logic       rst_apb_n,
  input  logic       test_mode,

  // SYNCHRONIZED RESETS
  output logic       apb_rst_n,
  output logic       rst_far_n,          // to the stages beside the bands, the egress slices and enqueue
  output logic       rst_bridge_n,
  output logic       rst_regs_n,
  output logic       rst_cfg_n,
  output logic       rst_quarantine_n,

  // FLAG FORCE
  input  logic [7:0] quarantine_q,
  output logic [7:0] safety_quarantine
);

  // SYNCHRONIZERS
  logic core_sync_n;

  reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  reset_sync u_apb_sync (
    .clk       (clk_apb),
    .arst_n    (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // CORE RESET PIPELINE
  // Stage 1 sits in the west band and crosses the die. Stage 2 is one
  // register beside each group of loads: the west units here, one per band
  // (which also resets its partition), one per egress slice and one at the
  // enqueue pins. Stage 3 is each partition's own boundary register, and the
  // enqueue unit has a matching third stage, so enq_ready rises only after
  // every partition has left reset.
  always_ff @(posedge clk) begin
    rst_far_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    rst_bridge_n <= rst_far_n;
    rst_regs_n <= rst_far_n;
    rst_cfg_n <= rst_far_n;
    rst_quarantine_n <= rst_far_n;
  end

  // FLAG FORCE
  // The quarantine flags are west pins beside this synchronizer, which asserts
  // without a clock edge. The quarantine register is cleared by the third edge
  // of a reset and stays clear until at least the third edge after this
  // synchronizer releases, so the release never changes a pin.
  assign safety_quarantine = quarantine_q & {8{core_sync_n & !test_mode}};

endmodule
