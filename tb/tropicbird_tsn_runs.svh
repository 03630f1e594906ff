  // WORKLOAD
  // Every queue of every port is shaped to an equal share, with idle slopes that
  // add up to the line rate. The credits then sum to a constant while the port
  // sends, so one of them is never negative and the port never waits. More than
  // the line rate would starve the lowest queue under strict priority.
  task automatic run_workload();
    real gap_sum = 0.0;
    real from_ns;
    int  least;
    int  idle = (256 + NQ - 1) / NQ;
    start_up();
    if (debug)
      model[1].trace_queue = 0;
    apb_fast(1);
    for (int p = 0; p < NP; p++)
      for (int q = 0; q < NQ; q++)
        queue_setup(p, q, q * (512 / NQ), 512 / NQ, 1, idle);
    enable_ports(8'hFF);
    apb_fast(0);
    for (int p = 0; p < NP; p++)
      for (int q = 0; q < NQ; q++)
        fill_enable[p][q] = 1;
    fill_length = 64;
    fill_depth = 3;

    // Warm up, then measure
    do begin
      core_cycles(84);
      least = 1 << 30;
      for (int p = 0; p < NP; p++)
        if (model[p].grant_count < least)
          least = int'(model[p].grant_count);
    end while (least < 16);
    from_ns = $realtime;
    if (debug)
      for (int q = 0; q < NQ; q++)
        $display("port 1 queue %0d size %0d held %0d credit %0d..%0d",
                 q, model[1].q_size[q], model[1].fifo[q].size(), model[1].cmin[q], model[1].cmax[q]);
    gap_window = 1;
    do begin
      core_cycles(84);
      least = 1 << 30;
      for (int p = 0; p < NP; p++)
        if (gap_count[p] < least)
          least = gap_count[p];
    end while (least < 49);
    gap_window = 0;
    for (int p = 0; p < NP; p++)
      gap_sum += real'(gap_last[p] - gap_first[p]) / real'(gap_count[p] - 1);
    $display("FIGURE steady_from_ns %0d", longint'(from_ns));
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    $display("FIGURE grant_gap_cycles %0.2f", gap_sum / NP);
    if (gap_sum / NP > 84.4 || gap_sum / NP < 84.0)
      fail($sformatf("mean grant gap %0.2f cycles", gap_sum / NP));
    for (int p = 0; p < NP; p++)
      for (int q = 0; q < NQ; q++)
        if (grant_count[p][q] == 0)
          fail($sformatf("port %0d queue %0d was never granted", p, q));

    // Credits while every queue sends: both copies must answer alike
    apb_fast(1);
    for (int p = 0; p < NP; p++)
      for (int q = 0; q < NQ; q++) begin
        logic [31:0] status;
        reg_read(p, 'h11C + 'h20 * q, status);
      end
    fill_depth = 0;
    drain(8'hFF);
    for (int p = 0; p < NP; p++)
      reg_expect(p, 'h410, model[p].grant_count);
  endtask

  // LATENCY AND THE MAC RULE
  task automatic run_latency();
    int worst = 0;
    int latency;
    for (int p = 0; p < NP; p++)
      mac_mode[p] = 2;
    start_up();
    apb_fast(1);
    for (int p = 0; p < NP; p++)
      queue_setup(p, 0, 0, 8);
    enable_ports(8'hFF);

    // Ready rises with a frame cached and nothing else running
    for (int round = 0; round < 1; round++)
      for (int p = 0; p < NP; p++) begin
        push_enqueue(p, 0, 0, 64 + 100 * round);
        core_cycles(120);
        mac_mode[p] = 3;
        core_cycles(16);
        latency = int'(grant_first[p] - ready_rise[p]);
        if (model[p].grant_count != round + 1)
          fail($sformatf("port %0d made no grant after ready rose", p));
        else if (latency > worst)
          worst = latency;
        core_cycles(100);
      end
    $display("FIGURE ready_to_grant_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("ready to grant took %0d cycles", worst));

    // A MAC that drops ready while a grant is on its way: the late transfer counts
    push_enqueue(0, 0, 0, 64);
    core_cycles(120);
    mac_mode[0] = 0;
    core_cycles(2);
    mac_force_low[0] = 1;
    core_cycles(20);
    if (!grant_wait[0])
      fail("port 0 grant not waiting while ready was low");
    mac_force_low[0] = 0;
    core_cycles(20);
    if (proto_expected[0] != 1)
      fail($sformatf("expected one late transfer on port 0, saw %0d", proto_expected[0]));
    reg_expect(-1, 'h0C0, 1, 32'hFFFF);
    reg_write(-1, 'h0C0, 0);
    proto_expected[0] = 0;
    reg_expect(-1, 'h0C0, 0, 32'hFFFF);

    // Random ready, held until a transfer, under load on every port
    for (int p = 0; p < NP; p++) begin
      mac_mode[p] = 1;
      fill_enable[p][0] = 1;
    end
    fill_depth = 2;
    core_cycles(1500);
    fill_depth = 0;
    drain(8'hFF);
  endtask

  // GATE LISTS
  task automatic run_gates();
    entry_t list[$];
    longint base;
    longint exact_base;
    int p = 1;
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++)
      queue_setup(p, q, q * 16, 16);
    enable_ports(8'h02);
    reg_write(p, 'h010, 1);

    // A 1522-byte frame through four open 500 ns entries, then one that fits the rest
    list = '{'{20'h00080, 500}, '{20'h00080, 500}, '{20'h00080, 500}, '{20'h00080, 500},
             '{20'h00000, 500}};
    load_list(p, 0, list);
    push_enqueue(p, 7, 0, 1522);
    push_enqueue(p, 7, 0, 600);
    push_enqueue(p, 7, 0, 400);
    base = copy_now() + 500;
    change_list(p, 0, base, 2500, 5);
    wait_time(base + 2000);
    if (grant_count[p][7] != 2)
      fail($sformatf("queue 7 sent %0d of 2 frames through its open window", grant_count[p][7]));
    reg_expect(p, 'h004, 32'h4, 32'h7);
    reg_expect(p, 'h024, base[31:0]);
    reg_expect(p, 'h028, base[63:32]);
    reg_expect(p, 'h02C, 2500);
    reg_expect(p, 'h030, 5, 32'hFF);

    // A request with no entries or no cycle time is ignored
    reg_write(p, 'h020, 0);
    reg_write(p, 'h010, 32'h101);
    reg_write(p, 'h020, 5);
    reg_write(p, 'h01C, 0);
    reg_write(p, 'h010, 32'h101);
    reg_expect(p, 'h004, 32'h4, 32'h7);
    reg_expect(p, 'h02C, 2500);

    // Always open with a 1000 ns cycle: long frames still go
    list = '{'{20'hFFFFF, 1000}};
    load_list(p, 1, list);
    push_enqueue(p, 3, 0, 1522);
    push_enqueue(p, 3, 0, 1522);
    base = copy_now() + 400;
    change_list(p, 1, base, 1000, 1);
    wait_time(base + 3000);
    if (grant_count[p][3] != 2)
      fail($sformatf("queue 3 sent %0d of 2 long frames on an always-open list", grant_count[p][3]));

    // A list change that closes queue 3 stops the frame that would cross it
    list = '{'{20'h000E0, 1000}};
    load_list(p, 0, list);
    for (int i = 0; i < 3; i++)
      push_enqueue(p, 3, 0, 700 + 100 * i);
    base = copy_now() + 1800;
    change_list(p, 0, base, 1000, 1);
    wait_time(base + 200);
    if (model[p].fifo[3].size() == 0)
      fail("queue 3 sent every frame across a list change that closes it");

    // Entries at the shortest interval
    list = '{'{20'h00004, 64}, '{20'h00004, 64}, '{20'h00002, 64}, '{20'h00001, 64},
             '{20'h00001, 64}, '{20'h00001, 64}, '{20'h00010, 64}, '{20'h00000, 64}};
    load_list(p, 1, list);
    for (int i = 0; i < 3; i++) begin
      push_enqueue(p, 0, 0, 64);
      push_enqueue(p, 2, 0, 64);
    end
    push_enqueue(p, 1, 0, 64);
    push_enqueue(p, 4, 0, 46);
    base = copy_now() + 600;
    change_list(p, 1, base, 512, 8);
    wait_time(base + 3 * 512 + 100);
    if (model[p].fifo[1].size() != 1 || model[p].fifo[4].size() != 1)
      fail("a frame went through a single 64 ns entry");
    if (model[p].fifo[0].size() != 0 || model[p].fifo[2].size() != 0)
      fail("queues 0 and 2 did not empty through their short windows");

    // Open, closed, open, closed: the close at 600 ns holds after the reopen at 400 ns
    list = '{'{20'h00060, 200}, '{20'h00000, 200}, '{20'h00060, 200}, '{20'h00000, 200}};
    load_list(p, 0, list);
    push_enqueue(p, 6, 0, 230);
    for (int i = 0; i < 3; i++)
      push_enqueue(p, 5, 0, 190);
    base = copy_now() + 600;
    change_list(p, 0, base, 800, 4);
    wait_time(base + 2 * 800 + 100);
    if (model[p].fifo[6].size() != 1)
      fail("queue 6 sent a 230-byte frame into a 200 ns window");
    if (model[p].fifo[5].size() != 0)
      fail("queue 5 did not send its 190-byte frames");

    // Windows exactly 4 ns longer than a frame's wire time take it, and one a
    // nanosecond shorter does not. Odd lengths that are multiples of five sit
    // on the rounding of the wire time. Queues 0, 2, 5 and 7 are empty here.
    begin
      int queues[4] = '{0, 2, 5, 7};
      int lengths[4] = '{65, 75, 205, 1005};
      list.delete();
      foreach (lengths[i]) begin
        list.push_back('{20'(1 << queues[i]), DECISION_NS + wire_ns(lengths[i] + 20)});
        list.push_back('{20'h00000, 100});
        push_enqueue(p, queues[i], 0, lengths[i]);
      end
      list.push_back('{20'h00080, DECISION_NS + wire_ns(85) - 1});
      list.push_back('{20'h00000, 100});
      push_enqueue(p, 7, 0, 65);
      load_list(p, 1, list);
      base = copy_now() + 600;
      change_list(p, 1, base, 2000, list.size());
      wait_time(base + 2100);
      foreach (lengths[i])
        if (model[p].fifo[queues[i]].size() != (queues[i] == 7 ? 1 : 0))
          fail($sformatf("queue %0d kept a %0d-byte frame that fits its window exactly",
                         queues[i], lengths[i]));
      if (model[p].fifo[7].size() != 1)
        fail("queue 7 sent a frame into a window 1 ns short");
    end
    exact_base = base;

    // A 5200 ns cycle whose last entry runs to the cycle end. Entries 2 and 3
    // are written but lie beyond the list's length, so they never run. The
    // change lands 50 ns into an entry of the running list, so the entry
    // before it ends inside the last 96 ns before the change.
    list = '{'{20'h0000F, 600}, '{20'h000F0, 2000}, '{20'h00000, 300}, '{20'h0000F, 300}};
    load_list(p, 0, list);
    for (int q = 0; q < 8; q++)
      fill_enable[p][q] = 1;
    fill_depth = 2;
    fill_random = 1;
    fill_span = 200;
    base = exact_base + 72 + 50;
    while (base < copy_now() + 600)
      base += 2000;
    change_list(p, 0, base, 5200, 2);
    wait_time(base + 5200 + 1300);
    fill_depth = 0;
    fill_random = 0;
    for (int q = 0; q < 8; q++)
      fill_enable[p][q] = 0;

    // Open everything to drain what is left
    list = '{'{20'hFFFFF, 1000}};
    load_list(p, 1, list);
    base = copy_now() + 400;
    change_list(p, 1, base, 1000, 1);
    drain(8'h02);
    reg_expect(p, 'h004, 32'h5, 32'h7);

    // A change more than 2^16 ns ahead stays pending, while ports 0 and 6 run
    base = copy_now() + 65536 + 1500;
    change_list(p, 0, base, 5200, 2);
    refill_windows();
    change_during_walk();
    replace_near_prepare();
    core_cycles(3000);
    reg_expect(p, 'h004, 32'h7, 32'h7);
    reg_expect(p, 'h02C, 1000);
    gates_short_entries();
  endtask

  // SHORT ENTRIES IN THE GATES RUN
  // Port 2 keeps a frame 1 ns too long for a window of 24 ns entries, whose
  // walks are carried across the boundaries. Port 6 then sends minimum
  // frames from queue 1 through a list with a 3 ns entry, whose successor
  // must come from the previous walk, every 84 cycles.
  task automatic gates_short_entries();
    int port = 6;
    int side;
    logic [31:0] status;
    longint base;
    entry_t list[$];
    enable_ports(8'h47);
    reg_write(-1, 'h014, 4095);
    queue_setup(2, 7, 0, 16);
    reg_write(2, 'h010, 1);
    far_close_short_entries(2);
    reg_write(-1, 'h014, 1522);

    reg_read(port, 'h004, status);
    side = status[0] ? 0 : 1;
    list = '{'{20'h00002, 600}, '{20'h00002, 3}, '{20'h00002, 700}};
    load_list(port, side, list);
    base = copy_now() + 600;
    change_list(port, side, base, 1303, list.size());
    fill_enable[port][1] = 1;
    fill_depth = 2;
    wait_time(base + 200);
    fork
      watch_gaps(port, 84);
    join_none
    wait_time(base + 200 + 4 * 1303);
    gap_watch = 0;
    fill_depth = 0;
    fill_enable[port][1] = 0;
    drain(8'h40);
  endtask

  // Refilled heads at exact windows on ports 0 and 6. Each of two queues
  // sends a head loaded at its enqueue and a refilled one, each through a
  // window exactly 4 ns longer than its wire time, and keeps a third frame
  // through a window 1 ns short. The second queue's third frame is short and
  // refilled last, just before the first queue's long frame meets its window.
  // Lengths from 85 to 120 bytes in steps of 5 sit on the rounding of the
  // wire time. The cycle time of 2402 ns sets bit 1 of OPER_CYCLE, which the
  // other lists leave clear. The change to an open list then lands 50 ns into
  // a closed entry that follows an open one, so nothing may leave before it.
  task automatic refill_windows();
    int ports[2] = '{0, 6};
    int first[2] = '{0, 5};
    int second[2] = '{3, 2};
    int lengths_first[2][3] = '{'{100, 100, 1005}, '{85, 300, 1005}};
    int lengths_second[2][3] = '{'{64, 115, 64}, '{64, 150, 64}};
    longint start[2];
    longint change[2];
    entry_t list[$];
    entry_t open_list[$];
    enable_ports(8'h43);
    open_list = '{'{20'hFFFFF, 1000}};
    foreach (ports[i]) begin
      queue_setup(ports[i], first[i], 0, 16);
      queue_setup(ports[i], second[i], 16, 16);
      reg_write(ports[i], 'h010, 1);
      for (int k = 0; k < 3; k++) begin
        push_enqueue(ports[i], first[i], 0, lengths_first[i][k]);
        push_enqueue(ports[i], second[i], 0, lengths_second[i][k]);
      end
      list.delete();
      for (int k = 0; k < 2; k++) begin
        list.push_back('{20'(1 << first[i]), DECISION_NS + wire_ns(lengths_first[i][k] + 20)});
        list.push_back('{20'h00000, 100});
      end
      for (int k = 0; k < 2; k++) begin
        list.push_back('{20'(1 << second[i]), DECISION_NS + wire_ns(lengths_second[i][k] + 20)});
        list.push_back('{20'h00000, 100});
      end
      list.push_back('{20'(1 << first[i]), DECISION_NS + wire_ns(lengths_first[i][2] + 20) - 1});
      list.push_back('{20'h00000, 100});
      list.push_back('{20'(1 << second[i]), DECISION_NS + wire_ns(lengths_second[i][2] + 20) - 1});
      list.push_back('{20'h00000, 100});
      load_list(ports[i], 0, list);
      load_list(ports[i], 1, open_list);
    end
    start[0] = copy_now() + 600;
    start[1] = start[0] + 400;
    foreach (ports[i]) begin
      change_list(ports[i], 0, start[i], 2402, list.size());
      change[i] = start[i] + 2402 + DECISION_NS + wire_ns(lengths_first[i][0] + 20) + 50;
    end

    // The open list is requested once the first has applied, for the second cycle
    foreach (ports[i]) begin
      reg_write(ports[i], 'h014, change[i][31:0]);
      reg_write(ports[i], 'h018, change[i][63:32]);
      reg_write(ports[i], 'h01C, 1000);
      reg_write(ports[i], 'h020, 1);
    end
    wait_time(start[1] + 100);
    foreach (ports[i])
      reg_write(ports[i], 'h010, 32'h103);
    wait_time(start[1] + 2100);
    foreach (ports[i]) begin
      reg_expect(ports[i], 'h02C, 2402);
      if (model[ports[i]].fifo[first[i]].size() != 1 || model[ports[i]].fifo[second[i]].size() != 1)
        fail($sformatf("port %0d queues %0d and %0d hold %0d and %0d frames, expected 1 each",
                       ports[i], first[i], second[i], model[ports[i]].fifo[first[i]].size(),
                       model[ports[i]].fifo[second[i]].size()));
    end
    drain(8'h41);
  endtask

  // A change requested while the walk of the running list is still under
  // way. Queue 5 of port 6 is open through a list of one 200 ns entry and ten
  // of 64 ns, so each walk from an entry's start runs to the horizon over
  // about 50 entries. The request is sent as a 200 ns entry starts, so it
  // reaches the copies while that walk runs and about 100 ns before its change
  // time inside the entry. The new list opens only queue 2, whose frame must
  // leave at the change.
  task automatic change_during_walk();
    int port = 6;
    longint base;
    longint entry_start;
    longint change;
    entry_t list[$];
    list = '{'{20'h00020, 200}};
    for (int i = 0; i < 10; i++)
      list.push_back('{20'h00020, 64});
    load_list(port, 0, list);
    base = copy_now() + 600;
    change_list(port, 0, base, 840, list.size());
    wait_time(base + 100);
    push_enqueue(port, 2, 0, 64);
    list = '{'{20'h00004, 500}};
    load_list(port, 1, list);
    entry_start = base + 840 * ((copy_now() + 400 - base) / 840 + 1);
    change = entry_start + 110;
    reg_write(port, 'h014, change[31:0]);
    reg_write(port, 'h018, change[63:32]);
    reg_write(port, 'h01C, 500);
    reg_write(port, 'h020, 1);
    wait_time(entry_start);
    reg_write(port, 'h010, 32'h103);
    wait_time(change + 200);
    if (model[port].fifo[2].size() != 0)
      fail("port 6 queue 2 did not send at the list change");
  endtask

  bit watching = 0;

  // A request that replaces a pending change around the time the change is
  // prepared. Port 6 runs a list of 200, 72 and 300 ns and a change to list
  // 1 lands 20 ns into the third entry, so it is 92 ns away when the second
  // entry starts and the copies prepare it there. A second request, for a
  // restart of the running list, then replaces it. It is sent in one of
  // three APB cycles around the start of the second entry, and the APB
  // clock's edges move one core cycle later before each attempt, so that over
  // fifteen attempts it reaches the copies in fifteen cycles in a row around
  // the preparation. Selection may then be blocked or not, and the copies
  // must agree either way. In the bench's runs every entry is open
  // for queue 1 and the restart is at the next cycle start. The run
  // replace_at_prepare opens queue 2 alone in the third entry and restarts
  // the list three cycles later, so that the running list must go on through
  // two whole cycles after a request that meets the preparation.
  task automatic replace_near_prepare(input bit whole_cycle = 0);
    int port = 6;
    int cycle_ns = 572;
    int slots[3] = '{-16, -12, -8};
    logic [19:0] third = whole_cycle ? 20'h00004 : 20'h00002;
    longint base;
    longint boundary;
    longint change;
    longint later;
    entry_t list[$];
    queue_setup(port, 1, 32, 16);
    if (whole_cycle)
      queue_setup(port, 2, 48, 16);
    list = '{'{20'h00002, 200}, '{20'h00002, 72}, '{third, 300}};
    load_list(port, 0, list);
    base = copy_now() + 600;
    change_list(port, 0, base, cycle_ns, list.size());
    wait_time(base + 100);
    list = '{'{20'h00002, 1000}};
    load_list(port, 1, list);
    fill_enable[port][1] = 1;
    fill_enable[port][2] = whole_cycle;
    fill_depth = 2;
    if (whole_cycle) begin
      model[port].judge_from = NEVER;
      fork
        watch_third_entry(port, base, cycle_ns);
      join_none
    end
    foreach (slots[i])
      for (int k = 0; k < 5; k++) begin
        if (whole_cycle && errors > 0)
          break;
        boundary = base + cycle_ns * ((copy_now() + 500 - base) / cycle_ns + 1) + 200;
        change = boundary + 72 + 20;
        later = boundary - 200 + (whole_cycle ? 3 : 1) * cycle_ns;
        reg_write(port, 'h014, change[31:0]);
        reg_write(port, 'h018, change[63:32]);
        reg_write(port, 'h01C, 1000);
        reg_write(port, 'h020, 1);
        reg_write(port, 'h010, 32'h103);
        reg_write(port, 'h014, later[31:0]);
        reg_write(port, 'h018, later[63:32]);
        reg_write(port, 'h01C, cycle_ns);
        reg_write(port, 'h020, 3);
        apb_delay_edges();
        wait_time(boundary + slots[i]);
        model[port].unsure(cyc + 100);
        if (debug)
          $display("replace attempt %0d %0d cycle %0d", slots[i], k, cyc);
        reg_write(port, 'h010, 32'h101);
        wait_time(later + 100);
      end
    fill_depth = 0;
    fill_enable[port][1] = 0;
    fill_enable[port][2] = 0;
    drain(8'h40);
    watching = 0;
  endtask

  // Queue 2 may be decided only in the third entry, from 272 ns into each
  // cycle. The model does not judge the port here, so this is the one check.
  task automatic watch_third_entry(input int port, input longint base, input int cycle_ns);
    longint seen = grant_count[port][2];
    watching = 1;
    while (watching) begin
      @(posedge clk_core);
      if (grant_count[port][2] != seen) begin
        longint t = now_hist[(cyc - DECISION_TO_PIN) % 1024];
        seen = grant_count[port][2];
        if ((t - base) % cycle_ns < 272 && errors == 0)
          fail($sformatf("port %0d queue 2 decided %0d ns into the cycle, before the third entry opens it",
                         port, (t - base) % cycle_ns));
      end
    end
  endtask

  // Moves the APB clock's edges one core cycle later, between two transfers
  task automatic apb_delay_edges();
    real half = apb_half_ns;
    @(negedge clk_apb);
    #(half / 4.0);
    apb_half_ns = half + period_ns;
    @(posedge clk_apb);
    #(half / 4.0);
    apb_half_ns = half;
  endtask

  // A REQUEST IN THE CYCLE OF A PREPARATION
  task automatic run_replace_at_prepare();
    start_up();
    apb_fast(1);
    enable_ports(8'h40);
    reg_write(6, 'h010, 1);
    replace_near_prepare(1);
  endtask

  // A FRAME ACROSS A CHANGE TIME RIGHT AFTER A BLOCK
  // Port 2 runs one open 85 ns entry for queues 2, 3 and 7, which hold frames
  // of 100 to 400 bytes. Each attempt requests list 1, which closes them for
  // its first 300 ns, with a base 50 cycles in the past, so the position
  // calculation finds the change time X after its own end. X lands 19 ns
  // later after the block from one attempt to the next, 0 to 190 ns, where
  // the first decisions must already count it as a close. X is known to the
  // ns from the pins, so the gate state is judged from the write's answer on.
  // Liveness is left out while selection is blocked.
  task automatic run_change_after_block();
    int p = 2;
    int queues[3] = '{2, 3, 7};
    int request_lag = 8;    // write's start to the request at the copies, in ns
    longint base;
    longint start;
    longint change;
    entry_t list[$];
    start_up();
    apb_fast(1);
    foreach (queues[i]) begin
      queue_setup(p, queues[i], 16 * i, 16);
      fill_enable[p][queues[i]] = 1;
    end
    enable_ports(8'h04);
    reg_write(p, 'h010, 1);
    list = '{'{20'h0008C, 85}};
    load_list(p, 0, list);
    list = '{'{20'h00000, 300}, '{20'h0008C, 300}};
    load_list(p, 1, list);
    base = copy_now() + 600;
    change_list(p, 0, base, 85, 1);
    wait_time(base + 100);
    fill_depth = 2;
    fill_random = 1;
    fill_least = 100;
    fill_span = 301;

    for (int i = 0; i <= 10 && errors == 0; i++) begin
      int cycle_ns = 600 + 40 * i;
      reg_write(p, 'h01C, cycle_ns);
      reg_write(p, 'h020, 2);
      start = copy_now() + 300;
      change = start + request_lag + 385 + 19 * i;
      base = change - 50 * cycle_ns;
      reg_write(p, 'h014, base[31:0]);
      reg_write(p, 'h018, base[63:32]);
      wait_time(start);
      liveness = 0;
      reg_write(p, 'h010, 32'h103);
      model[p].gate_unsure_from = NEVER;
      model[p].gate_unsure_to = -1;
      if (debug)
        $display("block attempt %0d cycle %0d change %0d model %0d", i, cyc, change, model[p].pend_time);
      wait_time(change + 400);
      liveness = 1;

      // Back to the open list
      base = copy_now() + 500;
      change_list(p, 0, base, 85, 1);
      wait_time(base + 100);
    end
    if (errors > 0)
      model[p].judge_from = NEVER;
    fill_depth = 0;
    fill_random = 0;
    fill_least = 46;
    drain(8'h04);
  endtask

  // Fails once when a decision of port p comes later than limit cycles after
  // the one before it, while gap_watch is set
  bit gap_watch = 0;

  task automatic watch_gaps(input int p, input int limit);
    longint seen = model[p].grant_count;
    longint previous = -1;
    gap_watch = 1;
    while (gap_watch) begin
      @(posedge clk_core);
      if (model[p].grant_count != seen) begin
        seen = model[p].grant_count;
        if (previous >= 0 && model[p].last_eval - previous > limit && errors == 0)
          fail($sformatf("port %0d decided %0d cycles after the previous decision, expected %0d",
                         p, model[p].last_eval - previous, limit));
        previous = model[p].last_eval;
      end
    end
  endtask

  // A REPLACEMENT WELL BEFORE THE CHANGE IS PREPARED
  // Port 4 runs four open entries of 200, 300, 250 and 250 ns, and every
  // queue holds minimum frames. Each attempt requests list 1 with a change
  // time X 290 ns into the 300 ns entry, 1.2 to 2.2 us ahead, and replaces
  // it by a restart of list 0 20 us ahead that reaches the copies 107 to
  // 198 ns before X. The change is prepared at most 96 ns before X, so no
  // replacement here meets a prepared change, and grants must follow each
  // other every 84 cycles throughout.
  task automatic run_replace_early();
    int p = 4;
    int request_lag = 8;
    longint base;
    longint change;
    longint later;
    entry_t list[$];
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++) begin
      queue_setup(p, q, q * 16, 16);
      fill_enable[p][q] = 1;
    end
    enable_ports(8'h10);
    reg_write(p, 'h010, 1);
    list = '{'{20'h000FF, 200}, '{20'h000FF, 300}, '{20'h000FF, 250}, '{20'h000FF, 250}};
    load_list(p, 0, list);
    list = '{'{20'h000FF, 1000}};
    load_list(p, 1, list);
    fill_depth = 2;
    base = copy_now() + 600;
    change_list(p, 0, base, 1000, 4);
    wait_time(base + 300);
    liveness = 0;
    fork
      watch_gaps(p, 84);
    join_none

    for (int i = 0; i <= 10 && errors == 0; i++) begin
      int lead = 108 + 9 * i;
      change = base + 1000 * ((copy_now() + 1700 - base) / 1000) + 490;
      reg_write(p, 'h014, change[31:0]);
      reg_write(p, 'h018, change[63:32]);
      reg_write(p, 'h01C, 1000);
      reg_write(p, 'h020, 1);
      reg_write(p, 'h010, 32'h103);
      later = copy_now() + 20000;
      reg_write(p, 'h014, later[31:0]);
      reg_write(p, 'h018, later[63:32]);
      reg_write(p, 'h020, 4);
      wait_time(change - lead - request_lag);
      if (debug)
        $display("replace attempt %0d cycle %0d change %0d", lead, cyc, change);
      reg_write(p, 'h010, 32'h101);
      wait_time(change + 300);
    end
    gap_watch = 0;
    liveness = 1;
    fill_depth = 0;
    drain(8'h10);
  endtask

  // REPLACEMENT NEAR THE CHANGE TIME
  // Port 5 runs list 0 of four 250 ns entries, opening queues 0 and 1, 2 and
  // 3, 4 and 5, then 6 and 7, or list 1 of four 300 ns entries in another
  // order, with every queue backlogged. Each attempt requests a restart of
  // the running list at X, 1.2 to 2 us ahead and 103 to 143 ns into one of
  // its entries, and a request for the other list, based 1000 to 2500 ns
  // after X, replaces it. The APB clock runs at its specified period, and the
  // replacing write's access phase begins 110 to 150 ns before X. Its edges
  // are moved by whole core cycles before the write, so that the request
  // reaches the copies from two cycles before to two cycles after the one in
  // which their applied entry reaches the start of X's entry. The restart
  // must never take effect: the running list goes on entry by entry until
  // the new base, and the other list runs from there.
  localparam int SWAP_REQUEST_CYCLES = 25;   // APB falling edge before the write to the request at the copies
  localparam int SWAP_ENTRY_LEAD_NS = 2;     // the copies apply an entry this far ahead of now_ns

  logic [19:0] swap_masks[2][4] = '{'{20'h03, 20'h0C, 20'h30, 20'hC0}, '{20'h30, 20'hC0, 20'h03, 20'h0C}};
  int          swap_interval[2] = '{250, 300};
  int          swap_list = 0;
  longint      swap_base = 0;
  int          swap_next_list = 0;
  longint      swap_next_base = NEVER;

  // First cycle in which the copies' time reaches t, while ptp_time runs with the clock
  function automatic longint copy_cycle(longint t);
    longint elapsed_ps = (t - TIME_START - time_step_ns - longint'(time_offset)) * 1000;
    return (elapsed_ps + period_ps - 1) / period_ps + 5;
  endfunction

  task automatic run_replace_at_change();
    int port = 5;
    int leads[3] = '{110, 130, 150};
    int offsets[5] = '{0, -1, 1, -2, 2};
    int distances[4] = '{1000, 1490, 2010, 2490};
    entry_t list[$];
    start_up();
    apb_fast(0);
    for (int q = 0; q < 8; q++) begin
      queue_setup(port, q, q * 16, 16);
      fill_enable[port][q] = 1;
    end
    enable_ports(8'h20);
    reg_write(port, 'h010, 1);
    for (int l = 0; l < 2; l++) begin
      list.delete();
      foreach (swap_masks[l][i])
        list.push_back('{swap_masks[l][i], swap_interval[l]});
      load_list(port, l, list);
    end
    fill_depth = 2;
    fill_random = 1;
    fill_span = 200;
    swap_base = copy_now() + 600;
    change_list(port, 0, swap_base, 4 * swap_interval[0], 4);
    fork
      watch_swap(port);
    join_none

    for (int i = 0; i < 15; i++) begin
      int interval = swap_interval[swap_list];
      int lead = leads[i / 5];
      int offset = offsets[i % 5];
      longint entry;
      longint change;
      longint later;
      longint target;
      longint falling;
      int step;
      int shifts;
      bit core_high;

      // X lies lead - 7 ns into its entry, so the access phase begins about
      // 7 ns before the entry does.
      entry = swap_base + ((copy_now() + 1800 - swap_base) / interval + 1) * interval;
      change = entry + lead - 7;
      later = change + distances[i % 4];
      wait_time(change - 1750);
      change_list(port, swap_list, change, 4 * interval, 4);
      reg_write(port, 'h014, later[31:0]);
      reg_write(port, 'h018, later[63:32]);
      reg_write(port, 'h01C, 4 * swap_interval[1 - swap_list]);

      // Falling APB edge k after the one at cycle falling comes 12.5 k cycles
      // later, rounded down, plus one cycle for every shift.
      target = copy_cycle(entry - SWAP_ENTRY_LEAD_NS) - SWAP_REQUEST_CYCLES + offset;
      wait_time(entry - 200);
      @(negedge clk_apb);
      falling = cyc;
      core_high = clk_core;
      step = 13;
      forever begin
        shifts = int'(target - falling) - (25 * step) / 2 - ((step % 2 == 1 && core_high) ? 1 : 0);
        if (shifts <= 12)
          break;
        step++;
      end
      if (shifts < 0)
        fail($sformatf("replacement %0d cannot be placed at cycle %0d", i, target));
      repeat (shifts)
        apb_delay_edges();
      repeat (step - shifts)
        @(negedge clk_apb);
      if (debug)
        $display("replace attempt %0d lead %0d offset %0d change %0d entry %0d edge cycle %0d target %0d",
                 i, lead, offset, change, entry, cyc, target);
      model[port].unsure(cyc + 100);
      swap_next_list = 1 - swap_list;
      swap_next_base = later;
      reg_write(port, 'h010, 32'h101 | (swap_next_list << 1));
      wait_time(later + 700);
      reg_expect(port, 'h004, 32'h4 | swap_next_list, 32'h7);
      reg_expect(port, 'h024, later[31:0]);
      swap_list = swap_next_list;
      swap_base = later;
      swap_next_base = NEVER;
    end
    watching = 0;
    fill_depth = 0;
    fill_random = 0;
    drain(8'h20);
  endtask

  // Judges every grant of the port against the list that must run: the
  // running one until the requested base, the requested one from there. No
  // queue opens in two entries in a row, so each window ends with its entry.
  task automatic watch_swap(input int port);
    longint seen = model[port].grant_count;
    watching = 1;
    while (watching) begin
      @(posedge clk_core);
      if (model[port].grant_count != seen) begin
        longint e = cyc - DECISION_TO_PIN;
        longint t = now_hist[e % 1024];
        int q = model[port].last_queue;
        int wns = wire_ns(model[port].last_wire);
        int l = t < swap_next_base ? swap_list : swap_next_list;
        longint base = t < swap_next_base ? swap_base : swap_next_base;
        longint slot = (t - base) / swap_interval[l];
        longint close = base + (slot + 1) * swap_interval[l];
        seen = model[port].grant_count;
        if (t < swap_next_base && swap_next_base < close)
          close = swap_next_base;
        if (!swap_masks[l][slot % 4][q] || t + DECISION_NS + wns > close)
          fail($sformatf("port %0d queue %0d frame of %0d ns granted at %0d ns in entry %0d of list %0d, which %s",
                         port, q, wns, t, slot % 4, l,
                         swap_masks[l][slot % 4][q] ? $sformatf("ends at %0d", close) : "closes it"));
      end
    end
  endtask

  // SHORT ENTRIES AND LONG FRAMES
  // Port 2 runs lists of 20 to 128 entries of 24 to 40 ns that all open
  // every queue, so no gate ever closes, with one long frame in each of
  // several queues. MAX_FRAME is 4095 and TUNNEL_OVERHEAD 60, so a CAN XL
  // frame of 1522 bytes needs 1282 ns. The executor may hold a frame back
  // while it has not seen the horizon, but its walk reads one entry a cycle
  // and covers 4096 ns in 4096 / interval reads. A free port may therefore
  // wait for two such walks and 64 cycles while a frame is held, and no
  // longer.
  task automatic run_short_entries();
    int port = 2;
    int intervals[6] = '{40, 40, 40, 32, 24, 24};
    int counts[6] = '{50, 20, 128, 64, 20, 128};
    bit can_xl[6] = '{1, 0, 0, 1, 0, 0};
    int lengths[6][$] = '{'{1522, 1522}, '{2300, 4095, 2301, 3000}, '{2650, 2300, 4095, 3700},
                          '{1522, 1522, 1522, 1522}, '{700, 700, 700, 700, 700, 700, 700, 700},
                          '{700, 700, 700, 700, 700, 700, 700, 700}};
    longint base;
    bit stalled;
    entry_t list[$];
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++)
      queue_setup(port, q, q * 16, 4);
    reg_write(-1, 'h010, 60);
    reg_write(-1, 'h014, 4095);
    enable_ports(8'h04);
    reg_write(port, 'h010, 1);

    foreach (intervals[i]) begin
      int bound = 2 * ((HORIZON_NS + intervals[i] - 1) / intervals[i]) + 64;
      list.delete();
      repeat (counts[i])
        list.push_back('{20'h000FF, intervals[i]});
      load_list(port, i % 2, list);
      base = copy_now() + 600;
      change_list(port, i % 2, base, intervals[i] * counts[i], counts[i]);
      wait_time(base + 100);
      foreach (lengths[i][k])
        push_enqueue(port, 7 - k * 8 / lengths[i].size(), can_xl[i], lengths[i][k]);
      wait_frames_out(port, bound, stalled);
      if (stalled)
        fail($sformatf("port %0d left frames waiting %0d cycles on a free port through %0d entries of %0d ns",
                       port, bound, counts[i], intervals[i]));

      // Gate enable 0 lets the frames out, so that the next list starts empty
      if (model[port].held() > 0) begin
        reg_write(port, 'h010, 0);
        drain(8'h04);
        reg_write(port, 'h010, 1);
      end
    end
    far_close_short_entries(port);
    reg_write(-1, 'h010, 0);
    reg_write(-1, 'h014, 1522);
  endtask

  // A frame 1 ns too long for a window of one hundred 24 ns entries, which
  // queue 7 keeps open before a closed entry of 200 ns. Queue 5 opens in
  // every fourth entry, so the walks started inside the window are carried
  // at the next boundary with a close that they have not followed. The
  // frame must stay queued through two cycles of the list. The enable is
  // cleared afterwards to let it out, so the gate state is not judged
  // around that write.
  task automatic far_close_short_entries(input int port);
    int length = 2976;
    longint base;
    entry_t list[$];
    for (int k = 0; k < 100; k++)
      list.push_back('{(k % 4 == 2) ? 20'h000A0 : 20'h00080, 24});
    list.push_back('{20'h00000, 200});
    load_list(port, 0, list);
    base = copy_now() + 600;
    change_list(port, 0, base, 2600, list.size());
    wait_time(base + 100);
    push_enqueue(port, 7, 0, length);
    wait_time(base + 2 * 2600 + 100);
    if (DECISION_NS + wire_ns(length + 20) != 2401)
      fail($sformatf("far close: frame of %0d bytes needs %0d ns", length, DECISION_NS + wire_ns(length + 20)));
    if (model[port].fifo[7].size() != 1)
      fail($sformatf("port %0d queue 7 sent a frame 1 ns too long for its window of short entries", port));
    model[port].unsure(cyc);
    reg_write(port, 'h010, 0);
    drain(8'h04);
  endtask

  // RUNS OF 5 NS OR LESS
  // Port 3 keeps every queue backlogged with minimum frames on lists whose
  // gates never close, each with one run of 1 to 5 ns: a short interval, an
  // entry truncated by the cycle end, a last entry running from the sum of
  // the intervals to the cycle end, and a short entry 0. Decisions must
  // follow each other every 84 cycles through every pass of the short run.
  // At the end a change requested 976 ns ahead, with a 5 ns run 332 ns
  // before its change time, must be made at that time without a block. A
  // frame that does not fit before the change time waits for it, which adds
  // up to 90 cycles to one gap there, while a block adds about 480.
  task automatic run_short_run();
    int p = 3;
    int lengths[3] = '{1, 3, 5};
    longint base;
    longint change;
    int cycle_ns;
    int side = 0;
    entry_t list[$];
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++) begin
      queue_setup(p, q, q * 16, 16);
      fill_enable[p][q] = 1;
    end
    enable_ports(8'h08);
    reg_write(p, 'h010, 1);
    fill_depth = 2;
    liveness = 0;

    for (int i = 0; i < 6; i++) begin
      case (i)
        0, 1, 2: begin
          list = '{'{20'h000FF, 600}, '{20'h000FF, lengths[i]}, '{20'h000FF, 700}};
          cycle_ns = 1300 + lengths[i];
        end
        3: begin
          list = '{'{20'h000FF, 789}, '{20'h000FF, 372}, '{20'h000FF, 796}, '{20'h000FF, 436}};
          cycle_ns = 1962;
        end
        4: begin
          list = '{'{20'h000FF, 600}, '{20'h000FF, 700}, '{20'h000FF, 0}};
          cycle_ns = 1303;
        end
        default: begin
          list = '{'{20'h000FF, 2}, '{20'h000FF, 600}, '{20'h000FF, 700}};
          cycle_ns = 1302;
        end
      endcase
      side = i % 2;
      load_list(p, side, list);
      base = copy_now() + 600;
      change_list(p, side, base, cycle_ns, list.size());
      wait_time(base + 200);
      if (debug)
        $display("short run list %0d cycle %0d base %0d", i, cyc, base);
      fork
        watch_gaps(p, 84);
      join_none
      wait_time(base + 200 + 5 * cycle_ns);
      gap_watch = 0;
      core_cycles(2);
    end

    // A change 976 ns ahead, 332 ns after the start of a 5 ns run
    list = '{'{20'h000FF, 789}, '{20'h000FF, 372}, '{20'h000FF, 796}, '{20'h000FF, 436}};
    load_list(p, 0, list);
    base = copy_now() + 600;
    change_list(p, 0, base, 1962, 4);
    list = '{'{20'h000FF, 1000}};
    load_list(p, 1, list);
    wait_time(base + 200);
    fork
      watch_gaps(p, 84 + 90);
    join_none
    change = base + 1962 * ((copy_now() + 2500 - base) / 1962) + 327;
    reg_write(p, 'h014, change[31:0]);
    reg_write(p, 'h018, change[63:32]);
    reg_write(p, 'h01C, 1000);
    reg_write(p, 'h020, 1);
    wait_time(change - 976 - 8);
    reg_write(p, 'h010, 32'h103);
    wait_time(change + 2000);
    gap_watch = 0;
    reg_expect(p, 'h004, 32'h1, 32'h3);
    reg_expect(p, 'h024, change[31:0]);
    reg_expect(p, 'h028, change[63:32]);
    liveness = 1;
    fill_depth = 0;
    drain(8'h08);
  endtask

  // PAIRS OF RUNS OF 5 NS OR LESS
  // Port 3 keeps every queue backlogged with minimum frames on lists whose
  // gates never close, each with two runs of 1 to 5 ns in a row. Five lists
  // hold the pair: 1 and 2 ns between entries of 600 and 700 ns, the same
  // with 2 and 1, 3 and 3, and 1 and 5 ns, and a last entry of 2 ns before
  // an entry 0 of 1 ns. Each is requested 300 ns ahead, and decisions must
  // follow each other every 84 cycles through five passes of it. Then a list
  // of 600, t and 700 ns (t of 1, 3 or 5) is changed to another of the same
  // form, requested about 1 us ahead of a change time 1 to 5 ns after its t ns
  // run ends, so that the cut 700 ns entry makes the second run. The change
  // must be made at its time without a block. A frame that does not fit
  // before the change time waits for it, which adds up to 90 cycles to one
  // gap, while a position calculation adds about 480.
  // +form=first, +form=lists or +form=change runs the first list, the other
  // four lists or the changes alone.
  task automatic run_short_run_pair();
    int p = 3;
    int pairs[5][4] = '{'{600, 1, 2, 700}, '{600, 2, 1, 700}, '{600, 3, 3, 700},
                        '{600, 1, 5, 700}, '{1, 600, 700, 2}};
    int runs[3] = '{1, 3, 5};
    string form = "all";
    string label;
    int side = 1;
    int run_ns;
    int cycle_ns;
    int running_ns = 0;
    longint base = 0;
    longint change;
    entry_t list[$];
    void'($value$plusargs("form=%s", form));
    if (form != "all" && form != "first" && form != "lists" && form != "change") begin
      fail($sformatf("unknown form %s", form));
      return;
    end
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++) begin
      queue_setup(p, q, q * 16, 16);
      fill_enable[p][q] = 1;
    end
    enable_ports(8'h08);
    reg_write(p, 'h010, 1);
    fill_depth = 2;
    liveness = 0;

    // Pairs within a list
    for (int i = 0; i < 5; i++) begin
      if (form == "change" || form == "first" && i > 0 || form == "lists" && i == 0)
        continue;
      list.delete();
      cycle_ns = 0;
      for (int k = 0; k < 4; k++) begin
        list.push_back(entry_t'{20'h000FF, pairs[i][k]});
        cycle_ns += pairs[i][k];
      end
      label = $sformatf("list %0d %0d %0d %0d ns, cycle %0d ns",
                        pairs[i][0], pairs[i][1], pairs[i][2], pairs[i][3], cycle_ns);
      side = 1 - side;
      load_list(p, side, list);
      base = pair_base(base, running_ns);
      running_ns = cycle_ns;
      request_ahead(p, side, base, cycle_ns, 4, 300);
      wait_time(base + 200);
      if (debug)
        $display("short run pair %s cycle %0d base %0d", label, cyc, base);
      fork
        watch_pair_gaps(p, 84, label);
      join_none
      wait_time(base + 500 + 5 * cycle_ns);
      gap_watch = 0;
      core_cycles(2);
    end

    // Pairs cut by a change
    if (form == "all" || form == "change") begin
      foreach (runs[j]) begin
        run_ns = runs[j];
        list = '{'{20'h000FF, 600}, '{20'h000FF, run_ns}, '{20'h000FF, 700}};
        side = 1 - side;
        load_list(p, side, list);
        cycle_ns = 1300 + run_ns;
        base = pair_base(base, running_ns);
        running_ns = cycle_ns;
        request_ahead(p, side, base, cycle_ns, 3, 300);
        wait_time(base + 200);
        load_list(p, 1 - side, list);

        for (int offset = 1; offset <= 5; offset++) begin
          change = base + 600 + run_ns + offset;
          while (change < copy_now() + 1200)
            change += cycle_ns;
          label = $sformatf("list 600 %0d 700 ns changed %0d ns after its %0d ns run",
                            run_ns, offset, run_ns);
          if (debug)
            $display("short run pair %s cycle %0d change %0d", label, cyc, change);
          fork
            watch_pair_gaps(p, 84 + 90, label);
          join_none
          side = 1 - side;
          request_ahead(p, side, change, cycle_ns, 3, 1000);
          wait_time(change + 600);
          gap_watch = 0;
          core_cycles(2);
          reg_expect(p, 'h004, side, 32'h3);
          reg_expect(p, 'h024, change[31:0]);
          reg_expect(p, 'h028, change[63:32]);
          base = change;
        end
      end
    end

    liveness = 1;
    fill_depth = 0;
    drain(8'h08);
  endtask

  // Change time 300 ns into a cycle of the list running from base, at least
  // 450 ns ahead. Every list of the pair run has an entry of 600 ns or more
  // there, so the cut leaves no short run.
  function automatic longint pair_base(input longint base, input int cycle_ns);
    longint start = copy_now() + 450;
    if (cycle_ns == 0)
      return start;
    return base + cycle_ns * ((start - base) / cycle_ns + 1) + 300;
  endfunction

  // Requests list side with its change time at base, lead_ns ahead
  task automatic request_ahead(input int p, input int side, input longint base, input int cycle_ns,
                               input int length, input int lead_ns);
    reg_write(p, 'h014, base[31:0]);
    reg_write(p, 'h018, base[63:32]);
    reg_write(p, 'h01C, cycle_ns);
    reg_write(p, 'h020, length);
    wait_time(base - lead_ns);
    reg_write(p, 'h010, 32'h101 | (side << 1));
  endtask

  // Counts the decisions of port p that come later than limit cycles after
  // the one before, while gap_watch is set, and fails once at the end with
  // their number and range. A gap still open at the end counts too.
  task automatic watch_pair_gaps(input int p, input int limit, input string label);
    longint seen = model[p].grant_count;
    longint previous = -1;
    longint gap;
    longint shortest = NEVER;
    longint longest = 0;
    int count = 0;
    gap_watch = 1;
    while (gap_watch) begin
      @(posedge clk_core);
      if (model[p].grant_count != seen) begin
        seen = model[p].grant_count;
        gap = model[p].last_eval - previous;
        if (previous >= 0 && gap > limit) begin
          count++;
          shortest = gap < shortest ? gap : shortest;
          longest = gap > longest ? gap : longest;
        end
        previous = model[p].last_eval;
      end
    end

    gap = cyc - DECISION_TO_PIN - previous;
    if (previous < 0) begin
      fail($sformatf("short run pair on port %0d, %s: no decision", p, label));
      return;
    end
    if (gap > limit) begin
      count++;
      shortest = gap < shortest ? gap : shortest;
      longest = gap > longest ? gap : longest;
    end
    if (count == 1)
      fail($sformatf("short run pair on port %0d, %s: a gap of %0d cycles between decisions, at most %0d expected",
                     p, label, longest, limit));
    else if (count > 1)
      fail($sformatf("short run pair on port %0d, %s: %0d gaps of %0d to %0d cycles between decisions, at most %0d expected",
                     p, label, count, shortest, longest, limit));
  endtask

  // Waits until the port's queues are empty, or until the port has been free
  // for more than bound cycles while a frame was held for certain
  task automatic wait_frames_out(input int port, input int bound, output bit stalled);
    int idle = 0;
    stalled = 0;
    while (model[port].held() > 0 || enq_fifo.size() > 0) begin
      longint e;
      bit waiting = 0;
      @(posedge clk_core);
      e = cyc - DECISION_TO_PIN;
      if (!grant_wait[port] && e >= model[port].last_eval + model[port].last_wire)
        for (int q = 0; q < NQ; q++)
          if (model[port].head_state(q, e) == 2)
            waiting = 1;
      idle = waiting ? idle + 1 : 0;
      if (idle > bound) begin
        stalled = 1;
        return;
      end
    end
  endtask

  // TIME STEPS AND A CHANGE TIME ALREADY PAST
  // Every port runs the first list, so that each one's executor sees the steps.
  task automatic run_steps();
    entry_t list[$];
    longint base;
    int p = 1;
    start_up();
    apb_fast(1);
    for (int port = 0; port < NP; port++) begin
      for (int q = 0; q < 8; q++) begin
        queue_setup(port, q, q * 16, 16);
        fill_enable[port][q] = 1;
      end
      reg_write(port, 'h010, 1);
    end
    enable_ports(8'hFF);

    // The entry of interval 0 is skipped
    list = '{'{20'h0000F, 300}, '{20'h000FF, 0}, '{20'h000F0, 300}, '{20'h00000, 200}};
    for (int port = 0; port < NP; port++) begin
      load_list(port, 0, list);
      base = copy_now() + 500;
      change_list(port, 0, base, 800, 4);
    end
    fill_depth = 2;
    fill_random = 1;
    fill_span = 200;
    wait_time(base + 3000);

    // Backward step
    step_time(-3000);
    core_cycles(2000);

    // Forward step far beyond 16 bits of ns
    step_time(longint'(1) << 40);
    core_cycles(2000);
    for (int port = 0; port < NP; port++)
      if (port != p)
        for (int q = 0; q < 8; q++)
          fill_enable[port][q] = 0;

    // A change whose base has passed starts at the next cycle boundary after
    // now. The other ports take a 380 ns cycle, so that a cycle start always
    // lies within the position calculation's 384 ns lead.
    list = '{'{20'h000FF, 400}, '{20'h00000, 100}};
    load_list(p, 1, list);
    reg_write(p, 'h01C, 500);
    reg_write(p, 'h020, 2);
    base = copy_now() - 10 * 500 - 100;
    reg_write(p, 'h014, base[31:0]);
    reg_write(p, 'h018, base[63:32]);

    // The copies block selection before the write's answer is back
    model[p].unsure(cyc + 100);
    reg_write(p, 'h010, 32'h103);
    list = '{'{20'h000FF, 300}, '{20'h00000, 80}};
    for (int port = 0; port < NP; port++)
      if (port != p) begin
        load_list(port, 1, list);
        reg_write(port, 'h01C, 380);
        reg_write(port, 'h020, 2);
        base = copy_now() - 10 * 380 - 100;
        reg_write(port, 'h014, base[31:0]);
        reg_write(port, 'h018, base[63:32]);
        model[port].unsure(cyc + 100);
        reg_write(port, 'h010, 32'h103);
      end
    core_cycles(2500);
    for (int port = 0; port < NP; port++)
      reg_expect(port, 'h004, 32'h5, 32'h7);

    // A time step right after a change request, so that the position
    // calculation ends shortly before the change time
    reg_write(p, 'h01C, 800);
    reg_write(p, 'h020, 4);
    base = copy_now() + 550;
    reg_write(p, 'h014, base[31:0]);
    reg_write(p, 'h018, base[63:32]);
    reg_write(p, 'h010, 32'h101);
    step_time(2);
    core_cycles(2500);

    // A cycle a little over 2^22 ns and a time step early in it: the position
    // calculation must place the cycle end 4.19 ms ahead
    list = '{'{20'h0000F, 1500}, '{20'h000FF, 1000}};
    load_list(p, 1, list);
    base = copy_now() + 500;
    change_list(p, 1, base, 4_196_804, 2);
    wait_time(base + 300);
    step_time(2);
    wait_time(base + 3300);
    fill_depth = 0;
    fill_random = 0;
    drain(8'hFF);

    replace_after_step();

    // A base 200000 cycles of 4.2 ms in the past: the change lands at the next
    // cycle start, 4.19 ms ahead, and stays pending meanwhile
    // Every port runs list 1 by now and requests list 0
    for (int port = 0; port < NP; port++) begin
      reg_write(port, 'h01C, 4_200_000);
      reg_write(port, 'h020, 2);
      base = copy_now() - 4500 - longint'(200_000) * 4_200_000;
      reg_write(port, 'h014, base[31:0]);
      reg_write(port, 'h018, base[63:32]);
      reg_write(port, 'h010, 32'h101);
    end
    core_cycles(2000);
    for (int port = 0; port < NP; port++) begin
      reg_expect(port, 'h004, 32'h7, 32'h7);
      reg_expect(port, 'h02C, port == p ? 4_196_804 : 380);
    end
  endtask

  // A request that replaces a pending change just as the position
  // calculation of a time step ends. Port 3 runs one open entry of 2000 ns,
  // and a change that restarts it lands 50 ns after the calculation's target
  // time, so the copies prepare it as soon as the calculation ends. A second
  // request for a restart 4 us later then replaces it, some whole APB cycles
  // after the step. The step moves by one core cycle from one attempt to the
  // next, and the number of APB cycles by one every five attempts, so that
  // the attempts land in fifteen cycles in a row around the end of the
  // calculation. The copies must agree whether or not the request meets a
  // prepared change.
  task automatic replace_after_step();
    int port = 3;
    longint base;
    longint start;
    longint change;
    longint later;
    entry_t list[$];
    list = '{'{20'h00002, 2000}};
    load_list(port, 0, list);
    base = copy_now() + 600;
    change_list(port, 0, base, 2000, 1);
    wait_time(base + 100);
    fill_enable[port][1] = 1;
    fill_depth = 2;
    for (int lead = 94; lead <= 96; lead++)
      for (int k = 0; k < 5; k++) begin
        start = copy_now() + 350;
        change = start + 2 + 384 + 50;
        later = change + 4000;
        reg_write(port, 'h014, change[31:0]);
        reg_write(port, 'h018, change[63:32]);
        reg_write(port, 'h010, 32'h101);
        reg_write(port, 'h014, later[31:0]);
        reg_write(port, 'h018, later[63:32]);
        wait_time(start);
        @(negedge clk_apb);
        core_cycles(k);
        step_time(2);
        repeat (lead) @(negedge clk_apb);
        model[port].unsure(cyc + 100);
        if (debug)
          $display("step attempt %0d %0d cycle %0d", lead, k, cyc);
        reg_write(port, 'h010, 32'h101);
        wait_time(start + 2 + 384 + 420);
      end
    wait_time(later + 100);
    fill_depth = 0;
    fill_enable[port][1] = 0;
    drain(8'h08);

    // Back to list 1 with its 380 ns cycle, as the other ports run it
    base = copy_now() + 600;
    change_list(port, 1, base, 380, 2);
    wait_time(base + 100);
  endtask

  task automatic step_time(input longint delta);
    @(posedge clk_core);
    time_step_ns += delta;
    for (int p = 0; p < NP; p++) begin
      model[p].gate_unsure_from = cyc;
      model[p].gate_unsure_to = cyc + 1000;
    end
  endtask

  // A TIME STEP JUST BEFORE A CHANGE TIME
  // Port 3 runs list 0, which opens queues 0 to 3, or list 1, which opens 4
  // to 7, each as two 4000 ns entries, and every queue holds minimum frames.
  // Each attempt requests the other list about 1.2 us ahead and steps the time
  // forward by 3 ns when the copies' time is 384 to 399 ns before the change
  // time X, one ns more from one attempt to the next, so that the step's
  // position calculation ends within a few ns of X. The first decision after
  // the step must come as its block ends, or at X if that is later, the next
  // ones every 84 cycles, and from X on only the requested list's queues.
  // Liveness is judged by these checks alone here. +lead_from=N starts the
  // sweep at N ns.
  task automatic run_step_before_change();
    int p = 3;
    int running = 0;
    int first_lead = 384;
    longint base;
    longint change;
    entry_t list[$];
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++) begin
      queue_setup(p, q, q * 16, 16);
      fill_enable[p][q] = 1;
    end
    enable_ports(8'h08);
    reg_write(p, 'h010, 1);
    list = '{'{20'h0000F, 4000}, '{20'h0000F, 4000}};
    load_list(p, 0, list);
    list = '{'{20'h000F0, 4000}, '{20'h000F0, 4000}};
    load_list(p, 1, list);
    fill_depth = 2;
    base = copy_now() + 600;
    change_list(p, 0, base, 8000, 2);
    wait_time(base + 200);
    liveness = 0;

    if ($value$plusargs("lead_from=%d", first_lead))
      ;
    for (int lead = first_lead; lead <= 398 && errors == 0; lead++) begin
      int target = 1 - running;
      longint step_cycle = -1;
      longint change_cycle = NEVER;
      longint previous = -1;
      longint seen;
      change = copy_now() + 1200;
      change_list(p, target, change, 8000, 2);
      wait_time(change - lead - 5);
      step_time(3);
      core_cycles(12);
      for (longint c = cyc; c > cyc - 20; c--)
        if (now_hist[c % 1024] - now_hist[(c - 1) % 1024] > 1)
          step_cycle = c;
      if (debug)
        $display("step attempt %0d cycle %0d step %0d ns before the change", lead, step_cycle,
                 change - now_hist[(step_cycle - 1) % 1024]);

      seen = model[p].grant_count;
      while (copy_now() < change + 2000 && errors == 0) begin
        @(posedge clk_core);
        if (change_cycle == NEVER && copy_now() >= change)
          change_cycle = cyc;
        if (model[p].grant_count != seen) begin
          longint e = model[p].last_eval;
          int q = model[p].last_queue;
          longint t = now_hist[e % 1024];
          seen = model[p].grant_count;
          if (e <= step_cycle)
            continue;
          if (q / 4 != (t >= change ? target : running))
            fail($sformatf("port %0d queue %0d granted at %0d ns, change to list %0d at %0d",
                           p, q, t, target, change));
          else if (previous < 0 && (e < step_cycle + 481 || (e > step_cycle + 482 && e > change_cycle)))
            fail($sformatf("port %0d decided %0d cycles after the time step, expected 481 to 482 or at %0d ns",
                           p, e - step_cycle, change));
          else if (previous >= 0 && e - previous > 84)
            fail($sformatf("port %0d decided %0d cycles after the previous decision, expected 84",
                           p, e - previous));
          previous = e;
        end
      end
      if (errors > 0)
        break;
      reg_expect(p, 'h004, 32'h4 | target, 32'h7);
      reg_expect(p, 'h024, change[31:0]);
      reg_expect(p, 'h028, change[63:32]);
      running = target;
    end

    // A new change brings the copies and the model together again
    if (errors > 0)
      model[p].judge_from = NEVER;
    base = copy_now() + 800;
    change_list(p, 0, base, 8000, 2);
    wait_time(base + 200);
    liveness = 1;
    fill_depth = 0;
    reg_write(p, 'h010, 0);
    drain(8'h08);
  endtask

  // STEP BACK BEFORE THE BASE
  // Port 4 runs a list of two entries from base B, each opening four of its
  // backlogged queues. Once the list runs, the time steps back to 1 to 4 us
  // before B, and every gate must stay closed until B comes again.
  task automatic run_step_back_before_base();
    int port = 4;
    int distances[5] = '{1000, 1730, 2470, 3210, 4000};
    longint base;
    longint sent;
    entry_t list[$];
    start_up();
    apb_fast(1);
    for (int q = 0; q < 8; q++) begin
      queue_setup(port, q, q * 16, 16);
      fill_enable[port][q] = 1;
    end
    enable_ports(8'h10);
    reg_write(port, 'h010, 1);
    list = '{'{20'h0000F, 600}, '{20'h000F0, 400}};
    load_list(port, 0, list);
    fill_depth = 2;
    fill_random = 1;
    fill_span = 200;
    base = copy_now() + 800;
    change_list(port, 0, base, 1000, 2);
    fork
      watch_before_base(port, base);
    join_none

    foreach (distances[i]) begin
      wait_time(base + 700);
      step_time(base - distances[i] - copy_now());
      core_cycles(10);
      sent = model[port].grant_count;
      wait_time(base + 1200);
      if (model[port].grant_count == sent)
        fail($sformatf("port %0d sent nothing from OPER_BASE after a step back of %0d ns",
                       port, distances[i]));
    end
    watching = 0;
    fill_depth = 0;
    fill_random = 0;
    drain(8'h10);
    reg_expect(port, 'h024, base[31:0]);
    reg_expect(port, 'h028, base[63:32]);
  endtask

  // The model leaves the gates unjudged for 1000 cycles after a step, so a
  // grant decided there before OPER_BASE is failed here. In the cycle of the
  // step the executor still shows the old time, so a decision there is left
  // alone.
  task automatic watch_before_base(input int port, input longint base);
    longint seen = model[port].grant_count;
    watching = 1;
    while (watching) begin
      @(posedge clk_core);
      if (model[port].grant_count != seen) begin
        longint e = cyc - DECISION_TO_PIN;
        longint t = now_hist[e % 1024];
        seen = model[port].grant_count;
        if (t < base && now_hist[(e - 1) % 1024] <= t && !model[port].gate_sure(e))
          fail($sformatf("port %0d queue %0d granted at %0d ns with its gate closed, %0d ns before OPER_BASE",
                         port, model[port].last_queue, t, base - t));
      end
    end
  endtask

  // CREDIT SHAPERS
  task automatic run_shapers();
    entry_t list[$];
    longint base;
    longint total;
    logic [31:0] status;
    int p = 2;
    start_up();
    apb_fast(1);
    queue_setup(p, 0, 0, 16);
    queue_setup(p, 1, 16, 16, 1, 128);
    queue_setup(p, 2, 32, 16, 1, 32);
    queue_setup(p, 3, 48, 16, 1, 64);
    reg_write(p, 'h134, 2000);
    reg_write(p, 'h158, 32'hFF_EC78);    // -5000
    enable_ports(8'h04);
    for (int q = 0; q < 4; q++)
      fill_enable[p][q] = 1;
    fill_depth = 3;
    core_cycles(84 * 100);
    total = model[p].grant_count;
    for (int q = 0; q < 4; q++)
      $display("port %0d queue %0d share %0.3f", p, q, real'(grant_count[p][q]) / real'(total));
    if (grant_count[p][3] * 4 > total + 8)
      fail("queue 3 took more than a quarter of the line");

    // Credit frozen while the gate is closed
    list = '{'{20'hFFFF7, 1000}, '{20'hFFFFF, 1000}};
    load_list(p, 0, list);
    reg_write(p, 'h010, 1);
    base = copy_now() + 500;
    change_list(p, 0, base, 2000, 2);
    wait_time(base + 2000 + 300);
    reg_read(p, 'h17C, status);
    check_credit(p, 3, status);
    wait_time(base + 4000);
    fill_depth = 0;
    drain(8'h04);
    core_cycles(600);
    for (int q = 1; q < 4; q++) begin
      reg_read(p, 'h11C + 'h20 * q, status);
      if (status[9:0] != 0)
        fail($sformatf("queue %0d reports %0d held after draining", q, status[9:0]));
      check_credit(p, q, status);
    end

    // An empty queue whose idle slope exceeds its upper limit stays at zero credit
    for (int q = 0; q < NQ; q++) begin
      reg_write(p, 'h108 + 'h20 * q, 1);
      reg_write(p, 'h10C + 'h20 * q, 32'h00_4000);
      reg_write(p, 'h114 + 'h20 * q, 32'h00_3000);
    end
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < NQ; q++)
        reg_expect(p, 'h11C + 'h20 * q, 0, 32'hFFFF_0000);

    // A positive credit is cleared when its queue empties, even where the
    // idle slope would take it below zero. A send slope of +1 leaves about
    // +1670 after a 1522-byte frame, and the idle slope turns to -4096 while
    // the frame is on the wire. The empty queue's credit then runs down to
    // LO_CREDIT in about 2048 cycles, and the copies must answer alike on the
    // way, where the model's timing is too coarse to give the value.
    enable_ports(8'h05);
    queue_setup(0, 0, 0, 16, 1, 128);
    reg_write(0, 'h110, 1);
    push_enqueue(0, 0, 0, 1522);
    begin
      int n = 0;
      while (grant_count[0][0] == 0 && n < 2000) begin
        @(posedge clk_core);
        n++;
      end
    end
    if (grant_count[0][0] == 0)
      fail("port 0 queue 0 did not send its frame");
    reg_write(0, 'h10C, 32'hFF_F000);
    core_cycles(1600);
    for (int round = 0; round < 3; round++)
      reg_read(0, 'h11C, status);
    core_cycles(2500);
    reg_read(0, 'h11C, status);
    check_credit(0, 0, status);
    reg_expect(0, 'h11C, 32'h8000_0000, 32'hFFFF_0000);

    // A credit stops exactly at a LO_CREDIT that is no multiple of 32. Queue 5
    // of port 2, still shaped from above, sends from 0 with a send slope of -7
    // and an idle slope of 0, 84 steps down to -588, just above its limit of
    // -592. The idle slope turns to +1 while the frame is on the wire, and the
    // next frame leaves when the credit is back at 0, in the same cycle in
    // both copies. The model judges that grant as every other, and the run
    // shaper_cycle holds its decision to the exact cycle.
    queue_setup(p, 5, 80, 16);
    reg_write(p, 'h1AC, 0);
    reg_write(p, 'h1B0, 32'hFF_FFF9);
    reg_write(p, 'h1B8, 32'hFF_FDB0);
    push_enqueue(p, 5, 0, 64);
    wait_grants(p, 5, 1, 400);
    reg_write(p, 'h1AC, 1);
    push_enqueue(p, 5, 0, 64);
    wait_grants(p, 5, 2, 1000);
  endtask

  task automatic wait_grants(input int p, input int q, input int count, input int limit);
    int n = 0;
    while (grant_count[p][q] < count && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (grant_count[p][q] < count)
      fail($sformatf("port %0d queue %0d sent %0d of %0d frames", p, q, grant_count[p][q], count));
  endtask

  task automatic check_credit(input int p, input int q, input logic [31:0] status);
    int low = model[p].cmin[q] >>> 8;
    int high = model[p].cmax[q] >>> 8;
    int seen = int'(signed'(status[31:16]));
    if (seen < low || seen > high)
      fail($sformatf("port %0d queue %0d credit reads %0d (x256), model %0d..%0d", p, q, seen, low, high));
  endtask

  // SHAPED GRANT TO THE CYCLE
  // The limit case of run_shapers from reset. Queue 5 of port 2 sends a
  // 64-byte frame from credit 0 with a send slope of -7 and an idle slope of
  // 0, so its 84 transmitting cycles take the credit to -588. The idle slope
  // turns to +1 while the frame is on the wire, and the next frame must be
  // decided in the first cycle whose credit is back at 0.
  task automatic run_shaper_cycle();
    int p = 2;
    int q = 5;
    int n = 0;
    longint first_end;
    longint model_cycle = -1;
    longint design_cycle;
    start_up();
    apb_fast(1);
    queue_setup(p, q, 0, 16, 1, 0);
    reg_write(p, 'h1B0, 32'hFF_FFF9);    // -7
    reg_write(p, 'h1B8, 32'hFF_FDB0);    // -592
    enable_ports(8'h04);
    push_enqueue(p, q, 0, 64);
    wait_grants(p, q, 1, 400);
    first_end = model[p].last_eval + model[p].last_wire;
    reg_write(p, 'h1AC, 1);
    push_enqueue(p, q, 0, 64);

    // Model decision cycle
    // The gates are open, the MAC is always ready and the next head is queued
    // about 600 cycles ahead, so the model decides in the first free cycle
    // whose credit is not negative. The bench's own liveness check is off
    // here, so that a late decision fails only with the cycles below. A
    // cycle's credit stays in the model after its grant removes the head.
    liveness = 0;
    while (grant_count[p][q] < 2 && n < 2000) begin
      longint e;
      @(posedge clk_core);
      n++;
      e = cyc - DECISION_TO_PIN;
      if (model_cycle >= 0 || e < first_end)
        continue;
      if (model[p].cmin[q] >= 0)
        model_cycle = e;
      else if (model[p].cmax[q] >= 0) begin
        fail($sformatf("port %0d queue %0d model credit not exact in cycle %0d (%0d..%0d)",
                       p, q, e, model[p].cmin[q], model[p].cmax[q]));
        break;
      end
    end
    liveness = 1;

    if (grant_count[p][q] < 2) begin
      fail($sformatf("port %0d queue %0d sent %0d of 2 frames", p, q, grant_count[p][q]));
      return;
    end
    design_cycle = model[p].last_eval;
    if (model_cycle < 0) begin
      fail($sformatf("port %0d queue %0d decided in cycle %0d, before the model's credit reached 0",
                     p, q, design_cycle));
    end
    else if (design_cycle != model_cycle) begin
      longint offset = design_cycle > model_cycle ? design_cycle - model_cycle : model_cycle - design_cycle;
      string cycles = offset == 1 ? "cycle" : "cycles";
      string side = design_cycle > model_cycle ? "late" : "early";
      fail($sformatf("port %0d queue %0d decided %0d %s %s, in decision cycle %0d against the model's %0d",
                     p, q, offset, cycles, side, design_cycle, model_cycle));
    end
  endtask

  // QUEUES
  task automatic run_queues();
    int p = 3;
    logic [31:0] status;
    start_up();
    apb_fast(1);
    queue_setup(p, 0, 2, 64);
    queue_setup(p, 1, 66, 64);
    queue_setup(p, 2, 130, 64);
    queue_setup(p, 3, 194, 64);
    queue_setup(p, 5, 260, 8);
    queue_setup(p, 6, 270, 4);
    queue_setup(p, 7, 508, 6);
    enable_ports(8'h08);

    // Full: gates closed until the queue holds its size
    reg_write(p, 'h010, 1);
    for (int i = 0; i < 6; i++)
      push_enqueue(p, 6, 0, 64);
    core_cycles(100);
    reg_expect(p, 'h400, 2, 32'hFFFF);
    reg_expect(p, 'h1DC, 4, 32'h3FF);

    // A frame too long for a full queue counts as too long only
    push_enqueue(p, 6, 0, 1523);
    core_cycles(40);
    reg_expect(p, 'h400, 2, 32'hFFFF);
    reg_expect(p, 'h408, 1, 32'hFFFF);
    reg_write(p, 'h408, 0);
    reg_write(p, 'h010, 0);
    drain(8'h08);
    reg_write(p, 'h400, 0);
    reg_expect(p, 'h400, 0, 32'hFFFF);

    // Wrap through slot 511 into slot 0
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 5; i++)
        push_enqueue(p, 7, 0, 64 + i);
      drain(8'h08);
    end

    // Bank conflicts: a burst to four queues while grants run
    enq_pause = 1;
    for (int i = 0; i < 48; i++)
      push_enqueue(p, i % 4, 0, 46 + (i * 37) % 40);
    @(posedge clk_core);
    enq_pause = 0;
    drain(8'h08, 60000);

    // Refill straight from the write buffer: two frames a few cycles apart
    for (int gap = 0; gap < 6; gap++) begin
      enq_pause = 1;
      push_enqueue(p, 5, 0, 64);
      @(posedge clk_core);
      enq_pause = 0;
      core_cycles(gap + 1);
      push_enqueue(p, 5, 0, 80);
      push_enqueue(p, 5, 0, 96);
      drain(8'h08);
    end

    // Queue number out of range and frames too long
    push_enqueue(p, NQ, 0, 64);
    push_enqueue(p, 31, 0, 64);
    push_enqueue(p, 0, 0, 1523);
    push_enqueue(p, 0, 1, 1523);
    push_enqueue(p, 0, 0, 1522);
    drain(8'h08);
    reg_expect(p, 'h404, 2, 32'hFFFF);
    reg_expect(p, 'h408, 2, 32'hFFFF);
    reg_write(-1, 'h014, 2000);
    push_enqueue(p, 0, 0, 1600);
    push_enqueue(p, 0, 0, 2001);
    drain(8'h08);
    reg_expect(p, 'h408, 3, 32'hFFFF);
    reg_write(-1, 'h014, 1522);
    reg_expect(p, 'h804, 1522, 32'hFFF);

    // CAN XL with 16 bytes of tunnel overhead: 64 bytes take 100 cycles
    reg_write(-1, 'h010, 16);
    reg_expect(p, 'h800, 16, 32'hFF);
    enq_pause = 1;
    for (int i = 0; i < 5; i++)
      push_enqueue(p, 1, 1, 64);
    push_enqueue(p, 1, 1, 40);
    push_enqueue(p, 1, 1, 200);
    @(posedge clk_core);
    enq_pause = 0;
    drain(8'h08);
    reg_write(-1, 'h010, 0);
    reg_expect(p, 'h404, 2, 32'hFFFF);
    reg_expect(p, 'h408, 3, 32'hFFFF);
    reg_expect(p, 'h410, model[p].grant_count);
  endtask

  // FULL QUEUE AT ITS HEAD'S DECISION
  // Queue 3 of port 1 is filled to its size, 1 to 4, in consecutive cycles
  // from empty, so that its head, transferred in cycle t, is decided in cycle
  // e = t + 9. One more descriptor for the queue follows d cycles after the
  // head, and the copies judge it in cycle e + d - 3. Judged before e it is
  // dropped as full, judged after e it is taken. Descriptors for the disabled
  // port 7 fill the gap, so that the stream never stalls. The bench's liveness
  // check is off, so that a wrong drop fails with the counts below.
  task automatic run_full_queue_pop();
    int p = 1;
    int q = 3;
    start_up();
    apb_fast(1);
    enable_ports(8'h02);
    liveness = 0;
    for (int size = 1; size <= 4; size++) begin
      queue_setup(p, q, 0, size);
      for (int d = size; d <= 7; d++) begin
        int offset = d - 3;
        int dropped = offset < 0 ? 1 : 0;
        int stalls = enq_stalls;
        int earlier = grant_count[p][q];
        int n = 0;
        int sent;
        longint head_cycle;
        logic [31:0] value;
        string judged;

        // A judgement in the decision cycle itself is left open
        if (offset == 0)
          continue;
        core_cycles(100);
        enq_pause = 1;
        for (int i = 0; i < size; i++)
          push_enqueue(p, q, 0, 64);
        for (int i = size; i < d; i++)
          push_enqueue(7, 0, 0, 64);
        push_enqueue(p, q, 0, 64);
        @(posedge clk_core);
        enq_pause = 0;
        while (model[p].fifo[q].size() == 0 && n < 50) begin
          @(posedge clk_core);
          n++;
        end
        head_cycle = model[p].fifo[q][0].accepted;
        wait_grants(p, q, earlier + 1, 100);
        if (grant_first[p] != head_cycle + 13)
          fail($sformatf("port %0d queue %0d head transferred in cycle %0d reached the pins in cycle %0d",
                         p, q, head_cycle, grant_first[p]));
        core_cycles(84 * (size + 1) + 200);
        if (enq_stalls != stalls)
          fail($sformatf("enq_ready fell %0d times while port %0d queue %0d filled", enq_stalls - stalls, p, q));

        // Counts against the rule and the model
        reg_read(p, 'h400, value);
        sent = grant_count[p][q] - earlier;
        judged = $sformatf("e%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
        if (value[15:0] != dropped || sent != size + 1 - dropped || model[p].drop_full != dropped)
          fail($sformatf("port %0d queue %0d of size %0d, descriptor judged in cycle %s: DROP_FULL %0d, %0d of %0d sent, expected %0d dropped",
                         p, q, size, judged, value[15:0], sent, size + 1, dropped));
        void'(model[p].flush());
        reg_write(p, 'h400, 0);
      end
    end
    liveness = 1;
  endtask

  // SEC-DED AND LOCKSTEP
  task automatic wait_quarantine(input int p, input bit level, input int limit = 20000);
    int n = 0;
    while (safety_quarantine[p] !== level && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (safety_quarantine[p] !== level)
      fail($sformatf("port %0d quarantine did not become %0b", p, level));
  endtask

  task automatic wait_reload(input int p);
    logic [31:0] busy;
    int n = 0;
    do begin
      reg_read(-1, 'h020, busy);
      n++;
    end while (busy[p] && n < 100);
    if (busy[p])
      fail($sformatf("port %0d reload did not finish", p));
  endtask

  task automatic inject(input int p, input bit copy, input bit gate_list, input bit double_bit);
    fault_port[p] = 1;
    reg_write(-1, 'h01C, 32'h100 | p | (copy << 3) | (gate_list << 4) | (double_bit << 5));
  endtask

  task automatic run_safety();
    entry_t list[$];
    longint base;
    logic [31:0] value;
    int flushed;
    start_up();
    apb_fast(1);
    for (int p = 4; p < 7; p++)
      for (int q = 0; q < 2; q++)
        queue_setup(p, q, q * 16, 16);
    enable_ports(8'h70);

    // Single-bit error in copy A's descriptor store: corrected and counted
    reg_write(4, 'h010, 1);
    for (int i = 0; i < 2; i++)
      push_enqueue(4, 0, 0, 64);
    core_cycles(60);
    inject(4, 0, 0, 0);
    for (int i = 0; i < 3; i++)
      push_enqueue(4, 0, 0, 100 + i);
    core_cycles(60);
    reg_write(4, 'h010, 0);
    drain(8'h10);
    reg_expect(-1, 'h060 + 16, 1, 32'hFFFF);
    reg_expect(-1, 'h080 + 16, 0, 32'hFFFF);
    if (safety_quarantine[4])
      fail("port 4 quarantined for a corrected error");

    // Single-bit error in copy B's gate list
    inject(4, 1, 1, 0);
    list = '{'{20'hFFFFF, 300}, '{20'h00001, 300}};
    load_list(4, 0, list);
    reg_write(4, 'h010, 1);
    base = copy_now() + 1000;
    change_list(4, 0, base, 600, 2);
    fill_enable[4][0] = 1;
    fill_enable[4][1] = 1;
    fill_depth = 2;
    wait_time(base + 2000);
    reg_read(-1, 'h080 + 16, value);
    if (value[15:0] == 0)
      fail("copy B's corrected gate list error was not counted");
    if (safety_quarantine[4])
      fail("port 4 quarantined for a corrected gate list error");

    // Double-bit error in copy A's descriptor store: quarantine, flush, release
    reg_write(5, 'h010, 1);
    for (int i = 0; i < 2; i++)
      push_enqueue(5, 0, 0, 64);
    core_cycles(60);
    inject(5, 0, 0, 1);
    for (int i = 0; i < 3; i++)
      push_enqueue(5, 0, 0, 100 + i);
    core_cycles(60);
    reg_write(5, 'h010, 0);
    wait_quarantine(5, 1);
    push_enqueue(5, 1, 0, 64);          // dropped at the top while quarantined
    reg_write(-1, 'h00C, 32'h20);      // release while the first reload may still run
    flushed = model[5].flush();
    model[5].judge_from = cyc + 200;
    wait_reload(5);
    reg_read(-1, 'h008, value);
    if (value[5])
      $display("port 5 release written during the first reload was ignored");
    else
      $display("port 5 release landed after the first reload and acted");
    if (value[5]) begin
      // Another global write with the port's bit set must not release it
      reg_write(-1, 'h0E0, 32'hFF);
      reg_expect(-1, 'h020, 0, 32'h20);
      core_cycles(800);
      reg_expect(-1, 'h008, 32'h20, 32'h20);
      reg_write(-1, 'h00C, 32'h20);
    end
    wait_reload(5);
    wait_quarantine(5, 0, 2000);
    reg_expect(-1, 'h008, 0, 32'h20);
    reg_read(-1, 'h040 + 20, value);
    if (value[15:0] != 1)
      fail($sformatf("port 5 counted %0d differences for one bad descriptor", value[15:0]));
    reg_read(5, 'h40C, value);
    if (value[15:0] != flushed)
      fail($sformatf("port 5 flushed %0d, model held %0d", value[15:0], flushed));
    for (int i = 0; i < 4; i++)
      push_enqueue(5, 1, 0, 64 + i);
    drain(8'h20);

    // Double-bit error in copy B's gate list survives a reload until rewritten
    list = '{'{20'h00003, 500}, '{20'h00001, 500}};
    load_list(6, 0, list);
    reg_write(6, 'h010, 1);
    reg_write(6, 'h040, 32'h3);
    reg_write(6, 'h044, 500);
    inject(6, 1, 1, 1);
    reg_write(6, 'h048, 0);
    base = copy_now() + 1000;
    change_list(6, 0, base, 1000, 2);

    // Double-bit error in copy A's gate list of port 7, meanwhile
    load_list(7, 0, list);
    inject(7, 0, 1, 1);
    reg_write(7, 'h048, 1);
    change_list(7, 0, copy_now() + 1000, 1000, 2);

    wait_quarantine(6, 1, 4000);
    core_cycles(10);
    void'(model[6].flush());
    model[6].judge_from = NEVER;

    // The reload reads the bad entry again: still quarantined, counted again,
    // and a release is ignored
    core_cycles(1500);
    reg_write(-1, 'h00C, 32'h40);
    core_cycles(200);
    reg_expect(-1, 'h008, 32'h40, 32'h40);
    reg_read(-1, 'h040 + 24, value);
    if (value[15:0] < 2)
      fail($sformatf("port 6 counted %0d differences with its gate list fault", value[15:0]));

    // Rewrite the entry in both copies, then release
    reg_write(6, 'h048, 0);
    base = copy_now() + 1000;
    change_list(6, 0, base, 1000, 2);
    wait_time(base + 100);
    wait_reload(6);
    reg_write(-1, 'h00C, 32'h40);
    wait_reload(6);
    wait_quarantine(6, 0, 2000);
    model[6].judge_from = cyc + 400;
    for (int i = 0; i < 4; i++)
      push_enqueue(6, 1, 0, 64 + i);
    push_enqueue(6, 0, 0, 64);
    core_cycles(3000);
    if (model[6].held() != 0)
      fail("port 6 did not resume after release");
    fill_depth = 0;
    drain(8'h70);
    if (safety_quarantine[4])
      fail("port 4 quarantined");
    wait_quarantine(7, 1, 100);

    // Double-bit error in copy B's descriptor store of port 3: the reload
    // flushes what the queue holds, and both copies count it alike
    enable_ports(8'h78);
    queue_setup(3, 0, 0, 16);
    reg_write(3, 'h010, 1);
    for (int i = 0; i < 2; i++)
      push_enqueue(3, 0, 0, 64);
    core_cycles(60);
    inject(3, 1, 0, 1);
    for (int i = 0; i < 4; i++)
      push_enqueue(3, 0, 0, 200 + i);
    core_cycles(60);
    reg_write(3, 'h010, 0);
    wait_quarantine(3, 1);
    flushed = model[3].flush();
    model[3].judge_from = NEVER;
    wait_reload(3);
    reg_read(3, 'h40C, value);
    if (value[15:0] != flushed)
      fail($sformatf("port 3 flushed %0d, model held %0d", value[15:0], flushed));
    reg_read(-1, 'h040 + 12, value);
    if (value[15:0] != 1)
      fail($sformatf("port 3 counted %0d differences for one bad descriptor", value[15:0]));
  endtask

  // REGISTER MAP
  function automatic logic [23:0] shaper_pattern(int q, int r);
    logic [23:0] value = 24'hA5C396 ^ 24'(q * 'h111111);
    case (r)
      0: return value;
      1: return ~value;
      2: return {value[11:0], value[23:12]};
      default: return ~{value[11:0], value[23:12]};
    endcase
  endfunction

  task automatic run_apb();
    int unmapped[5] = '{'h024, 'h03C, 'h0E4, 'h100, 'hFFC};
    logic [31:0] value;
    start_up();
    reg_expect(-1, 'h000, 32'h54534E01);
    reg_expect(-1, 'h004, 0);
    reg_expect(-1, 'h014, 1522);
    reg_expect(-1, 'h018, 4);
    reg_expect(-1, 'h0E0, 0);
    reg_write(-1, 'h000, 32'h1234, 1);
    reg_write(-1, 'h008, 32'hFF, 1);
    reg_write(-1, 'h020, 32'hFF, 1);
    reg_expect(-1, 'h000, 32'h54534E01);
    reg_expect(-1, 'h008, 0);

    // Byte lanes on a global register
    reg_write(-1, 'h0E0, 32'hA5A5_5A5A);
    reg_write(-1, 'h0E0, 32'h1122_3344, 0, 4'b0101);
    reg_expect(-1, 'h0E0, 32'hA522_5A44);
    reg_write(-1, 'h0E0, 32'h1122_3344, 0, 4'b1000);
    reg_expect(-1, 'h0E3, 32'h1122_5A44);
    reg_write(-1, 'h0E0, 32'hFFFF_FFFF, 0, 4'b0000);
    reg_expect(-1, 'h0E0, 32'h1122_5A44);

    // Settings and their shadows in every port
    reg_write(-1, 'h010, 32'hFFFF_FF17);
    reg_expect(-1, 'h010, 32'h17, 32'hFF);
    reg_write(-1, 'h018, 32'h0000_0009);
    for (int p = 0; p < NP; p++) begin
      reg_expect(p, 'h800, 32'h17, 32'hFF);
      reg_expect(p, 'h808, 32'h9, 32'hFFFF);
    end
    reg_write(-1, 'h010, 0);
    reg_write(-1, 'h018, 4);
    reg_expect(-1, 'h01C, 0, 32'h1FF);
    reg_expect(-1, 'h00C, 0);

    // Unmapped global and port addresses
    foreach (unmapped[i]) begin
      int offset = unmapped[i];
      reg_read(-1, offset, value, 1);
      if (value != 0)
        fail($sformatf("unmapped global %h read %h", offset, value));
      reg_write(-1, offset, 32'hFFFF_FFFF, 1);
    end
    for (int a = 'h9000; a <= 'hF000; a += 'h6000) begin
      reg_read(-1, a, value, 1);
      reg_write(-1, a, 32'h1, 1);
    end
    reg_read(0, 'h100 + 'h20 * NQ, value, 1);
    reg_write(0, 'h100 + 'h20 * NQ, 1, 1);
    reg_read(0, 'h008, value, 1);
    reg_read(0, 'h418, value, 1);
    reg_read(0, 'h80C, value, 1);
    reg_read(0, 'hFFC, value, 1);

    // Port registers: read-only, partial strobes, field widths, paddr[1:0]
    for (int p = 0; p < NP; p += 7) begin
      reg_expect(p, 'h000, 0);
      reg_write(p, 'h004, 1, 1);
      reg_write(p, 'h000, 1, 1);
      reg_write(p, 'h024, 1, 1);
      reg_write(p, 'h800, 1, 1);
      reg_write(p, 'h100, 32'h1FF, 0);
      reg_write(p, 'h100, 32'h0AA, 1, 4'b0001);
      reg_expect(p, 'h100, 32'h1FF, 32'h1FF);
      reg_write(p, 'h100, 0);
    end
    reg_write(2, 'h114, 32'hFFFF_FFFF);
    reg_expect(2, 'h114, 32'hFF_FFFF);
    reg_write(2, 'h114, 32'h7F_FFFF);
    reg_write(2, 'h046, 32'h0001_2345);
    reg_expect(2, 'h044, 32'h0001_2345);
    reg_write(2, 'h040, 32'hFFFF_FFFF);
    reg_expect(2, 'h040, 32'h000F_FFFF);
    reg_expect(2, 'h018, 0);
    reg_write(2, 'h014, 32'hDEAD_BEEF);
    reg_expect(2, 'h014, 32'hDEAD_BEEF);
    reg_write(2, 'h014, 0);
    reg_write(2, 'h400, 5);
    reg_write(2, 'h404, 5, 1, 4'b0011);    // port rule: full words only

    // Gate and shaper registers of every port hold their whole width. Port p
    // takes queues p, p + 8 and so on, so every queue number is covered once.
    apb_fast(1);
    for (int pass = 0; pass < 2; pass++)
      for (int p = 0; p < NP; p++) begin
        logic [31:0] word = 32'h5A3C96E1 ^ (32'(p) * 32'h11111111);
        if (pass == 1)
          word = ~word;
        reg_write(p, 'h014, word);
        reg_write(p, 'h018, ~word);
        reg_write(p, 'h01C, {word[15:0], word[31:16]});
        reg_write(p, 'h040, ~word);
        reg_write(p, 'h044, {word[7:0], word[31:8]});
        reg_write(p, 'h020, {24'd0, word[7:0]});
        for (int q = p; q < NQ && pass == 0; q += NP)
          for (int r = 0; r < 4; r++)
            reg_write(p, 'h10C + 'h20 * q + 4 * r, {8'd0, shaper_pattern(q, r)});
        reg_expect(p, 'h014, word);
        reg_expect(p, 'h018, ~word);
        reg_expect(p, 'h01C, {word[15:0], word[31:16]});
        reg_expect(p, 'h040, ~word, 32'h000F_FFFF);
        reg_expect(p, 'h044, {word[7:0], word[31:8]});
        reg_expect(p, 'h020, {24'd0, word[7:0]});
        for (int q = p; q < NQ && pass == 0; q += NP)
          for (int r = 0; r < 4; r++)
            reg_expect(p, 'h10C + 'h20 * q + 4 * r, {8'd0, shaper_pattern(q, r)});
      end
    apb_fast(0);
    reg_write(-1, 'h0A8, 5, 0, 4'b0001);   // global counters clear on any write

    // A disabled port drops at the top while the others run
    for (int p = 0; p < NP; p++)
      queue_setup(p, 0, 0, 8);
    enable_ports(8'h7F);
    for (int p = 0; p < NP; p++)
      fill_enable[p][0] = 1;
    fill_depth = 2;
    core_cycles(1200);
    fill_depth = 0;
    drain(8'h7F);
    if (enq_drop_top[7] == 0)
      fail("no descriptor for the disabled port was sent");
    for (int p = 0; p < 7; p++)
      if (model[p].grant_count == 0)
        fail($sformatf("port %0d made no grants", p));

    // Drops counted with no access in between: the clear of ENQ_DROP[4] is the
    // last access before the drops and the read the first after them
    enable_ports(8'h6F);
    reg_write(-1, 'h0B0, 0);
    for (int i = 0; i < 5; i++)
      push_enqueue(4, 0, 0, 64);
    core_cycles(100);
    reg_expect(-1, 'h0B0, 5, 32'hFFFF);
  endtask

  // RESETS
  // Each access across a reset must either have acted or have ended with PSLVERR.
  task automatic scratch_cross(input bit core, input real delay_ns, input logic [31:0] value,
                               input logic [31:0] held_before);
    logic [31:0] rdata;
    logic [31:0] after;
    bit err;
    bit done;
    fork
      apb_xfer(1, 16'h0E0, value, 4'hF, rdata, err, done);
      begin
        #(delay_ns);
        if (core) begin
          rst_core_n = 0;
          reset_active = 1;
          #(CORE_RESET_MIN_NS);
          core_reset_model();
          @(posedge clk_core);
          rst_core_n = 1;
          core_release_cycle = cyc;
          reset_active = 0;
        end
        else begin
          rst_apb_n = 0;
          #(APB_RESET_MIN_NS);
          @(negedge clk_apb);
          rst_apb_n = 1;
        end
      end
    join
    #100;
    reg_read(-1, 'h0E0, after);
    if (core) begin
      if (done && err && after != 0)
        fail($sformatf("write ended with PSLVERR across a core reset but acted (%h)", after));
      if (after != 0 && after != value)
        fail($sformatf("SCRATCH %h after a core reset, wrote %h", after, value));
    end
    else if (after != held_before && after != value)
      fail($sformatf("SCRATCH %h after an APB reset, held %h and wrote %h", after, held_before, value));
    if (!core && done && err && after != held_before)
      fail("write ended with PSLVERR across an APB reset but acted");
    #100;
    reg_expect(-1, 'h0E0, after);
  endtask

  task automatic configure_traffic();
    for (int p = 0; p < NP; p++)
      queue_setup(p, 0, 0, 16);
    enable_ports(8'hFF);
    for (int p = 0; p < NP; p++)
      fill_enable[p][0] = 1;
    fill_depth = 3;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit err;
    bit done;
    start_up();
    configure_traffic();
    core_cycles(1000);

    // Port 2 quarantined by a double-bit error, so that the reset must also
    // drop its flag at once
    inject(2, 1, 0, 1);
    wait_quarantine(2, 1, 2000);

    // Core reset alone in mid-traffic, then an enqueue and an access at once
    #(real'($urandom % 800) / 1000.0);
    rst_core_n = 0;
    reset_active = 1;
    fill_depth = 0;
    #0.05;
    if (safety_quarantine !== 8'h00)
      fail("safety_quarantine not forced low when the core reset asserted");
    #(CORE_RESET_MIN_NS);
    core_reset_model();
    @(posedge clk_core);
    rst_core_n = 1;
    core_release_cycle = cyc;
    reset_active = 0;
    push_enqueue(2, 0, 0, 64);
    apb_xfer(1, 16'h0E0, 32'h0000_C0DE, 4'hF, value, err, done);
    core_cycles(200);
    reg_read(-1, 'h0E0, value);
    if (err && value != 0)
      fail("access after core reset ended with PSLVERR but acted");
    if (!err && value != 32'hC0DE)
      fail("access after core reset ended OKAY but did not act");
    reg_expect(-1, 'h0A0 + 8, 1, 32'hFFFF);
    reg_write(-1, 'h0A0 + 8, 0);
    enq_drop_top[2] = 0;
    reg_expect(2, 'h104, 0);

    // APB reset alone in mid-traffic: the core keeps running and keeps its settings
    configure_traffic();
    core_cycles(1000);
    reg_write(-1, 'h0E0, 32'h600D);
    @(negedge clk_apb);
    rst_apb_n = 0;
    #(APB_RESET_MIN_NS);
    @(negedge clk_apb);
    rst_apb_n = 1;
    apb_xfer(1, 16'h0E0, 32'h0000_BEEF, 4'hF, value, err, done);
    core_cycles(300);
    reg_read(-1, 'h0E0, value);
    if (err && value != 32'h600D)
      fail("access after APB reset ended with PSLVERR but acted");
    if (!err && value != 32'hBEEF)
      fail("access after APB reset ended OKAY but did not act");
    reg_expect(3, 'h104, 16);
    reg_expect(-1, 'h004, 32'hFF);
    fill_depth = 0;
    drain(8'hFF);
    for (int p = 0; p < NP; p++)
      if (model[p].grant_count == 0)
        fail($sformatf("port %0d made no grants after the APB reset", p));

    // Both at their minimum lengths together
    rst_core_n = 0;
    rst_apb_n = 0;
    reset_active = 1;
    fork
      begin
        #(CORE_RESET_MIN_NS);
        core_reset_model();
        @(posedge clk_core);
        rst_core_n = 1;
        reset_active = 0;
      end
      begin
        #(APB_RESET_MIN_NS);
        @(negedge clk_apb);
        rst_apb_n = 1;
      end
    join
    wait_enq_ready();
    #(APB_RELINK_NS);
    reg_expect(-1, 'h000, 32'h54534E01);
    reg_expect(-1, 'h0E0, 0);

    // Each reset in each cycle of a transfer across the clocks
    for (int k = 0; k < 7; k++)
      scratch_cross(1, 10.0 * k + 2.5, 32'h1000 + k, 0);
    reg_write(-1, 'h0E0, 32'h5A5A);
    for (int k = 0; k < 7; k++) begin
      logic [31:0] held;
      reg_read(-1, 'h0E0, held);
      scratch_cross(0, 10.0 * k + 7.5, 32'h2000 + k, held);
    end

    // Traffic after all of it
    wait_enq_ready();
    configure_traffic();
    core_cycles(1000);
    fill_depth = 0;
    drain(8'hFF);
  endtask

  // APB ACCESSES ACROSS A CORE RESET
  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 0;
    reset_active = 1;
    #(length_ns);
    core_reset_model();
    @(posedge clk_core);
    rst_core_n = 1;
    core_release_cycle = cyc;
    reset_active = 0;
  endtask

  // rst_core_n falls lead_ns after the rising edge that begins the access
  // phase, or before it for a negative lead
  task automatic access_across_core_reset(input bit write, input logic [15:0] addr,
                                          input logic [31:0] wdata, input real lead_ns,
                                          input real length_ns, output logic [31:0] rdata,
                                          output bit err, output bit done);
    int extra = 0;
    while (APB_PERIOD_NS * (extra + 1) + lead_ns < 0.0)
      extra++;
    @(posedge clk_apb);
    fork
      begin
        repeat (extra) @(posedge clk_apb);
        apb_xfer(write, addr, wdata, 4'hF, rdata, err, done);
      end
      begin
        #(APB_PERIOD_NS * (extra + 1) + lead_ns);
        core_reset_pulse(length_ns);
      end
    join
    if (!done)
      fail($sformatf("access to %h across a core reset did not end", addr));
  endtask

  task automatic wait_core_link();
    wait_enq_ready();
    #(2.0 * APB_RELINK_NS);
  endtask

  // Reads of ID that bring the accesses since the link came up to count
  task automatic link_accesses(inout int since_link, input int count);
    while (since_link < count) begin
      reg_expect(-1, 'h000, 32'h54534E01);
      since_link++;
    end
  endtask

  // Each trial first makes one or two accesses since the link came up, as
  // the answer of the bridge's core end alternates between two states. A
  // read of ID then meets rst_core_n low from 0.1 to 20 ns into its access
  // phase, for 3.2 to 100 ns. It may end OKAY only with the ID. After that,
  // short resets of 3.2 to 10 ns meet a read of ID, a write of SCRATCH or a
  // write of a port's ADMIN_CYCLE whose access phase begins during the reset
  // or up to 15 ns after it. An access whose SETUP edge came after the reset
  // asserted must end with PSLVERR, because the two ends cannot agree again
  // within one APB cycle of the release. A write whose SETUP edge came before
  // the reset may have been performed and then cleared by it, so it may end
  // OKAY with the register at 0.
  task automatic run_apb_core_reset();
    int since_link = 0;
    int wrong_reads = 0;
    int wrong_short = 0;
    logic [31:0] rdata;
    logic [31:0] after;
    bit err;
    bit done;
    start_up();
    #(APB_RELINK_NS);

    // Read of ID with the reset in its access phase
    for (int k = 0; k < 40; k++) begin
      real lead = 0.1 + real'((k * 13) % 41) * 0.49;
      real length = k % 3 == 0 ? 3.2 + real'(k % 7) : 3.2 + real'((k * 29) % 97);
      link_accesses(since_link, 1 + k % 2);
      access_across_core_reset(0, 16'h0000, '0, lead, length, rdata, err, done);
      if (done && (err ? rdata !== 0 : rdata !== 32'h54534E01)) begin
        fail($sformatf("read of ID across a core reset %0.2f ns into its access phase, %0.1f ns long, after %0d accesses, ended with PSLVERR %0b and %h",
                       lead, length, since_link, err, rdata));
        wrong_reads++;
      end
      wait_core_link();
      since_link = 0;
    end

    // Access phase beginning during a short reset or just after it
    for (int k = 0; k < 36; k++) begin
      int kind = k % 3;
      int p = k % NP;
      real length = 3.2 + real'((k * 5) % 14) * 0.5;
      real start = 0.3 + (length + 14.7) * real'((k * 7) % 12) / 11.0;
      bit setup_in_reset = start > APB_PERIOD_NS;
      logic [15:0] addr = kind == 0 ? 16'h0000 : (kind == 1 ? 16'h00E0 : port_addr(p, 'h01C));
      logic [31:0] value = kind == 1 ? 32'h5C00_0000 | k : 32'd1000 + k;
      string what = kind == 0 ? "read of ID" : $sformatf("write of %h to %h", value, addr);
      int before_errors = errors;
      link_accesses(since_link, 1 + (k / 3) % 2);
      access_across_core_reset(kind != 0, addr, value, -start, length, rdata, err, done);
      wait_core_link();
      since_link = 0;
      if (!done)
        continue;
      if (kind != 0) begin
        reg_read(kind == 1 ? -1 : p, kind == 1 ? 'h0E0 : 'h01C, after);
        since_link++;
      end
      if (!err && setup_in_reset)
        fail($sformatf("%s across a core reset, SETUP %0.2f ns after the reset began, ended OKAY",
                       what, start - APB_PERIOD_NS));
      else if (kind == 0 && rdata !== (err ? 32'h0 : 32'h54534E01))
        fail($sformatf("%s across a core reset ended with PSLVERR %0b and %h", what, err, rdata));
      else if (kind != 0 && err && after != 0)
        fail($sformatf("%s across a core reset ended with PSLVERR but acted", what));
      else if (kind != 0 && !err && after != value && after != 0)
        fail($sformatf("%s across a core reset ended OKAY and reads %h", what, after));
      if (errors != before_errors)
        wrong_short++;
    end
    $display("apb_core_reset: %0d of 40 reads across a reset and %0d of 36 accesses after a short reset broke the rules",
             wrong_reads, wrong_short);
  endtask

  // APB RESET ALONE
  // Port 5 is quarantined by a double-bit error in copy B's descriptor store,
  // so the copies' UNCORRECTABLE counts differ and each read of it ends with
  // PSLVERR and counts one mismatch. Each trial reads it as the last of three
  // or four accesses since the link came up, then resets the APB domain alone
  // for 10 to 20 ns. No access may be performed after that reset, so the
  // mismatch count must rise by the trial's own read only. The port's
  // Q_SIZE[0] must keep its value.
  task automatic run_apb_reset_alone();
    int p = 5;
    int mismatches;
    logic [31:0] value;
    start_up();
    apb_fast(1);
    queue_setup(p, 0, 0, 16);
    enable_ports(8'h20);
    reg_write(p, 'h010, 1);
    for (int i = 0; i < 2; i++)
      push_enqueue(p, 0, 0, 64);
    core_cycles(60);
    inject(p, 1, 0, 1);
    for (int i = 0; i < 4; i++)
      push_enqueue(p, 0, 0, 200 + i);
    core_cycles(60);
    reg_write(p, 'h010, 0);
    wait_quarantine(p, 1);
    void'(model[p].flush());
    model[p].judge_from = NEVER;
    wait_reload(p);
    reg_read(-1, 'h040 + 4 * p, value);
    mismatches = int'(value[15:0]);
    apb_fast(0);

    // Trials count their accesses from a new link
    @(negedge clk_apb);
    rst_apb_n = 0;
    #(APB_RESET_MIN_NS + 0.5);
    rst_apb_n = 1;
    #(2.0 * APB_RELINK_NS);

    for (int k = 0; k < 16; k++) begin
      int accesses = 3 + k % 2;
      real delay = real'((k * 7) % 30) + 0.5;
      real length = APB_RESET_MIN_NS + real'((k * 3) % 11);

      // Settle the trial before: reload done and the link up
      core_cycles(1500);
      reg_read(-1, 'h040 + 4 * p, value);
      if (int'(value[15:0]) != mismatches)
        fail($sformatf("MISMATCH_COUNT[%0d] reads %0d after an APB reset alone, expected %0d",
                       p, value[15:0], mismatches));
      mismatches = int'(value[15:0]);
      reg_expect(p, 'h104, 16, 32'h3FF);
      if (accesses == 4)
        reg_expect(-1, 'h000, 32'h54534E01);
      reg_read(p, 'h414, value, 1);
      mismatches++;

      #(delay);
      rst_apb_n = 0;
      #(length);
      rst_apb_n = 1;
      #(2.0 * APB_RELINK_NS);
    end
    core_cycles(1500);
    reg_read(-1, 'h040 + 4 * p, value);
    if (int'(value[15:0]) != mismatches)
      fail($sformatf("MISMATCH_COUNT[%0d] reads %0d after an APB reset alone, expected %0d",
                     p, value[15:0], mismatches));
  endtask

  // SCAN SHIFT
  task automatic run_shift();
    int phase_high = 0;
    int last_high = -1;
    rst_core_n = 0;
    rst_apb_n = 0;
    reset_active = 1;
    #100;
    test_mode = 1;
    scan_en = 1;
    #20;
    rst_core_n = 1;
    rst_apb_n = 1;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk_core);
      scan_in = {$urandom, $urandom};
      if (enq_ready !== 1'b0 || mac_grant_valid !== 8'h00 || safety_quarantine !== 8'h00)
        fail("functional outputs active in shift");
      if (i > 16 && scan_phase === 1'b1) begin
        if (last_high >= 0 && i - last_high != 4)
          fail($sformatf("scan_phase high %0d cycles after the last", i - last_high));
        last_high = i;
        phase_high++;
      end
      else if (i > 16 && scan_phase !== 1'b0)
        fail("scan_phase unknown");
    end
    if (phase_high < 450)
      fail($sformatf("scan_phase high in %0d of 2000 cycles", phase_high));
    rst_core_n = 0;
    rst_apb_n = 0;
    #20;
    scan_en = 0;
    test_mode = 0;
    #20;
    rst_apb_n = 1;
    @(posedge clk_core);
    rst_core_n = 1;
    core_cycles(20);
    if (scan_phase !== 1'b0)
      fail("scan_phase high outside test mode");
  endtask

  // APB IN TEST MODE
  // apb_pready and apb_pslverr must stay 0 in test mode, in shift and with
  // scan_en at 0. The APB domain then runs on group 0's clock, so each access
  // is driven in the cycle after a group 0 edge, which scan_phase marks. An
  // access that never ends is cut by a reset of both domains. The first
  // violation ends the accesses of its mode.
  localparam int TEST_APB_HOLD = 100;      // group 0 cycles in the access phase
  localparam int TEST_APB_RELINK = 64;     // group 0 cycles from the reset to an access

  typedef struct {
    bit          write;
    logic [15:0] addr;
    string       name;
  } test_access_t;

  task automatic test_mode_reset(input bit test, input bit shift);
    rst_core_n = 0;
    rst_apb_n = 0;
    reset_active = 1;
    #20;
    apb_psel = 0;
    apb_penable = 0;
    test_mode = test;
    scan_en = shift;
    #20;
    @(negedge clk_core);
    rst_apb_n = 1;
    rst_core_n = 1;
  endtask

  // Waits one core cycle and reports the first pin that is not 0
  task automatic test_apb_cycle(input string where, output bit seen);
    @(negedge clk_core);
    seen = 1;
    if (apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b in test mode with scan_en %0b, %s (apb_prdata %h)", apb_pready,
                     scan_en, where, apb_prdata));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("apb_pslverr is %b in test mode with scan_en %0b, %s", apb_pslverr, scan_en, where));
    else
      seen = 0;
  endtask

  // Waits until the cycle that follows a group 0 edge
  task automatic test_apb_group0(input string where, output bit seen);
    int n = 0;
    do begin
      test_apb_cycle(where, seen);
      n++;
    end while (!seen && scan_phase !== 1'b1 && n < 8);
    if (!seen && scan_phase !== 1'b1) begin
      fail("scan_phase stayed low for 8 cycles in test mode");
      seen = 1;
    end
  endtask

  task automatic run_test_mode_apb();
    test_access_t accesses[$];
    accesses = '{'{0, 16'h0000, "read of ID"},
                 '{1, 16'h00E0, "write of SCRATCH"},
                 '{0, 16'h1004, "read of port 0 PORT_STATUS"},
                 '{0, 16'h9000, "read of unmapped 9000"},
                 '{1, 16'h0000, "write of ID"}};

    for (int shift = 1; shift >= 0; shift--) begin
      bit seen = 0;
      test_mode_reset(1, shift);
      foreach (accesses[i]) begin
        for (int k = 0; k < 4 * TEST_APB_RELINK && !seen; k++)
          test_apb_cycle($sformatf("core cycle %0d after the reset before the %s", k + 1, accesses[i].name),
                         seen);
        if (!seen)
          test_apb_group0($sformatf("before the %s", accesses[i].name), seen);
        if (seen)
          break;

        // Setup phase for one group 0 cycle
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = accesses[i].write;
        apb_paddr = accesses[i].addr;
        apb_pwdata = 32'h5A5A_0F0F;
        apb_pstrb = accesses[i].write ? 4'hF : 4'h0;
        apb_pprot = 3'($urandom);
        test_apb_group0($sformatf("in the setup phase of the %s", accesses[i].name), seen);
        if (seen)
          break;

        // Access phase, held as the access never ends
        apb_penable = 1;
        for (int k = 0; k < 4 * TEST_APB_HOLD && !seen; k++)
          test_apb_cycle($sformatf("group 0 cycle %0d of the access phase of the %s", k / 4 + 1,
                                   accesses[i].name), seen);
        if (seen)
          break;
        test_mode_reset(1, shift);
      end
    end

    // Functional mode again, where the same master completes an access
    rst_core_n = 0;
    rst_apb_n = 0;
    #20;
    apb_psel = 0;
    apb_penable = 0;
    test_mode = 0;
    scan_en = 0;
    start_up();
    apb_fast(1);
    reg_expect(-1, 'h000, 32'h54534E01);
  endtask
