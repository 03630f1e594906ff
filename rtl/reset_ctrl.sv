// Reset synchronizers, the core reset pipeline and the output force.
module reset_ctrl (
  input  logic       clk,
  input  logic       clk_apb,
  input  logic       rst_core_n,
  input  logic       rst_apb_n,
  input  logic       test_mode,

  // SYNCHRONIZED RESETS
  output logic       apb_rst_n,
  output logic       rst_bridge_n,
  output logic       rst_regs_n,
  output logic       rst_cfg_n,
  output logic       rst_quarantine_n,
  output logic       rst_egress_n,
  output logic       rst_enq_n,
  output logic [7:0] rst_port_n,

  // OUTPUT FORCE
  input  logic       enq_ready_q,
  input  logic [7:0] grant_valid_q,
  input  logic [7:0] quarantine_q,
  output logic       enq_ready,
  output logic [7:0] mac_grant_valid,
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
  // Stage 1 sits in the west band. Stage 2 has one register per unit and per
  // partition, placed near its loads, so every partition and every top unit
  // leaves reset in the same cycle. Stage 3 holds enq_ready one cycle longer.
  logic rst_west_n;

  always_ff @(posedge clk) begin
    rst_west_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    rst_bridge_n <= rst_west_n;
    rst_regs_n <= rst_west_n;
    rst_cfg_n <= rst_west_n;
    rst_quarantine_n <= rst_west_n;
    rst_egress_n <= rst_west_n;
    rst_port_n <= {8{rst_west_n}};
  end

  logic rst_enq_early_n;

  always_ff @(posedge clk) begin
    rst_enq_early_n <= rst_west_n;
    rst_enq_n <= rst_enq_early_n;
  end

  // OUTPUT FORCE
  // The synchronizer output asserts without a clock edge, so no transfer is
  // offered while the pipeline above is still on its way into reset.
  logic outputs_on;

  assign outputs_on = core_sync_n & !test_mode;
  assign enq_ready = enq_ready_q & outputs_on;
  assign mac_grant_valid = grant_valid_q & {8{outputs_on}};
  assign safety_quarantine = quarantine_q & {8{outputs_on}};

endmodule
