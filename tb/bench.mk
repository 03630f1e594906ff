# TESTBENCH IN VERILATOR
# make -f tb/bench.mk bench       builds and runs every run of tb/runs.txt
# make -f tb/bench.mk bench-build
# BENCH_RTL can point at another list of design files (one path a line).

BENCH_DIR     ?= build/bench
BENCH_PERIOD  ?= 0.8
BENCH_THREADS ?= 4
BENCH_RTL     ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),rtl/tsn_pkg.sv $(filter-out rtl/tsn_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_TB      := tb/port_model.sv tb/tropicbird_tsn_tb.sv
BENCH_MODELS  := $(wildcard tb/models/*.sv)
BENCH_BIN     := $(BENCH_DIR)/obj/Vtropicbird_tsn_tb

.PHONY: bench bench-build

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
	  printf '%-16s %6.2f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" \
	    "$$(grep -h 'BENCH' $(BENCH_DIR)/$$name.log | tail -1)" >> $(BENCH_DIR)/summary.txt; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | sed "s/^/  $$name: /" >> $(BENCH_DIR)/summary.txt; \
	done < tb/runs.txt
	@cat $(BENCH_DIR)/summary.txt
	@! grep -v 'BENCH PASS' $(BENCH_DIR)/summary.txt | grep -qv '^  '
