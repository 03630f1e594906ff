diff --git a/designs/tropicbird_tsn.json b/designs/tropicbird_tsn.json
index 8ed5623..bd1426f 100644
--- a/designs/tropicbird_tsn.json
+++ b/designs/tropicbird_tsn.json
@@ -77,7 +77,9 @@
       "+test=safety",
       "+test=apb",
       "+test=resets",
-      "+test=shift"
+      "+test=shift",
+      "+test=shaper_cycle",
+      "+test=test_mode_apb"
     ],
     "timescale": "1ns/1ps",
     "seconds": 30
diff --git a/designs/tsn_port.json b/designs/tsn_port.json
index 91a8767..abc8929 100644
--- a/designs/tsn_port.json
+++ b/designs/tsn_port.json
@@ -65,7 +65,9 @@
       "+test=safety",
       "+test=apb",
       "+test=resets",
-      "+test=shift"
+      "+test=shift",
+      "+test=shaper_cycle",
+      "+test=test_mode_apb"
     ],
     "instance": "dut.u_port0",
     "timescale": "1ns/1ps",
diff --git a/tb/bench.mk b/tb/bench.mk
index 2cd0b12..0e65471 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -32,7 +32,7 @@ bench: $(BENCH_BIN)
 	  start=$$(date +%s.%N); \
 	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
 	  end=$$(date +%s.%N); \
-	  printf '%-16s %6.2f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" \
+	  printf '%-18s %6.2f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" \
 	    "$$(grep -h 'BENCH' $(BENCH_DIR)/$$name.log | tail -1)" >> $(BENCH_DIR)/summary.txt; \
 	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | sed "s/^/  $$name: /" >> $(BENCH_DIR)/summary.txt; \
 	done < tb/runs.txt
@@ -44,17 +44,46 @@ bench: $(BENCH_BIN)
 # lines must hold. A miss holds while the run ends with BENCH FAIL and every
 # failure line holds that text. A pass, a time-out, a crash, a run without a
 # verdict or a failure of another kind fails the target, as the list is then wrong.
+# With no miss the list holds the single line "none". A missing list, one with
+# no line, "none" beside other lines, and a line that is not "none" and not
+# plusargs with expected text all fail the target, so that a lost or emptied
+# list never passes. Blank lines and lines that begin with # are skipped.
 BENCH_MISSES ?= tb/misses.txt
 
 bench-misses: $(BENCH_BIN)
 	@mkdir -p $(BENCH_DIR)/misses
 	@: > $(BENCH_DIR)/misses/summary.txt
-	@while IFS= read -r line; do \
+	@if [ ! -f $(BENCH_MISSES) ]; then \
+	  echo "MISSES FAIL: $(BENCH_MISSES) does not exist" | tee -a $(BENCH_DIR)/misses/summary.txt; \
+	  exit 1; \
+	fi; \
+	entries=$$(grep -cv -e '^[[:space:]]*$$' -e '^#' $(BENCH_MISSES)); \
+	nones=$$(grep -cx 'none' $(BENCH_MISSES)); \
+	if [ $$entries -eq 0 ]; then \
+	  echo "MISSES FAIL: $(BENCH_MISSES) lists no miss and does not say none" | tee -a $(BENCH_DIR)/misses/summary.txt; \
+	  exit 1; \
+	elif [ $$nones -gt 0 ] && [ $$entries -ne 1 ]; then \
+	  echo "MISSES FAIL: $(BENCH_MISSES) says none but holds other lines as well" | tee -a $(BENCH_DIR)/misses/summary.txt; \
+	  exit 1; \
+	elif [ $$nones -eq 1 ]; then \
+	  echo "MISSES PASS: no listed miss, $(BENCH_MISSES) says none" | tee -a $(BENCH_DIR)/misses/summary.txt; \
+	  exit 0; \
+	fi; \
+	while IFS= read -r line || [ -n "$$line" ]; do \
 	  case "$$line" in ''|'#'*) continue ;; esac; \
