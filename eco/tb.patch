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
index 504783f..621e94f 100644
--- a/tb/misses.txt
+++ b/tb/misses.txt
@@ -1,2 +1 @@
-+test=test_mode_apb | apb_pready is 1 in test mode
-+test=shaper_cycle | port 2 queue 5 decided 1 cycle late
+none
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
index caec9ee..3be3431 100644
--- a/tb/tropicbird_tsn_runs.svh
+++ b/tb/tropicbird_tsn_runs.svh
@@ -610,17 +610,14 @@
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
