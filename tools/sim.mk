# TESTBENCH IN POPPY
# make -f tools/sim.mk sim          every run of tb/runs.txt, four-state
# make -f tools/sim.mk sim-random   the reset run from a random two-state start of the design
# Logs and the summary go to build/sim/.

SIM_TOOL    := poppy
SIM_DIR     ?= build/sim
SIM_PERIOD  ?= 0.8
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_RTL     ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),rtl/tsn_pkg.sv $(filter-out rtl/tsn_pkg.sv,$(wildcard rtl/*.sv)))
SIM_TB      := tb/port_model.sv tb/tropicbird_tsn_tb.sv
SIM_MODELS  := $(wildcard tb/models/*.sv)
SIM_LIST    := $(SIM_DIR)/files.f

.PHONY: sim sim-random

$(SIM_LIST): $(SIM_RTL) $(SIM_TB) tb/tropicbird_tsn_runs.svh $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps -Itb $(SIM_RTL) $(SIM_TB) $(SIM_MODELS) > $@

# $(call sim_run,NAME,PLUSARGS,EXTRA OPTIONS)
define sim_run
	start=$$(date +%s.%N); \
	$(SIM_TOOL) sim -f $(SIM_LIST) --top tropicbird_tsn_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) $(3) \
	  $(2) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	printf '%-20s %8.1f s  exit %d  %s\n' "$(1)" "$$(echo "$$end - $$start" | bc)" $$status \
	  "$$(grep -h 'BENCH' $(SIM_DIR)/$(1).log | tail -1)" >> $(SIM_DIR)/summary.txt
endef

sim: $(SIM_LIST)
	@rm -f $(SIM_DIR)/summary.txt
	@while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(call sim_run,$$name,$$args,); \
	done < tb/runs.txt
	@cat $(SIM_DIR)/summary.txt
	@! grep -v 'exit 0 *BENCH PASS' $(SIM_DIR)/summary.txt | grep -q .

sim-random: $(SIM_LIST)
	@rm -f $(SIM_DIR)/summary.txt
	@$(call sim_run,test=resets.random,+test=resets,--two-state=random:$(SIM_SEED) --two-state-module tropicbird_tsn)
	@cat $(SIM_DIR)/summary.txt
	@! grep -v 'exit 0 *BENCH PASS' $(SIM_DIR)/summary.txt | grep -q .