+	  case "$$line" in *[![:space:]]*) ;; *) continue ;; esac; \
 	  args=$${line%% | *}; expect=$${line#* | }; \
 	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/^test=//'); \
 	  if [ "$$line" = "$$args" ]; then \
-	    echo "MISS $$name: FAIL, the line has no expected text" >> $(BENCH_DIR)/misses/summary.txt; \
+	    echo "MISS $$line: FAIL, the line has no ' | ' and no expected text" >> $(BENCH_DIR)/misses/summary.txt; \
+	    continue; \
+	  fi; \
+	  if ! echo "$$args" | grep -qE '^\+[A-Za-z_][A-Za-z0-9_]*(=[^ ]*)?( \+[A-Za-z_][A-Za-z0-9_]*(=[^ ]*)?)*$$'; then \
+	    echo "MISS $$args: FAIL, the line does not begin with plusargs" >> $(BENCH_DIR)/misses/summary.txt; \
+	    continue; \
+	  fi; \
+	  if [ -z "$$(echo "$$expect" | tr -d '[:space:]')" ]; then \
+	    echo "MISS $$name: FAIL, the expected text is empty" >> $(BENCH_DIR)/misses/summary.txt; \
 	    continue; \
 	  fi; \
 	  log=$(BENCH_DIR)/misses/$$name.log; \
@@ -79,11 +108,11 @@ bench-misses: $(BENCH_BIN)
 	  else \
 	    echo "MISS $$name: still fails as listed: $$first"; \
 	  fi >> $(BENCH_DIR)/misses/summary.txt; \
-	done < $(BENCH_MISSES)
-	@cat $(BENCH_DIR)/misses/summary.txt
-	@listed=$$(grep -c '^MISS' $(BENCH_DIR)/misses/summary.txt); \
+	done < $(BENCH_MISSES); \
+	cat $(BENCH_DIR)/misses/summary.txt; \
+	listed=$$(grep -c '^MISS ' $(BENCH_DIR)/misses/summary.txt); \
 	held=$$(grep -c 'still fails as listed' $(BENCH_DIR)/misses/summary.txt); \
-	if [ $$listed -eq $$held ]; then \
+	if [ $$listed -gt 0 ] && [ $$listed -eq $$held ]; then \
 	  echo "MISSES PASS: all $$listed listed misses fail as listed"; \
 	else \
 	  echo "MISSES FAIL: $$held of $$listed listed misses fail as listed"; false; \
diff --git a/tb/misses.txt b/tb/misses.txt
index 504783f..0f4d175 100644
--- a/tb/misses.txt
+++ b/tb/misses.txt
@@ -1,2 +1 @@
-+test=test_mode_apb | apb_pready is 1 in test mode
-+test=shaper_cycle | port 2 queue 5 decided 1 cycle late
++test=replace_at_prepare | port 6 queue 2 decided
diff --git a/tb/runs.txt b/tb/runs.txt
index e444754..620c702 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,5 @@
 +test=apb
 +test=resets
 +test=shift
++test=shaper_cycle
++test=test_mode_apb
diff --git a/tb/tropicbird_tsn_runs.svh b/tb/tropicbird_tsn_runs.svh
index caec9ee..08a12a1 100644
--- a/tb/tropicbird_tsn_runs.svh
+++ b/tb/tropicbird_tsn_runs.svh
@@ -285,6 +285,7 @@
     change_list(p, 0, base, 5200, 2);
     refill_windows();
     change_during_walk();
+    replace_near_prepare();
     core_cycles(3000);
     reg_expect(p, 'h004, 32'h7, 32'h7);
     reg_expect(p, 'h02C, 1000);
@@ -399,6 +400,119 @@
       fail("port 6 queue 2 did not send at the list change");
   endtask
 
+  bit watching = 0;
+
+  // A request that replaces a pending change around the time the change is
+  // prepared. Port 6 runs a list of 200, 72 and 300 ns and a change to list
+  // 1 lands 20 ns into the third entry, so it is 92 ns away when the second
+  // entry starts and the copies prepare it there. A second request, for a
+  // restart of the running list, then replaces it. It is sent in one of
+  // three APB cycles around the start of the second entry, and the APB
+  // clock's edges move one core cycle later before each attempt, so that over
+  // fifteen attempts it reaches the copies in fifteen cycles in a row around
+  // the preparation. Selection may then be blocked or not, and the copies
+  // must agree either way. In the bench's runs every entry is open
+  // for queue 1 and the restart is at the next cycle start. The listed miss
+  // replace_at_prepare opens queue 2 alone in the third entry and restarts
+  // the list three cycles later, so that the running list must go on through
+  // two whole cycles after a request that meets the preparation.
+  task automatic replace_near_prepare(input bit whole_cycle = 0);
+    int port = 6;
+    int cycle_ns = 572;
+    int slots[3] = '{-16, -12, -8};
+    logic [19:0] third = whole_cycle ? 20'h00004 : 20'h00002;
+    longint base;
+    longint boundary;
+    longint change;
+    longint later;
+    entry_t list[$];
+    queue_setup(port, 1, 32, 16);
+    if (whole_cycle)
+      queue_setup(port, 2, 48, 16);
+    list = '{'{20'h00002, 200}, '{20'h00002, 72}, '{third, 300}};
+    load_list(port, 0, list);
+    base = copy_now() + 600;
+    change_list(port, 0, base, cycle_ns, list.size());
+    wait_time(base + 100);
+    list = '{'{20'h00002, 1000}};
+    load_list(port, 1, list);
+    fill_enable[port][1] = 1;
+    fill_enable[port][2] = whole_cycle;
+    fill_depth = 2;
+    if (whole_cycle) begin
+      model[port].judge_from = NEVER;
+      fork
+        watch_third_entry(port, base, cycle_ns);
+      join_none
+    end
+    foreach (slots[i])
+      for (int k = 0; k < 5; k++) begin
+        if (whole_cycle && errors > 0)
+          break;
+        boundary = base + cycle_ns * ((copy_now() + 500 - base) / cycle_ns + 1) + 200;
+        change = boundary + 72 + 20;
+        later = boundary - 200 + (whole_cycle ? 3 : 1) * cycle_ns;
+        reg_write(port, 'h014, change[31:0]);
+        reg_write(port, 'h018, change[63:32]);
+        reg_write(port, 'h01C, 1000);
+        reg_write(port, 'h020, 1);
+        reg_write(port, 'h010, 32'h103);
+        reg_write(port, 'h014, later[31:0]);
+        reg_write(port, 'h018, later[63:32]);
+        reg_write(port, 'h01C, cycle_ns);
+        reg_write(port, 'h020, 3);
+        apb_delay_edges();
+        wait_time(boundary + slots[i]);
+        model[port].unsure(cyc + 100);
+        if (debug)
+          $display("replace attempt %0d %0d cycle %0d", slots[i], k, cyc);
+        reg_write(port, 'h010, 32'h101);
+        wait_time(later + 100);
+      end
+    fill_depth = 0;
+    fill_enable[port][1] = 0;
+    fill_enable[port][2] = 0;
+    drain(8'h40);
+    watching = 0;
+  endtask
+
+  // Queue 2 may be decided only in the third entry, from 272 ns into each
+  // cycle. The model does not judge the port here, so this is the one check.
+  task automatic watch_third_entry(input int port, input longint base, input int cycle_ns);
+    longint seen = grant_count[port][2];
+    watching = 1;
+    while (watching) begin
+      @(posedge clk_core);
+      if (grant_count[port][2] != seen) begin
+        longint t = now_hist[(cyc - DECISION_TO_PIN) % 1024];
+        seen = grant_count[port][2];
+        if ((t - base) % cycle_ns < 272 && errors == 0)
+          fail($sformatf("port %0d queue 2 decided %0d ns into the cycle, before the third entry opens it",
+                         port, (t - base) % cycle_ns));
+      end
+    end
+  endtask
+
+  // Moves the APB clock's edges one core cycle later, between two transfers
+  task automatic apb_delay_edges();
+    real half = apb_half_ns;
+    @(negedge clk_apb);
+    #(half / 4.0);
+    apb_half_ns = half + period_ns;
+    @(posedge clk_apb);
+    #(half / 4.0);
+    apb_half_ns = half;
+  endtask
+
+  // LISTED MISS: A REQUEST IN THE CYCLE OF A PREPARATION
+  task automatic run_replace_at_prepare();
+    start_up();
+    apb_fast(1);
+    enable_ports(8'h40);
+    reg_write(6, 'h010, 1);
+    replace_near_prepare(1);
+  endtask
+
   // TIME STEPS AND A CHANGE TIME ALREADY PAST
   // Every port runs the first list, so that each one's executor sees the steps.
   task automatic run_steps();
@@ -494,6 +608,8 @@
     fill_random = 0;
     drain(8'hFF);
 
+    replace_after_step();
+
     // A base 200000 cycles of 4.2 ms in the past: the change lands at the next
     // cycle start, 4.19 ms ahead, and stays pending meanwhile
     // Every port runs list 1 by now and requests list 0
@@ -512,6 +628,62 @@
     end
   endtask
 
+  // A request that replaces a pending change just as the position
+  // calculation of a time step ends. Port 3 runs one open entry of 2000 ns,
+  // and a change that restarts it lands 50 ns after the calculation's target
+  // time, so the copies prepare it as soon as the calculation ends. A second
+  // request for a restart 4 us later then replaces it, some whole APB cycles
+  // after the step. The step moves by one core cycle from one attempt to the
+  // next, and the number of APB cycles by one every five attempts, so that
+  // the attempts land in fifteen cycles in a row around the end of the
+  // calculation. The copies must agree whether or not the request meets a
+  // prepared change.
+  task automatic replace_after_step();
+    int port = 3;
+    longint base;
+    longint start;
+    longint change;
+    longint later;
+    entry_t list[$];
+    list = '{'{20'h00002, 2000}};
+    load_list(port, 0, list);
+    base = copy_now() + 600;
+    change_list(port, 0, base, 2000, 1);
+    wait_time(base + 100);
+    fill_enable[port][1] = 1;
+    fill_depth = 2;
+    for (int lead = 94; lead <= 96; lead++)
+      for (int k = 0; k < 5; k++) begin
+        start = copy_now() + 350;
+        change = start + 2 + 384 + 50;
+        later = change + 4000;
+        reg_write(port, 'h014, change[31:0]);
+        reg_write(port, 'h018, change[63:32]);
+        reg_write(port, 'h010, 32'h101);
+        reg_write(port, 'h014, later[31:0]);
+        reg_write(port, 'h018, later[63:32]);
+        wait_time(start);
+        @(negedge clk_apb);
+        core_cycles(k);
+        step_time(2);
+        repeat (lead) @(negedge clk_apb);
+        model[port].unsure(cyc + 100);
+        if (debug)
+          $display("step attempt %0d %0d cycle %0d", lead, k, cyc);
+        reg_write(port, 'h010, 32'h101);
+        wait_time(start + 2 + 384 + 420);
+      end
+    wait_time(later + 100);
+    fill_depth = 0;
+    fill_enable[port][1] = 0;
+    drain(8'h08);
+
+    // Back to list 1 with its 380 ns cycle, as the other ports run it
+    base = copy_now() + 600;
+    change_list(port, 1, base, 380, 2);
+    wait_time(base + 100);
+  endtask
+
   task automatic step_time(input longint delta);
     @(posedge clk_core);
     time_step_ns += delta;
@@ -610,17 +782,14 @@
     // and an idle slope of 0, 84 steps down to -588, just above its limit of
     // -592. The idle slope turns to +1 while the frame is on the wire, and the
     // next frame leaves when the credit is back at 0, in the same cycle in
-    // both copies. The model does not judge that cycle here, because the
-    // copies take the send slope one cycle later than the interface
-    // specification's transmitting cycles, which moves it by one. The run
-    // shaper_cycle judges it and is a listed miss.
+    // both copies. The model judges that grant as every other, and the run
+    // shaper_cycle holds its decision to the exact cycle.
     queue_setup(p, 5, 80, 16);
     reg_write(p, 'h1AC, 0);
     reg_write(p, 'h1B0, 32'hFF_FFF9);
     reg_write(p, 'h1B8, 32'hFF_FDB0);
     push_enqueue(p, 5, 0, 64);
     wait_grants(p, 5, 1, 400);
-    model[p].judge_from = cyc + 1200;
     reg_write(p, 'h1AC, 1);
     push_enqueue(p, 5, 0, 64);
     wait_grants(p, 5, 2, 1000);
diff --git a/tb/tropicbird_tsn_tb.sv b/tb/tropicbird_tsn_tb.sv
index 6bd4048..c50a480 100644
--- a/tb/tropicbird_tsn_tb.sv
+++ b/tb/tropicbird_tsn_tb.sv
@@ -738,6 +738,7 @@ module tropicbird_tsn_tb;
       "shift":    run_shift();
       "shaper_cycle":  run_shaper_cycle();
       "test_mode_apb": run_test_mode_apb();
+      "replace_at_prepare": run_replace_at_prepare();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     finish_checks();
