`timescale 1ns/1ps

module reset_x_port_tb;

  // CLOCK AND RESET
  localparam real PERIOD_NS = 0.8;
  localparam int  RESET_CYCLES = 4;          // rst_n follows the top's pipeline, as long as rst_core_n
  localparam real RESET_START_NS = 20.05;    // the partition runs from its unknown start until then
  localparam int  CHECK_CYCLES = 500;

  string no_reset = "";

  logic        clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        cfg_valid = 0;
  logic        cfg_write = 0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_global = 0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        enq_valid = 0;
  logic [60:0] enq_data = '0;
  logic        enq_ready;
  logic [63:0] time_now = 64'h0000_0000_FFFF_0000;
  logic        ctl_block = 0;
  logic        ctl_reload = 0;
  logic        ctl_reload_done;
  logic        ctl_mismatch;
  logic        ctl_inject = 0;
  logic        ctl_inject_copy = 0;
  logic        ctl_inject_target = 0;
  logic        ctl_inject_double = 0;
  logic        ctl_corrected_a;
  logic        ctl_corrected_b;
  logic        mac_grant_valid;
  logic [63:0] mac_grant_data;
  logic        mac_grant_ready = 1;

  tsn_port dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_global        (cfg_global),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .cfg_error         (cfg_error),
    .enq_valid         (enq_valid),
    .enq_data          (enq_data),
    .enq_ready         (enq_ready),
    .time_now          (time_now),
    .ctl_block         (ctl_block),
    .ctl_reload        (ctl_reload),
    .ctl_reload_done   (ctl_reload_done),
    .ctl_mismatch      (ctl_mismatch),
    .ctl_inject        (ctl_inject),
    .ctl_inject_copy   (ctl_inject_copy),
    .ctl_inject_target (ctl_inject_target),
    .ctl_inject_double (ctl_inject_double),
    .ctl_corrected_a   (ctl_corrected_a),
    .ctl_corrected_b   (ctl_corrected_b),
    .mac_grant_valid   (mac_grant_valid),
    .mac_grant_data    (mac_grant_data),
    .mac_grant_ready   (mac_grant_ready)
  );

  initial begin
    #0.45;
    forever begin
      clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
      #(PERIOD_NS / 2.0);
    end
  end

  // CHECK WINDOW
  // Control outputs are enq_ready, mac_grant_valid, cfg_rvalid, cfg_error,
  // ctl_reload_done, ctl_mismatch, ctl_corrected_a, ctl_corrected_b and
  // scan_out. The data buses cfg_rdata and mac_grant_data count only while
  // their valid is high. rst_n is synchronous, so the window opens at the
  // first clk edge after the first rising edge that samples it high, and
  // every clk edge is checked for CHECK_CYCLES cycles.
  bit     window = 0;
  longint cycles = 0;
  longint edges = 0;
  longint unknown_samples = 0;
  int     answers = 0;
  int     grants = 0;
  string  first_unknown = "";

  function automatic void check_known(string name, logic [63:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown_samples++;
        if (first_unknown == "")
          first_unknown = $sformatf("%s[%0d] is %b at %0.3f ns, rising clk edge %0d after rst_n rose",
                                    name, i, value[i], $realtime, cycles + 1);
        if (unknown_samples <= 10)
          $error("%s[%0d] is %b at %0.3f ns, rising clk edge %0d after rst_n rose",
                 name, i, value[i], $realtime, cycles + 1);
        return;
      end
    end
  endfunction

  always @(clk) begin
    if (window) begin
      edges++;
      if (clk)
        cycles++;
      check_known("enq_ready", enq_ready, 1);
      check_known("mac_grant_valid", mac_grant_valid, 1);
      check_known("cfg_rvalid", cfg_rvalid, 1);
      check_known("cfg_error", cfg_error, 1);
      check_known("ctl_reload_done", ctl_reload_done, 1);
      check_known("ctl_mismatch", ctl_mismatch, 1);
      check_known("ctl_corrected_a", ctl_corrected_a, 1);
      check_known("ctl_corrected_b", ctl_corrected_b, 1);
      check_known("scan_out", scan_out, 4);
      if (cfg_rvalid === 1'b1)
        check_known("cfg_rdata", cfg_rdata, 32);
      if (mac_grant_valid === 1'b1)
        check_known("mac_grant_data", mac_grant_data, 64);
    end
  end

  always @(posedge clk) begin
    if (window && cfg_rvalid === 1'b1)
      answers++;
    if (window && mac_grant_valid === 1'b1)
      grants++;
  end

  // REGISTER READ
  task automatic cfg_read(input logic [9:0] address);
    @(negedge clk);
    cfg_valid = 1;
    cfg_addr = address;
    @(negedge clk);
    cfg_valid = 0;
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("no_reset=%s", no_reset))
      ;

    #(RESET_START_NS);
    if (no_reset != "port")
      rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1;
    @(posedge clk);
    #0.01;
    window = 1;

    // PORT_ID and PORT_STATUS, then an unmapped word
    repeat (20) @(posedge clk);
    cfg_read(10'h000);
    cfg_read(10'h001);
    cfg_read(10'h3FF);
  end

  initial begin
    wait (window);
    repeat (CHECK_CYCLES) @(posedge clk);
    #0.01;
    if (unknown_samples == 0)
      $display("RESET-X PASS partition: %0d clk cycles (%0d edges) checked, 9 control outputs (12 bits), %0d register answers and %0d grants with known data",
               cycles, edges, answers, grants);
    else
      $display("RESET-X FAIL partition: first unknown output %s; %0d unknown samples",
               first_unknown, unknown_samples);
    $finish;
  end

endmodule
