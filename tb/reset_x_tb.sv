`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS AND RESETS
  localparam real CORE_PERIOD_NS = 0.8;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real CORE_RESET_MIN_NS = 3.2;
  localparam real APB_RESET_MIN_NS = 10.0;
  localparam real RESET_LONG_NS = 400.0;
  localparam real RESET_START_NS = 20.05;   // the design runs from its unknown start until then
  localparam real APB_RELINK_NS = 80.0;
  localparam int  CHECK_CYCLES = 500;

  // Shift clocks group 0 every fourth core cycle and bypasses the reset
  // synchronizers, so the test cases hold both resets for 16 group 0 cycles.
  localparam real TEST_RESET_NS = 51.2;

  string case_name = "min";
  string no_reset = "";

  logic          clk_core = 0;
  logic          clk_apb = 0;
  logic          rst_core_n = 1;
  logic          rst_apb_n = 1;
  logic          enq_valid = 0;
  logic          enq_ready;
  logic [63:0]   enq_data = '0;
  logic [63:0]   ptp_time = 64'h0000_0000_FFFF_0000;
  logic [7:0]    mac_grant_valid;
  logic [7:0]    mac_grant_ready = '1;
  logic [511:0]  mac_grant_data;
  logic [7:0]    safety_quarantine;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [15:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic          scan_phase;

  tropicbird_tsn dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_apb           (clk_apb),
    .rst_apb_n         (rst_apb_n),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .ptp_time          (ptp_time),
    .mac_grant_valid   (mac_grant_valid),
    .mac_grant_ready   (mac_grant_ready),
    .mac_grant_data    (mac_grant_data),
    .safety_quarantine (safety_quarantine),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_phase        (scan_phase)
  );

  // CLOCKS
  // Edges are kept off the reset pin changes, so that a reset of the minimum
  // length spans exactly four clk_core edges and one clk_apb edge.
  initial begin
    #0.45;
    forever begin
      clk_core = 1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      clk_apb = 1;
      #(APB_PERIOD_NS / 2.0);
      clk_apb = 0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // CHECK WINDOWS
  // Control outputs are enq_ready, mac_grant_valid, safety_quarantine,
  // scan_phase, scan_out, apb_pready and apb_pslverr. The data buses
  // apb_prdata and mac_grant_data count only while their valid is high.
  // The core outputs are checked at every clk_core edge from the first edge
  // after the core reset synchronizer releases (the second rising edge after
  // rst_core_n rises), and the APB outputs from the first clk_core edge after
  // the APB synchronizer releases (the second rising clk_apb edge after
  // rst_apb_n rises). Outputs that rst_core_n forces are also checked at every
  // clk_core edge from its assertion until the core window opens. The run ends
  // CHECK_CYCLES rising clk_core edges after the later window opens.
  bit     force_window = 0;
  bit     core_window = 0;
  bit     apb_window = 0;
  longint cycles = 0;
  longint edges = 0;
  longint since_release = -1;           // rising clk_core edges since rst_core_n rose
  longint unknown_samples = 0;
  int     answers = 0;
  int     grants = 0;
  string  first_unknown = "";

  function automatic string cycle_text();
    if (since_release < 0)
      return "in reset";
    return $sformatf("rising clk_core edge %0d after rst_core_n rose", since_release);
  endfunction

  function automatic void check_known(string name, logic [511:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown_samples++;
        if (first_unknown == "")
          first_unknown = $sformatf("%s[%0d] is %b at %0.3f ns, %s",
                                    name, i, value[i], $realtime, cycle_text());
        if (unknown_samples <= 10)
          $error("%s[%0d] is %b at %0.3f ns, %s", name, i, value[i], $realtime, cycle_text());
        return;
      end
    end
  endfunction

  always @(clk_core) begin
    if (force_window) begin
      check_known("enq_ready", enq_ready, 1);
      check_known("mac_grant_valid", mac_grant_valid, 8);
      check_known("safety_quarantine", safety_quarantine, 8);
    end
    if (core_window) begin
      check_known("enq_ready", enq_ready, 1);
      check_known("mac_grant_valid", mac_grant_valid, 8);
      check_known("safety_quarantine", safety_quarantine, 8);
      check_known("scan_phase", scan_phase, 1);
      check_known("scan_out", scan_out, 36);
      for (int p = 0; p < 8; p++)
        if (mac_grant_valid[p] === 1'b1)
          check_known($sformatf("mac_grant_data_port%0d", p), mac_grant_data[64*p +: 64], 64);
    end
    if (apb_window) begin
      check_known("apb_pready", apb_pready, 1);
      check_known("apb_pslverr", apb_pslverr, 1);
      if (apb_pready === 1'b1)
        check_known("apb_prdata", apb_prdata, 32);
    end
    if (force_window || core_window || apb_window) begin
      edges++;
      if (clk_core)
        cycles++;
    end
  end

  always @(posedge clk_core) begin
    if (since_release >= 0)
      since_release++;
  end

  always @(posedge clk_core) begin
    if (core_window)
      for (int p = 0; p < 8; p++)
        if (mac_grant_valid[p] === 1'b1)
          grants++;
  end

  // RESET PINS
  task automatic release_core(input real length_ns);
    #(length_ns);
    if (no_reset != "core")
      rst_core_n = 1;
    since_release = 0;
    repeat (2) @(posedge clk_core);
    #0.01;
    core_window = 1;
    force_window = 0;
  endtask

  task automatic release_apb(input real length_ns);
    #(length_ns);
    if (no_reset != "apb")
      rst_apb_n = 1;
    repeat (2) @(posedge clk_apb);
    #0.01;
    apb_window = 1;
  endtask

  task automatic assert_resets();
    if (no_reset != "core")
      rst_core_n = 0;
    if (no_reset != "apb")
      rst_apb_n = 0;
    fork
      #0.01 force_window = (no_reset != "core");
    join_none
  endtask

  // APB READ
  task automatic apb_read(input logic [15:0] address);
    @(negedge clk_apb);
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = address;
    @(negedge clk_apb);
    apb_penable = 1;
    for (int waited = 0; waited < 20; waited++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) begin
        answers++;
        $display("RESET-X read 0x%04h at %0.1f ns: data %h, error %b",
                 address, $realtime, apb_prdata, apb_pslverr);
        break;
      end
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("case=%s", case_name))
      ;
    if ($value$plusargs("no_reset=%s", no_reset))
      ;

    // A chip that powers up in test mode has both resets asserted from the
    // start, so they are held from time 0 to the usual release time.
    if (case_name == "test_start") begin
      test_mode = 1;
      scan_en = 1;
      assert_resets();
    end

    #(RESET_START_NS);
    if (case_name != "test_start")
      assert_resets();
    case (case_name)
      "min": begin
        fork
          release_core(CORE_RESET_MIN_NS);
          release_apb(APB_RESET_MIN_NS);
        join
      end
      "core_long": begin
        fork
          release_core(RESET_LONG_NS);
          release_apb(APB_RESET_MIN_NS);
        join
      end
      "apb_long": begin
        fork
          release_core(CORE_RESET_MIN_NS);
          release_apb(RESET_LONG_NS);
        join
      end
      "test": begin
        #1;
        test_mode = 1;
        scan_en = 1;
        fork
          release_core(TEST_RESET_NS - 1.0);
          release_apb(TEST_RESET_NS - 1.0);
        join
      end
      "test_start": begin
        fork
          release_core(TEST_RESET_NS);
          release_apb(TEST_RESET_NS);
        join
      end
      default: begin
        $error("unknown case %s", case_name);
        $finish;
      end
    endcase
  end

  // One read once the APB end has left reset, while the link is still down,
  // and two after the link is up. The clock mux feeds the APB end from group 0
  // in test mode, so the test cases make no access.
  initial begin
    #1;
    if (case_name != "test" && case_name != "test_start") begin
      wait (apb_window);
      apb_read(16'h0000);
      wait (core_window);
      #(APB_RELINK_NS);
      apb_read(16'h0000);
      apb_read(16'h1004);
    end
  end

  initial begin
    wait (core_window && apb_window);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    #0.01;
    if (unknown_samples == 0)
      $display("RESET-X PASS case %s: %0d clk_core cycles (%0d edges) checked, 7 control outputs (56 bits), %0d APB answers and %0d grants with known data",
               case_name, cycles, edges, answers, grants);
    else
      $display("RESET-X FAIL case %s: first unknown output %s; %0d unknown samples",
               case_name, first_unknown, unknown_samples);
    $finish;
  end

endmodule
