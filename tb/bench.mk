# TESTBENCH IN VERILATOR
# make -f tb/bench.mk bench       builds and runs every run of tb/runs.txt
# make -f tb/bench.mk bench-build
# make -f tb/bench.mk bench-misses builds and runs every listed miss of tb/misses.txt
# BENCH_RTL can point at another list of design files (one path a line).

BENCH_DIR     ?= build/bench
BENCH_PERIOD  ?= 0.8
BENCH_THREADS ?= 4
BENCH_RTL     ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),rtl/tsn_pkg.sv $(filter-out rtl/tsn_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_TB      := tb/port_model.sv tb/tropicbird_tsn_tb.sv
BENCH_MODELS  := $(wildcard tb/models/*.sv)
BENCH_BIN     := $(BENCH_DIR)/obj/Vtropicbird_tsn_tb

.PHONY: bench bench-build bench-misses

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) tb/tropicbird_tsn_runs.svh $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -Itb -j $(BENCH_THREADS) --top-module tropicbird_tsn_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

# Each run's log is build/bench/NAME.log. The summary gives its verdict and wall time,
# and the simulator's own closing report is left out of it.
bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/summary.txt
	@while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-18s %6.2f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" \
	    "$$(grep -h 'BENCH' $(BENCH_DIR)/$$name.log | tail -1)" >> $(BENCH_DIR)/summary.txt; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | sed "s/^/  $$name: /" >> $(BENCH_DIR)/summary.txt; \
	done < tb/runs.txt
	@cat $(BENCH_DIR)/summary.txt
	@! grep -v 'BENCH PASS' $(BENCH_DIR)/summary.txt | grep -qv '^  '

# LISTED MISSES
# Each line of BENCH_MISSES is a run's plusargs, " | ", and text that its failure
# lines must hold. A miss holds while the run ends with BENCH FAIL and every
# failure line holds that text. A pass, a time-out, a crash, a run without a
# verdict or a failure of another kind fails the target, as the list is then wrong.
# With no miss the list holds the single line "none". A missing list, one with
# no line, "none" beside other lines, and a line that is not "none" and not
# plusargs with expected text all fail the target, so that a lost or emptied
# list never passes. Blank lines and lines that begin with # are skipped.
BENCH_MISSES ?= tb/misses.txt

bench-misses: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/misses
	@: > $(BENCH_DIR)/misses/summary.txt
	@if [ ! -f $(BENCH_MISSES) ]; then \
	  echo "MISSES FAIL: $(BENCH_MISSES) does not exist" | tee -a $(BENCH_DIR)/misses/summary.txt; \
	  exit 1; \
	fi; \
	entries=$$(grep -cv -e '^[[:space:]]*$$' -e '^#' $(BENCH_MISSES)); \
	nones=$$(grep -cx 'none' $(BENCH_MISSES)); \
	if [ $$entries -eq 0 ]; then \
	  echo "MISSES FAIL: $(BENCH_MISSES) lists no miss and does not say none" | tee -a $(BENCH_DIR)/misses/summary.txt; \
	  exit 1; \
	elif [ $$nones -gt 0 ] && [ $$entries -ne 1 ]; then \
	  echo "MISSES FAIL: $(BENCH_MISSES) says none but holds other lines as well" | tee -a $(BENCH_DIR)/misses/summary.txt; \
	  exit 1; \
	elif [ $$nones -eq 1 ]; then \
	  echo "MISSES PASS: no listed miss, $(BENCH_MISSES) says none" | tee -a $(BENCH_DIR)/misses/summary.txt; \
	  exit 0; \
	fi; \
	while IFS= read -r line || [ -n "$$line" ]; do \
	  case "$$line" in ''|'#'*) continue ;; esac; \
	  case "$$line" in *[![:space:]]*) ;; *) continue ;; esac; \
	  args=$${line%% | *}; expect=$${line#* | }; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/^test=//'); \
	  if [ "$$line" = "$$args" ]; then \
	    echo "MISS $$line: FAIL, the line has no ' | ' and no expected text" >> $(BENCH_DIR)/misses/summary.txt; \
	    continue; \
	  fi; \
	  if ! echo "$$args" | grep -qE '^\+[A-Za-z_][A-Za-z0-9_]*(=[^ ]*)?( \+[A-Za-z_][A-Za-z0-9_]*(=[^ ]*)?)*$$'; then \
	    echo "MISS $$args: FAIL, the line does not begin with plusargs" >> $(BENCH_DIR)/misses/summary.txt; \
	    continue; \
	  fi; \
	  if [ -z "$$(echo "$$expect" | tr -d '[:space:]')" ]; then \
	    echo "MISS $$name: FAIL, the expected text is empty" >> $(BENCH_DIR)/misses/summary.txt; \
	    continue; \
	  fi; \
	  log=$(BENCH_DIR)/misses/$$name.log; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  failures=$$(grep -E '^BENCH FAIL [0-9.]+ ns cycle [0-9]+: ' $$log | sed 's/^BENCH FAIL [0-9.]* ns cycle [0-9]*: //'); \
	  first=$$(echo "$$failures" | head -1); \
	  other=$$(echo "$$failures" | grep -vF -- "$$expect" | head -1); \
	  if [ $$status -ne 0 ]; then \
	    echo "MISS $$name: FAIL, the run ended with exit status $$status: $$(tail -1 $$log)"; \
	  elif grep -q '^BENCH FAIL watchdog' $$log; then \
	    echo "MISS $$name: FAIL, timed out: $$(grep -m1 '^BENCH FAIL watchdog' $$log)"; \
	  elif [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "MISS $$name: FAIL, the run passes, so the miss is fixed and must come off the list"; \
	  elif [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "MISS $$name: FAIL, the run ended without a verdict line"; \
	  elif [ -z "$$first" ]; then \
	    echo "MISS $$name: FAIL, the run failed with no failure line"; \
	  elif [ -n "$$other" ]; then \
	    echo "MISS $$name: FAIL, the run fails for another reason: $$other (listed: $$expect)"; \
	  else \
	    echo "MISS $$name: still fails as listed: $$first"; \
	  fi >> $(BENCH_DIR)/misses/summary.txt; \
	done < $(BENCH_MISSES); \
	cat $(BENCH_DIR)/misses/summary.txt; \
	listed=$$(grep -c '^MISS ' $(BENCH_DIR)/misses/summary.txt); \
	held=$$(grep -c 'still fails as listed' $(BENCH_DIR)/misses/summary.txt); \
	if [ $$listed -gt 0 ] && [ $$listed -eq $$held ]; then \
	  echo "MISSES PASS: all $$listed listed misses fail as listed"; \
	else \
	  echo "MISSES FAIL: $$held of $$listed listed misses fail as listed"; false; \
	fi
