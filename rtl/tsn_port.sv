// Port partition: boundary registers, two lockstep copies and their comparator.
module tsn_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // REGISTER ACCESS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_global,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // ENQUEUE
  input  logic        enq_valid,
  input  logic [60:0] enq_data,
  output logic        enq_ready,

  // TIME
  input  logic [63:0] time_now,

  // CONTROL
  input  logic        ctl_block,
  input  logic        ctl_reload,
  output logic        ctl_reload_done,
  output logic        ctl_mismatch,
  input  logic        ctl_inject,
  input  logic        ctl_inject_copy,
  input  logic        ctl_inject_target,
  input  logic        ctl_inject_double,
  output logic        ctl_corrected_a,
  output logic        ctl_corrected_b,

  // MAC
  output logic        mac_grant_valid,
  output logic [63:0] mac_grant_data,
  input  logic        mac_grant_ready
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // BOUNDARY REGISTERS
  logic        a_cfg_valid;
  logic        a_cfg_write;
  logic        a_cfg_global;
  logic [9:0]  a_cfg_addr;
  logic [31:0] a_cfg_wdata;
  logic        a_enq_valid;
  logic [4:0]  a_enq_queue;
  logic [55:0] a_enq_desc;
  logic [63:0] a_time;
  logic        a_block;
  logic        a_reload;
  logic        a_inject;
  logic        a_inject_target;
  logic        a_inject_double;
  logic        a_mac_ready;

  logic        b_cfg_valid;
  logic        b_cfg_write;
  logic        b_cfg_global;
  logic [9:0]  b_cfg_addr;
  logic [31:0] b_cfg_wdata;
  logic        b_enq_valid;
  logic [4:0]  b_enq_queue;
  logic [55:0] b_enq_desc;
  logic [63:0] b_time;
  logic        b_block;
  logic        b_reload;
  logic        b_inject;
  logic        b_inject_target;
  logic        b_inject_double;
  logic        b_mac_ready;

  logic        cmp_reload;
  logic        a_rst_n;
  logic        b_rst_n;
  logic        cmp_rst_n;

  port_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_global       (cfg_global),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .enq_valid        (enq_valid),
    .enq_data         (enq_data),
    .time_now         (time_now),
    .ctl_block        (ctl_block),
    .ctl_reload       (ctl_reload),
    .ctl_inject       (ctl_inject),
    .ctl_inject_copy  (ctl_inject_copy),
    .ctl_inject_target(ctl_inject_target),
    .ctl_inject_double(ctl_inject_double),
    .mac_grant_ready  (mac_grant_ready),
    .a_cfg_valid      (a_cfg_valid),
    .a_cfg_write      (a_cfg_write),
    .a_cfg_global     (a_cfg_global),
    .a_cfg_addr       (a_cfg_addr),
    .a_cfg_wdata      (a_cfg_wdata),
    .a_enq_valid      (a_enq_valid),
    .a_enq_queue      (a_enq_queue),
    .a_enq_desc       (a_enq_desc),
    .a_time           (a_time),
    .a_block          (a_block),
    .a_reload         (a_reload),
    .a_inject         (a_inject),
    .a_inject_target  (a_inject_target),
    .a_inject_double  (a_inject_double),
    .a_mac_ready      (a_mac_ready),
    .b_cfg_valid      (b_cfg_valid),
    .b_cfg_write      (b_cfg_write),
    .b_cfg_global     (b_cfg_global),
    .b_cfg_addr       (b_cfg_addr),
    .b_cfg_wdata      (b_cfg_wdata),
    .b_enq_valid      (b_enq_valid),
    .b_enq_queue      (b_enq_queue),
    .b_enq_desc       (b_enq_desc),
    .b_time           (b_time),
    .b_block          (b_block),
    .b_reload         (b_reload),
    .b_inject         (b_inject),
    .b_inject_target  (b_inject_target),
    .b_inject_double  (b_inject_double),
    .b_mac_ready      (b_mac_ready),
    .cmp_reload       (cmp_reload),
    .a_rst_n          (a_rst_n),
    .b_rst_n          (b_rst_n),
    .cmp_rst_n        (cmp_rst_n)
  );

  // COPY A
  logic        a_cfg_rvalid;
  logic        a_cfg_error;
  logic [31:0] a_cfg_rdata;
  logic        a_enq_ready;
  logic        a_enq_accept;
  logic        a_enq_drop;
  logic [1:0]  a_enq_drop_reason;
  logic        a_reload_done;
  logic        a_grant_valid;
  logic [63:0] a_grant_data;
  logic        a_err_corrected;
  logic        a_err_uncorrectable;

  port_sched u_copy_a (
    .clk              (clk),
    .rst_n            (a_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .cfg_valid        (a_cfg_valid),
    .cfg_write        (a_cfg_write),
    .cfg_global       (a_cfg_global),
    .cfg_addr         (a_cfg_addr),
    .cfg_wdata        (a_cfg_wdata),
    .cfg_rvalid       (a_cfg_rvalid),
    .cfg_error        (a_cfg_error),
    .cfg_rdata        (a_cfg_rdata),
    .enq_valid        (a_enq_valid),
    .enq_queue        (a_enq_queue),
    .enq_desc         (a_enq_desc),
    .enq_ready        (a_enq_ready),
    .enq_accept       (a_enq_accept),
    .enq_drop         (a_enq_drop),
    .enq_drop_reason  (a_enq_drop_reason),
    .time_in          (a_time),
    .mac_ready        (a_mac_ready),
    .block            (a_block),
    .reload           (a_reload),
    .reload_done      (a_reload_done),
    .inject           (a_inject),
    .inject_target    (a_inject_target),
    .inject_double    (a_inject_double),
    .grant_valid      (a_grant_valid),
    .grant_data       (a_grant_data),
    .err_corrected    (a_err_corrected),
    .err_uncorrectable(a_err_uncorrectable)
  );

  // COPY B
  logic        b_cfg_rvalid;
  logic        b_cfg_error;
  logic [31:0] b_cfg_rdata;
  logic        b_enq_ready;
  logic        b_enq_accept;
  logic        b_enq_drop;
  logic [1:0]  b_enq_drop_reason;
  logic        b_reload_done;
  logic        b_grant_valid;
  logic [63:0] b_grant_data;
  logic        b_err_corrected;
  logic        b_err_uncorrectable;

  port_sched u_copy_b (
    .clk              (clk),
    .rst_n            (b_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .cfg_valid        (b_cfg_valid),
    .cfg_write        (b_cfg_write),
    .cfg_global       (b_cfg_global),
    .cfg_addr         (b_cfg_addr),
    .cfg_wdata        (b_cfg_wdata),
    .cfg_rvalid       (b_cfg_rvalid),
    .cfg_error        (b_cfg_error),
    .cfg_rdata        (b_cfg_rdata),
    .enq_valid        (b_enq_valid),
    .enq_queue        (b_enq_queue),
    .enq_desc         (b_enq_desc),
    .enq_ready        (b_enq_ready),
    .enq_accept       (b_enq_accept),
    .enq_drop         (b_enq_drop),
    .enq_drop_reason  (b_enq_drop_reason),
    .time_in          (b_time),
    .mac_ready        (b_mac_ready),
    .block            (b_block),
    .reload           (b_reload),
    .reload_done      (b_reload_done),
    .inject           (b_inject),
    .inject_target    (b_inject_target),
    .inject_double    (b_inject_double),
    .grant_valid      (b_grant_valid),
    .grant_data       (b_grant_data),
    .err_corrected    (b_err_corrected),
    .err_uncorrectable(b_err_uncorrectable)
  );

  // COMPARATOR
  lockstep_cmp u_cmp (
    .clk                (clk),
    .rst_n              (cmp_rst_n),
    .reload             (cmp_reload),
    .a_grant_valid      (a_grant_valid),
    .a_grant_data       (a_grant_data),
    .a_enq_ready        (a_enq_ready),
    .a_enq_accept       (a_enq_accept),
    .a_enq_drop         (a_enq_drop),
    .a_enq_drop_reason  (a_enq_drop_reason),
    .a_err_corrected    (a_err_corrected),
    .a_err_uncorrectable(a_err_uncorrectable),
    .a_reload_done      (a_reload_done),
    .a_cfg_rvalid       (a_cfg_rvalid),
    .a_cfg_rdata        (a_cfg_rdata),
    .a_cfg_error        (a_cfg_error),
    .b_grant_valid      (b_grant_valid),
    .b_grant_data       (b_grant_data),
    .b_enq_ready        (b_enq_ready),
    .b_enq_accept       (b_enq_accept),
    .b_enq_drop         (b_enq_drop),
    .b_enq_drop_reason  (b_enq_drop_reason),
    .b_err_corrected    (b_err_corrected),
    .b_err_uncorrectable(b_err_uncorrectable),
    .b_reload_done      (b_reload_done),
    .b_cfg_rvalid       (b_cfg_rvalid),
    .b_cfg_rdata        (b_cfg_rdata),
    .b_cfg_error        (b_cfg_error),
    .mac_grant_valid    (mac_grant_valid),
    .mac_grant_data     (mac_grant_data),
    .enq_ready          (enq_ready),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error),
    .ctl_mismatch       (ctl_mismatch),
    .ctl_reload_done    (ctl_reload_done),
    .ctl_corrected_a    (ctl_corrected_a),
    .ctl_corrected_b    (ctl_corrected_b)
  );

endmodule
