// Top level: eight port partitions with the register, enqueue, time and grant logic around them.
module tropicbird_tsn (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,

  // ENQUEUE
  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [63:0]  enq_data,

  // NETWORK TIME
  input  logic [63:0]  ptp_time,

  // GRANTS
  output logic [7:0]   mac_grant_valid,
  input  logic [7:0]   mac_grant_ready,
  output logic [511:0] mac_grant_data,

  // SAFETY
  output logic [7:0]   safety_quarantine,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  output logic         scan_phase
);

  // CLOCKS
  logic       clk_top;
  logic [7:0] clk_port;
  logic       clk_apb_mux;

  shift_clock_ctrl u_shift_clock (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n),
    .clk_top     (clk_top),
    .clk_port    (clk_port),
    .clk_apb_mux (clk_apb_mux),
    .scan_phase  (scan_phase)
  );

  // RESETS
  logic       apb_rst_n;
  logic       rst_far_n;
  logic       rst_bridge_n;
  logic       rst_regs_n;
  logic       rst_cfg_n;
  logic       rst_quarantine_n;
  logic [7:0] quarantine;

  reset_ctrl u_reset (
    .clk               (clk_top),
    .clk_apb           (clk_apb_mux),
    .rst_core_n        (rst_core_n),
    .rst_apb_n         (rst_apb_n),
    .test_mode         (test_mode),
    .apb_rst_n         (apb_rst_n),
    .rst_far_n         (rst_far_n),
    .rst_bridge_n      (rst_bridge_n),
    .rst_regs_n        (rst_regs_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_quarantine_n  (rst_quarantine_n),
    .quarantine_q      (quarantine),
    .safety_quarantine (safety_quarantine)
  );

  // REGISTER ACCESS
  logic        req_valid;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        regs_rsp_valid;
  logic [31:0] regs_rsp_rdata;
  logic        regs_rsp_error;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_rdata;
  logic        cfg_rsp_error;

  // Only one unit answers a request, so the answers are merged by OR.
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  assign rsp_valid = regs_rsp_valid | cfg_rsp_valid;
  assign rsp_rdata = regs_rsp_rdata | cfg_rsp_rdata;
  assign rsp_error = regs_rsp_error | cfg_rsp_error;

  apb_bridge u_apb_bridge (
    .clk_apb   (clk_apb_mux),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr[15:2]),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .test_mode (test_mode),
    .clk       (clk_top),
    .rst_n     (rst_bridge_n),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_strb  (req_strb),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata),
    .rsp_error (rsp_error)
  );

  // GLOBAL REGISTERS
  logic        bcast_valid;
  logic [1:0]  bcast_index;
  logic [31:0] bcast_data;
  logic [7:0]  port_enable;
  logic [7:0]  reload_busy;
  logic        release_valid;
  logic [7:0]  release_mask;
  logic        inject_valid;
  logic [2:0]  inject_port;
  logic        inject_copy;
  logic        inject_target;
  logic        inject_double;
  logic [7:0]  mismatch_event;
  logic [7:0]  enq_drop_event;
  logic [7:0]  protocol_error_event;
  logic [7:0]  band_corrected_a;
  logic [7:0]  band_corrected_b;

  global_regs u_global_regs (
    .clk                  (clk_top),
    .rst_n                (rst_regs_n),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_strb             (req_strb),
    .rsp_valid            (regs_rsp_valid),
    .rsp_rdata            (regs_rsp_rdata),
    .rsp_error            (regs_rsp_error),
    .bcast_valid          (bcast_valid),
    .bcast_index          (bcast_index),
    .bcast_data           (bcast_data),
    .port_enable          (port_enable),
    .quarantine           (quarantine),
    .reload_busy          (reload_busy),
    .release_valid        (release_valid),
    .release_mask         (release_mask),
    .inject_valid         (inject_valid),
    .inject_port          (inject_port),
    .inject_copy          (inject_copy),
    .inject_target        (inject_target),
    .inject_double        (inject_double),
    .mismatch_event       (mismatch_event),
    .corrected_a_event    (band_corrected_a),
    .corrected_b_event    (band_corrected_b),
    .enq_drop_event       (enq_drop_event),
    .protocol_error_event (protocol_error_event)
  );

  // REGISTER DISTRIBUTION
  logic [7:0]       band_cfg_valid;
  logic             band_cfg_write;
  logic             band_cfg_global;
  logic [9:0]       band_cfg_addr;
  logic [31:0]      band_cfg_wdata;
  logic [7:0]       band_cfg_rvalid;
  logic [7:0][31:0] band_cfg_rdata;
  logic [7:0]       band_cfg_error;

  cfg_dist u_cfg_dist (
    .clk         (clk_top),
    .rst_n       (rst_cfg_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .rsp_valid   (cfg_rsp_valid),
    .rsp_rdata   (cfg_rsp_rdata),
    .rsp_error   (cfg_rsp_error),
    .bcast_valid (bcast_valid),
    .bcast_index (bcast_index),
    .bcast_data  (bcast_data),
    .cfg_valid   (band_cfg_valid),
    .cfg_write   (band_cfg_write),
    .cfg_global  (band_cfg_global),
    .cfg_addr    (band_cfg_addr),
    .cfg_wdata   (band_cfg_wdata),
    .cfg_rvalid  (band_cfg_rvalid),
    .cfg_rdata   (band_cfg_rdata),
    .cfg_error   (band_cfg_error)
  );

  // QUARANTINE AND RELOAD
  logic [7:0] port_live;
  logic [7:0] band_mismatch;
  logic [7:0] band_reload_done;
  logic [7:0] band_block;
  logic [7:0] band_reload;
  logic [7:0] band_inject;
  logic [7:0] band_inject_copy;
  logic [7:0] band_inject_target;
  logic [7:0] band_inject_double;

  quarantine_ctrl u_quarantine (
    .clk               (clk_top),
    .rst_n             (rst_quarantine_n),
    .port_enable       (port_enable),
    .release_valid     (release_valid),
    .release_mask      (release_mask),
    .inject_valid      (inject_valid),
    .inject_port       (inject_port),
    .inject_copy       (inject_copy),
    .inject_target     (inject_target),
    .inject_double     (inject_double),
    .quarantine        (quarantine),
    .reload_busy       (reload_busy),
    .mismatch_event    (mismatch_event),
    .port_live         (port_live),
    .ctl_mismatch      (band_mismatch),
    .ctl_reload_done   (band_reload_done),
    .ctl_block         (band_block),
    .ctl_reload        (band_reload),
    .ctl_inject        (band_inject),
    .ctl_inject_copy   (band_inject_copy),
    .ctl_inject_target (band_inject_target),
    .ctl_inject_double (band_inject_double)
  );

  // ENQUEUE
  logic [7:0]  band_enq_valid;
  logic [60:0] band_enq_data;
  logic [7:0]  band_enq_ready;

  enq_ingress u_enq_ingress (
    .clk        (clk_top),
    .rst_far_n  (rst_far_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .enq_valid  (enq_valid),
    .enq_data   (enq_data),
    .enq_ready  (enq_ready),
    .port_live  (port_live),
    .drop_event (enq_drop_event),
    .port_valid (band_enq_valid),
    .port_data  (band_enq_data),
    .port_ready (band_enq_ready)
  );

  // TIME
  logic [1:0][63:0] time_row;

  time_dist u_time_dist (
    .clk      (clk_top),
    .ptp_time (ptp_time),
    .time_row (time_row)
  );

  // GRANTS
  logic [7:0]       port_mac_ready;
  logic [7:0]       port_grant_valid;
  logic [7:0][63:0] port_grant_data;

  mac_egress u_mac_egress (
    .clk                  (clk_top),
    .rst_far_n            (rst_far_n),
    .rst_core_n           (rst_core_n),
    .test_mode            (test_mode),
    .mac_grant_ready      (mac_grant_ready),
    .mac_grant_valid      (mac_grant_valid),
    .mac_grant_data       (mac_grant_data),
    .port_ready           (port_mac_ready),
    .port_grant_valid     (port_grant_valid),
    .port_grant_data      (port_grant_data),
    .protocol_error_event (protocol_error_event)
  );

  // PARTITION BANDS
  // Band p sits directly north of partition p: in the north band for the top
  // row (odd ports) and in the middle band for the bottom row (even ports).
  logic [7:0]       port_rst_n;
  logic [7:0]       port_cfg_valid;
  logic [7:0]       port_cfg_write;
  logic [7:0]       port_cfg_global;
  logic [7:0][9:0]  port_cfg_addr;
  logic [7:0][31:0] port_cfg_wdata;
  logic [7:0]       port_cfg_rvalid;
  logic [7:0][31:0] port_cfg_rdata;
  logic [7:0]       port_cfg_error;
  logic [7:0]       port_enq_valid;
  logic [7:0][60:0] port_enq_data;
  logic [7:0]       port_enq_ready;
  logic [7:0][63:0] port_time;
  logic [7:0]       port_block;
  logic [7:0]       port_reload;
  logic [7:0]       port_inject;
  logic [7:0]       port_inject_copy;
  logic [7:0]       port_inject_target;
  logic [7:0]       port_inject_double;
  logic [7:0]       port_reload_done;
  logic [7:0]       port_mismatch;
  logic [7:0]       port_corrected_a;
  logic [7:0]       port_corrected_b;

  port_band u_band0 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[0]),
    .top_cfg_valid         (band_cfg_valid[0]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[0]),
    .top_cfg_rdata         (band_cfg_rdata[0]),
    .top_cfg_error         (band_cfg_error[0]),
    .top_enq_valid         (band_enq_valid[0]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[0]),
    .top_time              (time_row[0]),
    .top_ctl_block         (band_block[0]),
    .top_ctl_reload        (band_reload[0]),
    .top_ctl_inject        (band_inject[0]),
    .top_ctl_inject_copy   (band_inject_copy[0]),
    .top_ctl_inject_target (band_inject_target[0]),
    .top_ctl_inject_double (band_inject_double[0]),
    .top_ctl_reload_done   (band_reload_done[0]),
    .top_ctl_mismatch      (band_mismatch[0]),
    .top_ctl_corrected_a   (band_corrected_a[0]),
    .top_ctl_corrected_b   (band_corrected_b[0]),
    .cfg_valid             (port_cfg_valid[0]),
    .cfg_write             (port_cfg_write[0]),
    .cfg_global            (port_cfg_global[0]),
    .cfg_addr              (port_cfg_addr[0]),
    .cfg_wdata             (port_cfg_wdata[0]),
    .cfg_rvalid            (port_cfg_rvalid[0]),
    .cfg_rdata             (port_cfg_rdata[0]),
    .cfg_error             (port_cfg_error[0]),
    .enq_valid             (port_enq_valid[0]),
    .enq_data              (port_enq_data[0]),
    .enq_ready             (port_enq_ready[0]),
    .time_now              (port_time[0]),
    .ctl_block             (port_block[0]),
    .ctl_reload            (port_reload[0]),
    .ctl_inject            (port_inject[0]),
    .ctl_inject_copy       (port_inject_copy[0]),
    .ctl_inject_target     (port_inject_target[0]),
    .ctl_inject_double     (port_inject_double[0]),
    .ctl_reload_done       (port_reload_done[0]),
    .ctl_mismatch          (port_mismatch[0]),
    .ctl_corrected_a       (port_corrected_a[0]),
    .ctl_corrected_b       (port_corrected_b[0])
  );

  port_band u_band1 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[1]),
    .top_cfg_valid         (band_cfg_valid[1]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[1]),
    .top_cfg_rdata         (band_cfg_rdata[1]),
    .top_cfg_error         (band_cfg_error[1]),
    .top_enq_valid         (band_enq_valid[1]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[1]),
    .top_time              (time_row[1]),
    .top_ctl_block         (band_block[1]),
    .top_ctl_reload        (band_reload[1]),
    .top_ctl_inject        (band_inject[1]),
    .top_ctl_inject_copy   (band_inject_copy[1]),
    .top_ctl_inject_target (band_inject_target[1]),
    .top_ctl_inject_double (band_inject_double[1]),
    .top_ctl_reload_done   (band_reload_done[1]),
    .top_ctl_mismatch      (band_mismatch[1]),
    .top_ctl_corrected_a   (band_corrected_a[1]),
    .top_ctl_corrected_b   (band_corrected_b[1]),
    .cfg_valid             (port_cfg_valid[1]),
    .cfg_write             (port_cfg_write[1]),
    .cfg_global            (port_cfg_global[1]),
    .cfg_addr              (port_cfg_addr[1]),
    .cfg_wdata             (port_cfg_wdata[1]),
    .cfg_rvalid            (port_cfg_rvalid[1]),
    .cfg_rdata             (port_cfg_rdata[1]),
    .cfg_error             (port_cfg_error[1]),
    .enq_valid             (port_enq_valid[1]),
    .enq_data              (port_enq_data[1]),
    .enq_ready             (port_enq_ready[1]),
    .time_now              (port_time[1]),
    .ctl_block             (port_block[1]),
    .ctl_reload            (port_reload[1]),
    .ctl_inject            (port_inject[1]),
    .ctl_inject_copy       (port_inject_copy[1]),
    .ctl_inject_target     (port_inject_target[1]),
    .ctl_inject_double     (port_inject_double[1]),
    .ctl_reload_done       (port_reload_done[1]),
    .ctl_mismatch          (port_mismatch[1]),
    .ctl_corrected_a       (port_corrected_a[1]),
    .ctl_corrected_b       (port_corrected_b[1])
  );

  port_band u_band2 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[2]),
    .top_cfg_valid         (band_cfg_valid[2]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[2]),
    .top_cfg_rdata         (band_cfg_rdata[2]),
    .top_cfg_error         (band_cfg_error[2]),
    .top_enq_valid         (band_enq_valid[2]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[2]),
    .top_time              (time_row[0]),
    .top_ctl_block         (band_block[2]),
    .top_ctl_reload        (band_reload[2]),
    .top_ctl_inject        (band_inject[2]),
    .top_ctl_inject_copy   (band_inject_copy[2]),
    .top_ctl_inject_target (band_inject_target[2]),
    .top_ctl_inject_double (band_inject_double[2]),
    .top_ctl_reload_done   (band_reload_done[2]),
    .top_ctl_mismatch      (band_mismatch[2]),
    .top_ctl_corrected_a   (band_corrected_a[2]),
    .top_ctl_corrected_b   (band_corrected_b[2]),
    .cfg_valid             (port_cfg_valid[2]),
    .cfg_write             (port_cfg_write[2]),
    .cfg_global            (port_cfg_global[2]),
    .cfg_addr              (port_cfg_addr[2]),
    .cfg_wdata             (port_cfg_wdata[2]),
    .cfg_rvalid            (port_cfg_rvalid[2]),
    .cfg_rdata             (port_cfg_rdata[2]),
    .cfg_error             (port_cfg_error[2]),
    .enq_valid             (port_enq_valid[2]),
    .enq_data              (port_enq_data[2]),
    .enq_ready             (port_enq_ready[2]),
    .time_now              (port_time[2]),
    .ctl_block             (port_block[2]),
    .ctl_reload            (port_reload[2]),
    .ctl_inject            (port_inject[2]),
    .ctl_inject_copy       (port_inject_copy[2]),
    .ctl_inject_target     (port_inject_target[2]),
    .ctl_inject_double     (port_inject_double[2]),
    .ctl_reload_done       (port_reload_done[2]),
    .ctl_mismatch          (port_mismatch[2]),
    .ctl_corrected_a       (port_corrected_a[2]),
    .ctl_corrected_b       (port_corrected_b[2])
  );

  port_band u_band3 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[3]),
    .top_cfg_valid         (band_cfg_valid[3]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[3]),
    .top_cfg_rdata         (band_cfg_rdata[3]),
    .top_cfg_error         (band_cfg_error[3]),
    .top_enq_valid         (band_enq_valid[3]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[3]),
    .top_time              (time_row[1]),
    .top_ctl_block         (band_block[3]),
    .top_ctl_reload        (band_reload[3]),
    .top_ctl_inject        (band_inject[3]),
    .top_ctl_inject_copy   (band_inject_copy[3]),
    .top_ctl_inject_target (band_inject_target[3]),
    .top_ctl_inject_double (band_inject_double[3]),
    .top_ctl_reload_done   (band_reload_done[3]),
    .top_ctl_mismatch      (band_mismatch[3]),
    .top_ctl_corrected_a   (band_corrected_a[3]),
    .top_ctl_corrected_b   (band_corrected_b[3]),
    .cfg_valid             (port_cfg_valid[3]),
    .cfg_write             (port_cfg_write[3]),
    .cfg_global            (port_cfg_global[3]),
    .cfg_addr              (port_cfg_addr[3]),
    .cfg_wdata             (port_cfg_wdata[3]),
    .cfg_rvalid            (port_cfg_rvalid[3]),
    .cfg_rdata             (port_cfg_rdata[3]),
    .cfg_error             (port_cfg_error[3]),
    .enq_valid             (port_enq_valid[3]),
    .enq_data              (port_enq_data[3]),
    .enq_ready             (port_enq_ready[3]),
    .time_now              (port_time[3]),
    .ctl_block             (port_block[3]),
    .ctl_reload            (port_reload[3]),
    .ctl_inject            (port_inject[3]),
    .ctl_inject_copy       (port_inject_copy[3]),
    .ctl_inject_target     (port_inject_target[3]),
    .ctl_inject_double     (port_inject_double[3]),
    .ctl_reload_done       (port_reload_done[3]),
    .ctl_mismatch          (port_mismatch[3]),
    .ctl_corrected_a       (port_corrected_a[3]),
    .ctl_corrected_b       (port_corrected_b[3])
  );

  port_band u_band4 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[4]),
    .top_cfg_valid         (band_cfg_valid[4]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[4]),
    .top_cfg_rdata         (band_cfg_rdata[4]),
    .top_cfg_error         (band_cfg_error[4]),
    .top_enq_valid         (band_enq_valid[4]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[4]),
    .top_time              (time_row[0]),
    .top_ctl_block         (band_block[4]),
    .top_ctl_reload        (band_reload[4]),
    .top_ctl_inject        (band_inject[4]),
    .top_ctl_inject_copy   (band_inject_copy[4]),
    .top_ctl_inject_target (band_inject_target[4]),
    .top_ctl_inject_double (band_inject_double[4]),
    .top_ctl_reload_done   (band_reload_done[4]),
    .top_ctl_mismatch      (band_mismatch[4]),
    .top_ctl_corrected_a   (band_corrected_a[4]),
    .top_ctl_corrected_b   (band_corrected_b[4]),
    .cfg_valid             (port_cfg_valid[4]),
    .cfg_write             (port_cfg_write[4]),
    .cfg_global            (port_cfg_global[4]),
    .cfg_addr              (port_cfg_addr[4]),
    .cfg_wdata             (port_cfg_wdata[4]),
    .cfg_rvalid            (port_cfg_rvalid[4]),
    .cfg_rdata             (port_cfg_rdata[4]),
    .cfg_error             (port_cfg_error[4]),
    .enq_valid             (port_enq_valid[4]),
    .enq_data              (port_enq_data[4]),
    .enq_ready             (port_enq_ready[4]),
    .time_now              (port_time[4]),
    .ctl_block             (port_block[4]),
    .ctl_reload            (port_reload[4]),
    .ctl_inject            (port_inject[4]),
    .ctl_inject_copy       (port_inject_copy[4]),
    .ctl_inject_target     (port_inject_target[4]),
    .ctl_inject_double     (port_inject_double[4]),
    .ctl_reload_done       (port_reload_done[4]),
    .ctl_mismatch          (port_mismatch[4]),
    .ctl_corrected_a       (port_corrected_a[4]),
    .ctl_corrected_b       (port_corrected_b[4])
  );

  port_band u_band5 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[5]),
    .top_cfg_valid         (band_cfg_valid[5]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[5]),
    .top_cfg_rdata         (band_cfg_rdata[5]),
    .top_cfg_error         (band_cfg_error[5]),
    .top_enq_valid         (band_enq_valid[5]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[5]),
    .top_time              (time_row[1]),
    .top_ctl_block         (band_block[5]),
    .top_ctl_reload        (band_reload[5]),
    .top_ctl_inject        (band_inject[5]),
    .top_ctl_inject_copy   (band_inject_copy[5]),
    .top_ctl_inject_target (band_inject_target[5]),
    .top_ctl_inject_double (band_inject_double[5]),
    .top_ctl_reload_done   (band_reload_done[5]),
    .top_ctl_mismatch      (band_mismatch[5]),
    .top_ctl_corrected_a   (band_corrected_a[5]),
    .top_ctl_corrected_b   (band_corrected_b[5]),
    .cfg_valid             (port_cfg_valid[5]),
    .cfg_write             (port_cfg_write[5]),
    .cfg_global            (port_cfg_global[5]),
    .cfg_addr              (port_cfg_addr[5]),
    .cfg_wdata             (port_cfg_wdata[5]),
    .cfg_rvalid            (port_cfg_rvalid[5]),
    .cfg_rdata             (port_cfg_rdata[5]),
    .cfg_error             (port_cfg_error[5]),
    .enq_valid             (port_enq_valid[5]),
    .enq_data              (port_enq_data[5]),
    .enq_ready             (port_enq_ready[5]),
    .time_now              (port_time[5]),
    .ctl_block             (port_block[5]),
    .ctl_reload            (port_reload[5]),
    .ctl_inject            (port_inject[5]),
    .ctl_inject_copy       (port_inject_copy[5]),
    .ctl_inject_target     (port_inject_target[5]),
    .ctl_inject_double     (port_inject_double[5]),
    .ctl_reload_done       (port_reload_done[5]),
    .ctl_mismatch          (port_mismatch[5]),
    .ctl_corrected_a       (port_corrected_a[5]),
    .ctl_corrected_b       (port_corrected_b[5])
  );

  port_band u_band6 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[6]),
    .top_cfg_valid         (band_cfg_valid[6]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[6]),
    .top_cfg_rdata         (band_cfg_rdata[6]),
    .top_cfg_error         (band_cfg_error[6]),
    .top_enq_valid         (band_enq_valid[6]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[6]),
    .top_time              (time_row[0]),
    .top_ctl_block         (band_block[6]),
    .top_ctl_reload        (band_reload[6]),
    .top_ctl_inject        (band_inject[6]),
    .top_ctl_inject_copy   (band_inject_copy[6]),
    .top_ctl_inject_target (band_inject_target[6]),
    .top_ctl_inject_double (band_inject_double[6]),
    .top_ctl_reload_done   (band_reload_done[6]),
    .top_ctl_mismatch      (band_mismatch[6]),
    .top_ctl_corrected_a   (band_corrected_a[6]),
    .top_ctl_corrected_b   (band_corrected_b[6]),
    .cfg_valid             (port_cfg_valid[6]),
    .cfg_write             (port_cfg_write[6]),
    .cfg_global            (port_cfg_global[6]),
    .cfg_addr              (port_cfg_addr[6]),
    .cfg_wdata             (port_cfg_wdata[6]),
    .cfg_rvalid            (port_cfg_rvalid[6]),
    .cfg_rdata             (port_cfg_rdata[6]),
    .cfg_error             (port_cfg_error[6]),
    .enq_valid             (port_enq_valid[6]),
    .enq_data              (port_enq_data[6]),
    .enq_ready             (port_enq_ready[6]),
    .time_now              (port_time[6]),
    .ctl_block             (port_block[6]),
    .ctl_reload            (port_reload[6]),
    .ctl_inject            (port_inject[6]),
    .ctl_inject_copy       (port_inject_copy[6]),
    .ctl_inject_target     (port_inject_target[6]),
    .ctl_inject_double     (port_inject_double[6]),
    .ctl_reload_done       (port_reload_done[6]),
    .ctl_mismatch          (port_mismatch[6]),
    .ctl_corrected_a       (port_corrected_a[6]),
    .ctl_corrected_b       (port_corrected_b[6])
  );

  port_band u_band7 (
    .clk                   (clk_top),
    .rst_far_n             (rst_far_n),
    .port_rst_n            (port_rst_n[7]),
    .top_cfg_valid         (band_cfg_valid[7]),
    .top_cfg_write         (band_cfg_write),
    .top_cfg_global        (band_cfg_global),
    .top_cfg_addr          (band_cfg_addr),
    .top_cfg_wdata         (band_cfg_wdata),
    .top_cfg_rvalid        (band_cfg_rvalid[7]),
    .top_cfg_rdata         (band_cfg_rdata[7]),
    .top_cfg_error         (band_cfg_error[7]),
    .top_enq_valid         (band_enq_valid[7]),
    .top_enq_data          (band_enq_data),
    .top_enq_ready         (band_enq_ready[7]),
    .top_time              (time_row[1]),
    .top_ctl_block         (band_block[7]),
    .top_ctl_reload        (band_reload[7]),
    .top_ctl_inject        (band_inject[7]),
    .top_ctl_inject_copy   (band_inject_copy[7]),
    .top_ctl_inject_target (band_inject_target[7]),
    .top_ctl_inject_double (band_inject_double[7]),
    .top_ctl_reload_done   (band_reload_done[7]),
    .top_ctl_mismatch      (band_mismatch[7]),
    .top_ctl_corrected_a   (band_corrected_a[7]),
    .top_ctl_corrected_b   (band_corrected_b[7]),
    .cfg_valid             (port_cfg_valid[7]),
    .cfg_write             (port_cfg_write[7]),
    .cfg_global            (port_cfg_global[7]),
    .cfg_addr              (port_cfg_addr[7]),
    .cfg_wdata             (port_cfg_wdata[7]),
    .cfg_rvalid            (port_cfg_rvalid[7]),
    .cfg_rdata             (port_cfg_rdata[7]),
    .cfg_error             (port_cfg_error[7]),
    .enq_valid             (port_enq_valid[7]),
    .enq_data              (port_enq_data[7]),
    .enq_ready             (port_enq_ready[7]),
    .time_now              (port_time[7]),
    .ctl_block             (port_block[7]),
    .ctl_reload            (port_reload[7]),
    .ctl_inject            (port_inject[7]),
    .ctl_inject_copy       (port_inject_copy[7]),
    .ctl_inject_target     (port_inject_target[7]),
    .ctl_inject_double     (port_inject_double[7]),
    .ctl_reload_done       (port_reload_done[7]),
    .ctl_mismatch          (port_mismatch[7]),
    .ctl_corrected_a       (port_corrected_a[7]),
    .ctl_corrected_b       (port_corrected_b[7])
  );

  // PARTITIONS
  logic [7:0][3:0] port_scan_out;

  tsn_port u_port0 (
    .clk               (clk_port[0]),
    .rst_n             (port_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (port_scan_out[0]),
    .cfg_valid         (port_cfg_valid[0]),
    .cfg_write         (port_cfg_write[0]),
    .cfg_addr          (port_cfg_addr[0]),
    .cfg_wdata         (port_cfg_wdata[0]),
    .cfg_global        (port_cfg_global[0]),
    .cfg_rvalid        (port_cfg_rvalid[0]),
    .cfg_rdata         (port_cfg_rdata[0]),
    .cfg_error         (port_cfg_error[0]),
    .enq_valid         (port_enq_valid[0]),
    .enq_data          (port_enq_data[0]),
    .enq_ready         (port_enq_ready[0]),
    .time_now          (port_time[0]),
    .ctl_block         (port_block[0]),
    .ctl_reload        (port_reload[0]),
    .ctl_reload_done   (port_reload_done[0]),
    .ctl_mismatch      (port_mismatch[0]),
    .ctl_inject        (port_inject[0]),
    .ctl_inject_copy   (port_inject_copy[0]),
    .ctl_inject_target (port_inject_target[0]),
    .ctl_inject_double (port_inject_double[0]),
    .ctl_corrected_a   (port_corrected_a[0]),
    .ctl_corrected_b   (port_corrected_b[0]),
    .mac_grant_valid   (port_grant_valid[0]),
    .mac_grant_data    (port_grant_data[0]),
    .mac_grant_ready   (port_mac_ready[0])
  );

  tsn_port u_port1 (
    .clk               (clk_port[1]),
    .rst_n             (port_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (port_scan_out[1]),
    .cfg_valid         (port_cfg_valid[1]),
    .cfg_write         (port_cfg_write[1]),
    .cfg_addr          (port_cfg_addr[1]),
    .cfg_wdata         (port_cfg_wdata[1]),
    .cfg_global        (port_cfg_global[1]),
    .cfg_rvalid        (port_cfg_rvalid[1]),
    .cfg_rdata         (port_cfg_rdata[1]),
    .cfg_error         (port_cfg_error[1]),
    .enq_valid         (port_enq_valid[1]),
    .enq_data          (port_enq_data[1]),
    .enq_ready         (port_enq_ready[1]),
    .time_now          (port_time[1]),
    .ctl_block         (port_block[1]),
    .ctl_reload        (port_reload[1]),
    .ctl_reload_done   (port_reload_done[1]),
    .ctl_mismatch      (port_mismatch[1]),
    .ctl_inject        (port_inject[1]),
    .ctl_inject_copy   (port_inject_copy[1]),
    .ctl_inject_target (port_inject_target[1]),
    .ctl_inject_double (port_inject_double[1]),
    .ctl_corrected_a   (port_corrected_a[1]),
    .ctl_corrected_b   (port_corrected_b[1]),
    .mac_grant_valid   (port_grant_valid[1]),
    .mac_grant_data    (port_grant_data[1]),
    .mac_grant_ready   (port_mac_ready[1])
  );

  tsn_port u_port2 (
    .clk               (clk_port[2]),
    .rst_n             (port_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (port_scan_out[2]),
    .cfg_valid         (port_cfg_valid[2]),
    .cfg_write         (port_cfg_write[2]),
    .cfg_addr          (port_cfg_addr[2]),
    .cfg_wdata         (port_cfg_wdata[2]),
    .cfg_global        (port_cfg_global[2]),
    .cfg_rvalid        (port_cfg_rvalid[2]),
    .cfg_rdata         (port_cfg_rdata[2]),
    .cfg_error         (port_cfg_error[2]),
    .enq_valid         (port_enq_valid[2]),
    .enq_data          (port_enq_data[2]),
    .enq_ready         (port_enq_ready[2]),
    .time_now          (port_time[2]),
    .ctl_block         (port_block[2]),
    .ctl_reload        (port_reload[2]),
    .ctl_reload_done   (port_reload_done[2]),
    .ctl_mismatch      (port_mismatch[2]),
    .ctl_inject        (port_inject[2]),
    .ctl_inject_copy   (port_inject_copy[2]),
    .ctl_inject_target (port_inject_target[2]),
    .ctl_inject_double (port_inject_double[2]),
    .ctl_corrected_a   (port_corrected_a[2]),
    .ctl_corrected_b   (port_corrected_b[2]),
    .mac_grant_valid   (port_grant_valid[2]),
    .mac_grant_data    (port_grant_data[2]),
    .mac_grant_ready   (port_mac_ready[2])
  );

  tsn_port u_port3 (
    .clk               (clk_port[3]),
    .rst_n             (port_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (port_scan_out[3]),
    .cfg_valid         (port_cfg_valid[3]),
    .cfg_write         (port_cfg_write[3]),
    .cfg_addr          (port_cfg_addr[3]),
    .cfg_wdata         (port_cfg_wdata[3]),
    .cfg_global        (port_cfg_global[3]),
    .cfg_rvalid        (port_cfg_rvalid[3]),
    .cfg_rdata         (port_cfg_rdata[3]),
    .cfg_error         (port_cfg_error[3]),
    .enq_valid         (port_enq_valid[3]),
    .enq_data          (port_enq_data[3]),
    .enq_ready         (port_enq_ready[3]),
    .time_now          (port_time[3]),
    .ctl_block         (port_block[3]),
    .ctl_reload        (port_reload[3]),
    .ctl_reload_done   (port_reload_done[3]),
    .ctl_mismatch      (port_mismatch[3]),
    .ctl_inject        (port_inject[3]),
    .ctl_inject_copy   (port_inject_copy[3]),
    .ctl_inject_target (port_inject_target[3]),
    .ctl_inject_double (port_inject_double[3]),
    .ctl_corrected_a   (port_corrected_a[3]),
    .ctl_corrected_b   (port_corrected_b[3]),
    .mac_grant_valid   (port_grant_valid[3]),
    .mac_grant_data    (port_grant_data[3]),
    .mac_grant_ready   (port_mac_ready[3])
  );

  tsn_port u_port4 (
    .clk               (clk_port[4]),
    .rst_n             (port_rst_n[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (port_scan_out[4]),
    .cfg_valid         (port_cfg_valid[4]),
    .cfg_write         (port_cfg_write[4]),
    .cfg_addr          (port_cfg_addr[4]),
    .cfg_wdata         (port_cfg_wdata[4]),
    .cfg_global        (port_cfg_global[4]),
    .cfg_rvalid        (port_cfg_rvalid[4]),
    .cfg_rdata         (port_cfg_rdata[4]),
    .cfg_error         (port_cfg_error[4]),
    .enq_valid         (port_enq_valid[4]),
    .enq_data          (port_enq_data[4]),
    .enq_ready         (port_enq_ready[4]),
    .time_now          (port_time[4]),
    .ctl_block         (port_block[4]),
    .ctl_reload        (port_reload[4]),
    .ctl_reload_done   (port_reload_done[4]),
    .ctl_mismatch      (port_mismatch[4]),
    .ctl_inject        (port_inject[4]),
    .ctl_inject_copy   (port_inject_copy[4]),
    .ctl_inject_target (port_inject_target[4]),
    .ctl_inject_double (port_inject_double[4]),
    .ctl_corrected_a   (port_corrected_a[4]),
    .ctl_corrected_b   (port_corrected_b[4]),
    .mac_grant_valid   (port_grant_valid[4]),
    .mac_grant_data    (port_grant_data[4]),
    .mac_grant_ready   (port_mac_ready[4])
  );

  tsn_port u_port5 (
    .clk               (clk_port[5]),
    .rst_n             (port_rst_n[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (port_scan_out[5]),
    .cfg_valid         (port_cfg_valid[5]),
    .cfg_write         (port_cfg_write[5]),
    .cfg_addr          (port_cfg_addr[5]),
    .cfg_wdata         (port_cfg_wdata[5]),
    .cfg_global        (port_cfg_global[5]),
    .cfg_rvalid        (port_cfg_rvalid[5]),
    .cfg_rdata         (port_cfg_rdata[5]),
    .cfg_error         (port_cfg_error[5]),
    .enq_valid         (port_enq_valid[5]),
    .enq_data          (port_enq_data[5]),
    .enq_ready         (port_enq_ready[5]),
    .time_now          (port_time[5]),
    .ctl_block         (port_block[5]),
    .ctl_reload        (port_reload[5]),
    .ctl_reload_done   (port_reload_done[5]),
    .ctl_mismatch      (port_mismatch[5]),
    .ctl_inject        (port_inject[5]),
    .ctl_inject_copy   (port_inject_copy[5]),
    .ctl_inject_target (port_inject_target[5]),
    .ctl_inject_double (port_inject_double[5]),
    .ctl_corrected_a   (port_corrected_a[5]),
    .ctl_corrected_b   (port_corrected_b[5]),
    .mac_grant_valid   (port_grant_valid[5]),
    .mac_grant_data    (port_grant_data[5]),
    .mac_grant_ready   (port_mac_ready[5])
  );

  tsn_port u_port6 (
    .clk               (clk_port[6]),
    .rst_n             (port_rst_n[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (port_scan_out[6]),
    .cfg_valid         (port_cfg_valid[6]),
    .cfg_write         (port_cfg_write[6]),
    .cfg_addr          (port_cfg_addr[6]),
    .cfg_wdata         (port_cfg_wdata[6]),
    .cfg_global        (port_cfg_global[6]),
    .cfg_rvalid        (port_cfg_rvalid[6]),
    .cfg_rdata         (port_cfg_rdata[6]),
    .cfg_error         (port_cfg_error[6]),
    .enq_valid         (port_enq_valid[6]),
    .enq_data          (port_enq_data[6]),
    .enq_ready         (port_enq_ready[6]),
    .time_now          (port_time[6]),
    .ctl_block         (port_block[6]),
    .ctl_reload        (port_reload[6]),
    .ctl_reload_done   (port_reload_done[6]),
    .ctl_mismatch      (port_mismatch[6]),
    .ctl_inject        (port_inject[6]),
    .ctl_inject_copy   (port_inject_copy[6]),
    .ctl_inject_target (port_inject_target[6]),
    .ctl_inject_double (port_inject_double[6]),
    .ctl_corrected_a   (port_corrected_a[6]),
    .ctl_corrected_b   (port_corrected_b[6]),
    .mac_grant_valid   (port_grant_valid[6]),
    .mac_grant_data    (port_grant_data[6]),
    .mac_grant_ready   (port_mac_ready[6])
  );

  tsn_port u_port7 (
    .clk               (clk_port[7]),
    .rst_n             (port_rst_n[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (port_scan_out[7]),
    .cfg_valid         (port_cfg_valid[7]),
    .cfg_write         (port_cfg_write[7]),
    .cfg_addr          (port_cfg_addr[7]),
    .cfg_wdata         (port_cfg_wdata[7]),
    .cfg_global        (port_cfg_global[7]),
    .cfg_rvalid        (port_cfg_rvalid[7]),
    .cfg_rdata         (port_cfg_rdata[7]),
    .cfg_error         (port_cfg_error[7]),
    .enq_valid         (port_enq_valid[7]),
    .enq_data          (port_enq_data[7]),
    .enq_ready         (port_enq_ready[7]),
    .time_now          (port_time[7]),
    .ctl_block         (port_block[7]),
    .ctl_reload        (port_reload[7]),
    .ctl_reload_done   (port_reload_done[7]),
    .ctl_mismatch      (port_mismatch[7]),
    .ctl_inject        (port_inject[7]),
    .ctl_inject_copy   (port_inject_copy[7]),
    .ctl_inject_target (port_inject_target[7]),
    .ctl_inject_double (port_inject_double[7]),
    .ctl_corrected_a   (port_corrected_a[7]),
    .ctl_corrected_b   (port_corrected_b[7]),
    .mac_grant_valid   (port_grant_valid[7]),
    .mac_grant_data    (port_grant_data[7]),
    .mac_grant_ready   (port_mac_ready[7])
  );

  // SCAN
  // Chains are stitched after placement, so the scan outputs are tied low here.
  assign scan_out = '0;

  // PPROT and the byte offset are ignored. The top's own scan inputs and the
  // partitions' scan outputs are joined by stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{apb_pprot, apb_paddr[1:0], scan_in[35:32], port_scan_out};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
