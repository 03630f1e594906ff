`timescale 1ns/1ps

module tropicbird_tsn_tb;
  import port_model::*;

  // RESET LENGTHS AND CLOCKS
  localparam real CORE_RESET_MIN_NS = 3.2;
  localparam real APB_RESET_MIN_NS = 10.0;
  localparam real APB_RELINK_NS = 80.0;      // both ends of the bridge agree again
  localparam real APB_PERIOD_NS = 10.0;
  localparam int  NP = 8;
  localparam int  READY_TO_COPY = 2;     // ready pin to the copy's selection
  localparam int  DECISION_TO_PIN = 4;   // selection to the grant at the pin
  localparam longint TIME_START = 64'h0000_0000_FFFF_0000;

  real    period_ns = 0.8;
  longint period_ps;
  string  test = "workload";
  bit     debug = 0;
  int     watchdog_us = 60;

  logic          clk_core = 0;
  logic          clk_apb = 0;
  logic          rst_core_n = 0;
  logic          rst_apb_n = 0;
  logic          enq_valid = 0;
  logic          enq_ready;
  logic [63:0]   enq_data = '0;
  logic [63:0]   ptp_time = TIME_START;
  logic [7:0]    mac_grant_valid;
  logic [7:0]    mac_grant_ready = '0;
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
  initial begin
    int seed;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("test=%s", test))
      ;
    debug = $test$plusargs("debug");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // Runs may shorten the APB period while they load settings, because the
  // simulated core cycles of each access are what limit the runs' length.
  real apb_half_ns = APB_PERIOD_NS / 2.0;

  initial begin
    #0.003;
    forever begin
      #(apb_half_ns) clk_apb = ~clk_apb;
    end
  end

  // +apb_fixed keeps the APB clock at its specified period throughout, as a
  // power workload must run every clock no faster than the constraints.
  task automatic apb_fast(input bit fast);
    @(posedge clk_apb);
    apb_half_ns = (fast && !$test$plusargs("apb_fixed")) ? 2.0 : APB_PERIOD_NS / 2.0;
  endtask

  // WATCHDOG
  initial begin
    #1;
    case (test)
      "workload": watchdog_us = 120;
      "resets":   watchdog_us = 120;
      "replace_at_change": watchdog_us = 200;
      "gates":    watchdog_us = 120;
      "short_run_pair": watchdog_us = 200;
      default:    watchdog_us = 100;
    endcase
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in test %s", watchdog_us, test);
    $display("BENCH FAIL");
    $finish;
  end

  // BENCH STATE
  longint cyc = 0;
  longint time_ps = 0;
  longint time_step_ns = 0;
  int     time_offset = 4;
  int     overhead = 0;
  int     max_frame = 1522;
  bit     port_enabled[NP];
  bit     reset_active = 1;
  longint core_release_cycle = 0;
  longint ptp_hist[1024];
  bit     ready_hist[NP][1024];

  port_ref model[NP];

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cyc, text);
  endfunction

  // Enqueue stream at the north pins
  logic [63:0] enq_fifo[$];
  int     inflight[NP][32];
  bit     enq_pause = 0;
  int     enq_drop_top[NP];
  longint enq_accepted = 0;
  int     enq_stalls = 0;       // cycles with a descriptor offered and enq_ready low

  // Refill of the queues from the bench
  int     fill_depth = 0;
  bit     fill_enable[NP][32];
  int     fill_length = 64;
  bit     fill_random = 0;
  int     fill_least = 46;
  int     fill_span = 1200;
  longint handle_next = 1;

  // MAC responders: 0 always ready, 1 random but held until a transfer, 2 stopped,
  // 3 ready until one transfer, then stopped
  int     mac_mode[NP];
  bit     grant_wait[NP];
  logic [63:0] grant_word[NP];
  longint grant_first[NP];
  longint grant_seen[NP];
  int     proto_expected[NP];
  longint mac_rule_broken[NP];
  bit     mac_force_low[NP];
  longint ready_rise[NP];

  // Figures
  longint gap_first[NP];
  longint gap_last[NP];
  int     gap_count[NP];
  bit     gap_window = 0;
  longint grant_count[NP][32];
  bit     liveness = 1;

  // Ports where a run injects an error or expects a difference between the copies.
  // Every other port must never quarantine and never count an SRAM error.
  bit     fault_port[NP];
  bit     quarantine_seen[NP];

  initial begin
    for (int p = 0; p < NP; p++) begin
      model[p] = new(p);
      port_enabled[p] = 0;
      mac_mode[p] = 0;
      grant_wait[p] = 0;
      grant_seen[p] = 0;
      proto_expected[p] = 0;
      mac_rule_broken[p] = -100000;
      mac_force_low[p] = 0;
      enq_drop_top[p] = 0;
      gap_count[p] = 0;
      fault_port[p] = 0;
      quarantine_seen[p] = 0;
      for (int q = 0; q < 32; q++) begin
        inflight[p][q] = 0;
        fill_enable[p][q] = 0;
        grant_count[p][q] = 0;
      end
    end
  end

  // MODEL RESET WITH THE CORE
  function automatic void core_reset_model();
    for (int p = 0; p < NP; p++) begin
      model[p].reset();
      model[p].cred_cycle = cyc - DECISION_TO_PIN;
      model[p].judge_from = cyc + 100;
      port_enabled[p] = 0;
      grant_wait[p] = 0;
      proto_expected[p] = 0;
      enq_drop_top[p] = 0;
      fault_port[p] = 0;
      quarantine_seen[p] = 0;
      for (int q = 0; q < 32; q++)
        inflight[p][q] = 0;
    end
    enq_fifo.delete();
    time_offset = 4;
    overhead = 0;
    max_frame = 1522;
  endfunction

  // GRANT CHECK AT THE PIN
  // What is compared, and how exactly:
  // - Each grant is matched against the head of its reference queue (FIFO order
  //   per queue), with queue number, shaped and reserved bits exactly. The last
  //   bit is compared where the enqueue path's latency bounds leave one answer.
  // - The decision cycle is 4 cycles before the grant's first cycle at the pin,
  //   and the copy's time then is ptp_time of 5 cycles before it plus
  //   TIME_OFFSET. At that time the gate must be open and the close no nearer
  //   than 4 ns plus the frame's wire time, to the ns. No decision comes sooner
  //   than the previous frame's wire cycles, to the cycle.
  // - Credits are kept as an interval per queue. It is exact except while a new
  //   descriptor's arrival in the copy is known only within the enqueue latency
  //   bounds. A shaped grant fails if the whole interval is negative. A missing
  //   decision, or a lower queue granted, fails only where a queue was
  //   eligible for certain.
  // - Gate state is not judged from 400 cycles before to 600 after a register
  //   write that changes it (gate enable, a change whose base has passed), nor
  //   for 1000 cycles after a time step, because the moment it acts inside the
  //   copy is not known from the pins.
  function automatic void check_grant(int p, logic [63:0] word);
    port_ref m = model[p];
    longint e = cyc - DECISION_TO_PIN;
    longint now_ns = now_hist[e % 1024];
    int q = int'(word[60:56]);
    logic [55:0] desc = word[55:0];
    bit judged;
    int wbytes;

    if (word[63])
      fail($sformatf("port %0d grant with reserved bit set: %h", p, word));
    if (q >= NQ) begin
      fail($sformatf("port %0d grant for queue %0d", p, q));
      return;
    end
    if (m.fifo[q].size() == 0) begin
      fail($sformatf("port %0d grant %h from queue %0d, which holds nothing", p, word, q));
      return;
    end
    if (m.fifo[q][0].desc != desc) begin
      int found = -1;
      for (int i = 1; i < m.fifo[q].size(); i++)
        if (m.fifo[q][i].desc == desc)
          found = i;
      fail($sformatf("port %0d queue %0d granted %h, expected head %h (found at %0d)",
                     p, q, desc, m.fifo[q][0].desc, found));
      if (found < 0)
        return;
      for (int i = 0; i < found; i++)
        void'(m.fifo[q].pop_front());
    end
    if (word[61] != m.shaped[q])
      fail($sformatf("port %0d queue %0d shaped bit %0b, expected %0b", p, q, word[61], m.shaped[q]));

    // Last bit, where the enqueue latency bounds leave one answer
    begin
      bit sure_more = 0;
      bit maybe_more = 0;
      for (int i = 1; i < m.fifo[q].size(); i++) begin
        if (m.fifo[q][i].accepted + ENQ_LAT_MAX <= e)
          sure_more = 1;
        if (m.fifo[q][i].accepted + ENQ_LAT_MIN <= e)
          maybe_more = 1;
      end
      if (sure_more && word[62])
        fail($sformatf("port %0d queue %0d grant marked last with more held", p, q));
      if (!maybe_more && !word[62])
        fail($sformatf("port %0d queue %0d grant not marked last with none behind it", p, q));
    end

    wbytes = wire_bytes(desc, overhead);
    judged = e >= m.judge_from && cyc > mac_rule_broken[p] + 200 && !reset_active;
    if (judged) begin
      if (e < m.last_eval + m.last_wire)
        fail($sformatf("port %0d grant %0d cycles after the previous, which needs %0d",
                       p, e - m.last_eval, m.last_wire));
      if (!port_enabled[p] || safety_quarantine[p])
        fail($sformatf("port %0d granted while disabled or quarantined", p));
      if (m.gate_sure(e)) begin
        logic [19:0] mask = m.mask_at(now_ns);
        if (!mask[q])
          fail($sformatf("port %0d queue %0d granted at %0d ns with its gate closed", p, q, now_ns));
        else if (!m.fits(q, now_ns, wire_ns(wbytes)))
          fail($sformatf("port %0d queue %0d frame of %0d ns granted at %0d ns, close at %0d",
                         p, q, wire_ns(wbytes), now_ns, m.next_close(q, now_ns)));
      end
      if (m.shaped[q] && m.cmax[q] < 0)
        fail($sformatf("port %0d queue %0d granted with credit %0d..%0d",
                       p, q, m.cmin[q], m.cmax[q]));
      for (int h = q + 1; h < NQ; h++)
        if (m.eligible(h, e, now_ns, overhead) == 2)
          fail($sformatf("port %0d granted queue %0d while queue %0d was eligible", p, q, h));
    end

    if (debug)
      $display("grant port %0d queue %0d cycle %0d now %0d wire %0d close %0d credit %0d..%0d",
               p, q, e, now_ns, wbytes, m.next_close(q, now_ns), m.cmin[q], m.cmax[q]);
    void'(m.fifo[q].pop_front());
    m.decided(q, e, wbytes);
    grant_count[p][q]++;
  endfunction

  // Liveness: a decision was due in cycle e
  function automatic void check_idle(int p);
    port_ref m = model[p];
    longint e = cyc - DECISION_TO_PIN;
    longint now_ns = now_hist[e % 1024];
    if (!liveness || reset_active || e < m.judge_from || cyc < mac_rule_broken[p] + 200)
      return;
    if (!port_enabled[p] || safety_quarantine[p] || grant_wait[p])
      return;
    if (e < m.last_eval + m.last_wire)
      return;
    if (!ready_hist[p][(e - READY_TO_COPY) % 1024])
      return;
    if (m.held() == 0)
      return;
    for (int q = NQ - 1; q >= 0; q--)
      if (m.eligible(q, e, now_ns, overhead) == 2) begin
        fail($sformatf("port %0d made no decision while queue %0d was eligible (now %0d ns, credit %0d)",
                       p, q, now_ns, m.cmin[q]));
        m.judge_from = e + 2000;
        return;
      end
  endfunction

  // Top pins take a descriptor
  function automatic void take_enqueue(logic [63:0] word);
    int p = int'(word[63:61]);
    int q = int'(word[60:56]);
    enq_accepted++;
    inflight[p][q]--;
    if (!port_enabled[p] || safety_quarantine[p]) begin
      enq_drop_top[p]++;
      return;
    end
    void'(model[p].enqueue(q, word[55:0], cyc, max_frame));
  endfunction

  function automatic void push_enqueue(int p, int q, bit can_xl, int length);
    logic [55:0] desc = make_desc(can_xl, length, (longint'(p) << 38) | (longint'(q) << 32) | handle_next);
    handle_next++;
    enq_fifo.push_back({3'(p), 5'(q), desc});
    inflight[p][q]++;
  endfunction

  // Keeps every enabled queue at fill_depth descriptors
  function automatic void refill();
    if (fill_depth == 0 || enq_fifo.size() > 2)
      return;
    for (int k = 0; k < NP * NQ; k++) begin
      int p = (int'(handle_next) + k) % NP;
      int q = ((int'(handle_next) + k) / NP) % NQ;
      if (fill_enable[p][q] && model[p].fifo[q].size() + inflight[p][q] < fill_depth) begin
        int length = fill_length;
        if (fill_random)
          length = fill_least + int'($urandom % fill_span);
        push_enqueue(p, q, 0, length);
        return;
      end
    end
  endfunction

  // CORE CYCLE: sample at the falling edge, then drive for the next rising edge
  always @(negedge clk_core) begin
    longint ptp;
    cyc++;

    // Time
    time_ps += period_ps;
    ptp = TIME_START + time_ps / 1000 + time_step_ns;
    ptp_time <= ptp;
    ptp_hist[cyc % 1024] = ptp;
    now_hist[cyc % 1024] = ptp_hist[(cyc - 5) % 1024] + longint'(time_offset);

    // Nothing passes while the core is in reset
    if (!rst_core_n && cyc > 20) begin
      if (enq_ready !== 1'b0)
        fail("enq_ready high during core reset");
      if (mac_grant_valid !== 8'h00)
        fail("mac_grant_valid high during core reset");
      if (safety_quarantine !== 8'h00)
        fail("safety_quarantine high during core reset");
    end

    if (!test_mode) begin
      for (int p = 0; p < NP; p++) begin
        bit valid;
        logic [63:0] word;
        bit ready;
        bit was_ready;
        valid = mac_grant_valid[p];
        word = mac_grant_data[64 * p +: 64];
        was_ready = mac_grant_ready[p];

        // MAC responder
        case (mac_mode[p])
          0: ready = 1;
          1: ready = was_ready && !grant_seen[p] ? 1'b1 : ($urandom % 6 == 0);
          3: begin
            ready = !grant_seen[p];
            if (grant_seen[p])
              mac_mode[p] = 2;
          end
          default: ready = 0;
        endcase
        if (mac_force_low[p])
          ready = 0;
        if (was_ready && !ready && !grant_seen[p])
          mac_rule_broken[p] = cyc;
        if (!was_ready && ready)
          ready_rise[p] = cyc;
        grant_seen[p] = 0;
        mac_grant_ready[p] <= ready;
        ready_hist[p][cyc % 1024] = ready;

        model[p].advance(cyc - DECISION_TO_PIN);

        if (rst_core_n && !reset_active && safety_quarantine[p] === 1'b1 && !fault_port[p]
            && !quarantine_seen[p]) begin
          fail($sformatf("port %0d quarantined with no fault injected", p));
          quarantine_seen[p] = 1;
        end

        if (rst_core_n && !reset_active) begin
          if (valid && !grant_wait[p]) begin
            grant_first[p] = cyc;
            grant_word[p] = word;
            grant_wait[p] = 1;
            check_grant(p, word);
            if (gap_window) begin
              if (gap_count[p] == 0)
                gap_first[p] = cyc;
              gap_last[p] = cyc;
              gap_count[p]++;
            end
          end
          else begin
            if (valid && word !== grant_word[p])
              fail($sformatf("port %0d grant data changed while waiting", p));
            if (!valid && grant_wait[p])
              fail($sformatf("port %0d grant withdrawn before a transfer", p));
            check_idle(p);
          end
          if (valid && ready) begin
            if (cyc > grant_first[p])
              proto_expected[p]++;
            grant_wait[p] = 0;
            grant_seen[p] = 1;
          end
        end
        else begin
          grant_wait[p] = 0;
        end
        model[p].settle(cyc - DECISION_TO_PIN);
      end

      // Enqueue
      refill();
      if (!enq_pause && enq_fifo.size() > 0 && rst_core_n) begin
        enq_valid <= 1;
        enq_data <= enq_fifo[0];
        if (enq_ready === 1'b1) begin
          take_enqueue(enq_fifo[0]);
          void'(enq_fifo.pop_front());
        end
        else
          enq_stalls++;
      end
      else begin
        enq_valid <= 0;
      end
    end
  end

  // APB MASTER
  // Drives at the falling edge and samples just before the rising edge, so a
  // ready that follows PENABLE within the cycle is seen.
  bit apb_abort = 0;

  task automatic apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                          output bit done);
    int waited = 0;
    done = 0;
    err = 0;
    rdata = '0;
    @(negedge clk_apb);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'($urandom);
    @(negedge clk_apb);
    apb_penable = 1;
    forever begin
      #(apb_half_ns - 0.05);
      if (apb_abort || !rst_apb_n) begin
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        done = 1;
        @(negedge clk_apb);
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to %h got no ready", addr));
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      @(negedge clk_apb);
    end
  endtask

  function automatic logic [15:0] port_addr(int p, int offset);
    return p < 0 ? 16'(offset) : 16'('h1000 * (p + 1) + offset);
  endfunction

  // Register write, with the reference updated at its completion
  task automatic reg_write(input int p, input int offset, input logic [31:0] data,
                           input bit expect_err = 0, input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit err;
    bit done;
    apb_xfer(1, port_addr(p, offset), data, strb, rdata, err, done);
    if (!done)
      return;
    if (err != expect_err)
      fail($sformatf("write of %h to port %0d offset %h ended with PSLVERR %0b", data, p, offset, err));
    if (err)
      return;
    if (p >= 0) begin
      model[p].write_reg(offset & ~3, data, now_hist[(cyc - DECISION_TO_PIN) % 1024], cyc);
      return;
    end
    case (offset & ~3)
      'h004: for (int i = 0; i < NP; i++) begin
        if (!port_enabled[i] && data[i])
          model[i].judge_from = cyc + 200;
        port_enabled[i] = data[i];
      end
      'h010: overhead = int'(data[7:0]);
      'h014: max_frame = int'(data[11:0]);
      'h018: time_offset = int'(data[15:0]);
      default: begin
        if ((offset & ~3) >= 'h0A0 && (offset & ~3) < 'h0C0)
          enq_drop_top[((offset & ~3) - 'h0A0) / 4] = 0;
        if ((offset & ~3) >= 'h0C0 && (offset & ~3) < 'h0E0)
          proto_expected[((offset & ~3) - 'h0C0) / 4] = 0;
      end
    endcase
  endtask

  task automatic reg_read(input int p, input int offset, output logic [31:0] data,
                          input bit expect_err = 0);
    bit err;
    bit done;
    apb_xfer(0, port_addr(p, offset), '0, 4'h0, data, err, done);
    if (done && err != expect_err)
      fail($sformatf("read of port %0d offset %h ended with PSLVERR %0b", p, offset, err));
  endtask

  task automatic reg_expect(input int p, input int offset, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(p, offset, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("port %0d offset %h read %h, expected %h", p, offset, data & mask, expected & mask));
  endtask

  // COMMON STEPS
  // Run tasks act on rising edges, so the falling-edge process sees their changes
  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic start_up();
    rst_core_n = 0;
    rst_apb_n = 0;
    reset_active = 1;
    #100;
    core_reset_model();
    @(negedge clk_apb);
    rst_apb_n = 1;
    @(posedge clk_core);
    rst_core_n = 1;
    core_release_cycle = cyc;
    core_reset_model();
    reset_active = 0;
    wait_enq_ready();
    #100;
  endtask

  task automatic wait_enq_ready();
    int n = 0;
    while (enq_ready !== 1'b1) begin
      @(posedge clk_core);
      n++;
      if (n > 2000) begin
        fail("enq_ready stayed low after reset");
        return;
      end
    end
  endtask

  task automatic queue_setup(input int p, input int q, input int base, input int size,
                             input bit shaped = 0, input int idle = 0);
    if (base != model[p].q_base[q])
      reg_write(p, 'h100 + 'h20 * q, base);
    reg_write(p, 'h104 + 'h20 * q, size);
    if (shaped) begin
      reg_write(p, 'h108 + 'h20 * q, 1);
      reg_write(p, 'h10C + 'h20 * q, 32'(idle) & 32'hFF_FFFF);
      reg_write(p, 'h110 + 'h20 * q, 32'(idle - 256) & 32'hFF_FFFF);
    end
  endtask

  task automatic enable_ports(input logic [7:0] mask);
    reg_write(-1, 'h004, {24'd0, mask});
  endtask

  // Waits until every queue of the ports in mask is empty
  task automatic drain(input logic [7:0] mask, input int limit_cycles = 40000);
    int n = 0;
    forever begin
      bit busy = enq_fifo.size() > 0;
      for (int p = 0; p < NP; p++)
        if (mask[p] && (model[p].held() > 0 || grant_wait[p]))
          busy = 1;
      if (!busy)
        break;
      @(posedge clk_core);
      n++;
      if (n > limit_cycles) begin
        for (int p = 0; p < NP; p++)
          if (mask[p] && model[p].held() > 0)
            fail($sformatf("port %0d still holds %0d descriptors", p, model[p].held()));
        break;
      end
    end
    core_cycles(16);
  endtask

  // GATE LISTS
  typedef struct {
    logic [19:0] mask;
    int          interval;
  } entry_t;

  task automatic load_list(input int p, input int list, input entry_t entries[$]);
    for (int i = 0; i < entries.size(); i++) begin
      if (i == 0 || entries[i].mask != entries[i - 1].mask)
        reg_write(p, 'h040, {12'd0, entries[i].mask});
      if (i == 0 || entries[i].interval != entries[i - 1].interval)
        reg_write(p, 'h044, entries[i].interval);
      reg_write(p, 'h048, list * 128 + i);
    end
  endtask

  function automatic longint copy_now();
    return now_hist[cyc % 1024];
  endfunction

  // Requests a change to list `list` at `base`; enable stays set
  task automatic change_list(input int p, input int list, input longint base, input int cycle_ns,
                             input int length);
    reg_write(p, 'h014, base[31:0]);
    reg_write(p, 'h018, base[63:32]);
    reg_write(p, 'h01C, cycle_ns);
    reg_write(p, 'h020, length);
    reg_write(p, 'h010, 32'h101 | (list << 1));
  endtask

  task automatic wait_time(input longint until_ns);
    while (copy_now() < until_ns)
      @(posedge clk_core);
  endtask

  // RUNS
  `include "tropicbird_tsn_runs.svh"

  initial begin
    #2;
    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "gates":    run_gates();
      "steps":    run_steps();
      "shapers":  run_shapers();
      "queues":   run_queues();
      "safety":   run_safety();
      "apb":      run_apb();
      "resets":   run_resets();
      "shift":    run_shift();
      "shaper_cycle":  run_shaper_cycle();
      "test_mode_apb": run_test_mode_apb();
      "replace_at_prepare": run_replace_at_prepare();
      "full_queue_pop":     run_full_queue_pop();
      "apb_core_reset":     run_apb_core_reset();
      "apb_reset_alone":    run_apb_reset_alone();
      "change_after_block": run_change_after_block();
      "step_before_change": run_step_before_change();
      "replace_early":      run_replace_early();
      "step_back_before_base": run_step_back_before_base();
      "short_entries": run_short_entries();
      "short_run":     run_short_run();
      "short_run_pair": run_short_run_pair();
      "replace_at_change": run_replace_at_change();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_checks();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Counters that every run can compare at its end
  task automatic finish_checks();
    logic [31:0] quarantined;
    if (reset_active || test == "shift")
      return;
    apb_fast(1);
    for (int p = 0; p < NP; p++) begin
      reg_expect(-1, 'h0C0 + 4 * p, proto_expected[p], 32'hFFFF);
      reg_expect(-1, 'h0A0 + 4 * p, enq_drop_top[p], 32'hFFFF);
    end

    // Copies of a port with no injected fault agree and see no SRAM error
    reg_read(-1, 'h008, quarantined);
    for (int p = 0; p < NP; p++) begin
      if (fault_port[p])
        continue;
      if (quarantined[p])
        fail($sformatf("port %0d quarantined at the end", p));
      reg_expect(-1, 'h040 + 4 * p, 0, 32'hFFFF);
      reg_expect(-1, 'h060 + 4 * p, 0, 32'hFFFF);
      reg_expect(-1, 'h080 + 4 * p, 0, 32'hFFFF);
      reg_expect(p, 'h414, 0, 32'hFFFF);
      reg_expect(p, 'h004, {29'd0, model[p].oper_valid, model[p].pend_valid, model[p].oper_list[0]},
                 32'hF);
      reg_expect(p, 'h410, 32'(model[p].grant_count));
    end
  endtask

endmodule
