# FOUR-STATE CHECK AFTER RESET
RESET_X_TOOL    := poppy
RESET_X_DIR     ?= build/reset_x
RESET_X_SEED    ?= 1
RESET_X_THREADS ?= 4
RESET_X_CASES   ?= min core_long apb_long test test_start
RESET_X_RTL     ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's/\#.*//' rtl/files.f),rtl/tsn_pkg.sv $(filter-out rtl/tsn_pkg.sv,$(wildcard rtl/*.sv)))
RESET_X_MODELS  := $(wildcard tb/models/*.sv)
RESET_X_LIST    := $(RESET_X_DIR)/files.f

.PHONY: reset-x reset-x-bad

$(RESET_X_LIST): $(RESET_X_RTL) $(RESET_X_MODELS)
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' --timescale 1ns/1ps $(RESET_X_RTL) $(RESET_X_MODELS) > $@

# $(call reset_x_run,NAME,BENCH,TOP,PLUSARGS,SUMMARY): one line of the summary
# with the wall time, the exit status and the bench's verdict
define reset_x_run
	start=$$(date +%s.%N); \
	$(RESET_X_TOOL) sim -f $(RESET_X_LIST) $(2) --top $(3) --seed $(RESET_X_SEED) --threads $(RESET_X_THREADS) \
	  $(4) > $(RESET_X_DIR)/$(1).log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	printf '%-18s %6.2f s  exit %d  %s\n' "$(1)" "$$(echo "$$end - $$start" | bc)" $$status \
	  "$$(grep -h '^RESET-X \(PASS\|FAIL\)' $(RESET_X_DIR)/$(1).log | tail -1)" >> $(RESET_X_DIR)/$(5)
endef

reset-x: $(RESET_X_LIST)
	@rm -f $(RESET_X_DIR)/summary.txt
	@for name in $(RESET_X_CASES); do \
	  $(call reset_x_run,$$name,tb/reset_x_tb.sv,reset_x_tb,+case=$$name,summary.txt); \
	done
	@$(call reset_x_run,partition,tb/reset_x_port_tb.sv,reset_x_port_tb,,summary.txt)
	@cat $(RESET_X_DIR)/summary.txt
	@! grep -v 'exit 0  RESET-X PASS' $(RESET_X_DIR)/summary.txt | grep -q .

# Without rst_core_n (rst_n in the partition) the control outputs stay unknown,
# so each run passes here only if the bench reported the unknown output and
# the simulator exited with an error.
reset-x-bad: $(RESET_X_LIST)
	@rm -f $(RESET_X_DIR)/summary_bad.txt
	@$(call reset_x_run,bad_core,tb/reset_x_tb.sv,reset_x_tb,+case=min +no_reset=core,summary_bad.txt)
	@$(call reset_x_run,bad_partition,tb/reset_x_port_tb.sv,reset_x_port_tb,+no_reset=port,summary_bad.txt)
	@cat $(RESET_X_DIR)/summary_bad.txt
	@if grep -v 'exit [1-9][0-9]*  RESET-X FAIL' $(RESET_X_DIR)/summary_bad.txt | grep -q .; then \
	  echo "reset-x-bad: a run without its reset was not reported unknown"; exit 1; \
	else echo "reset-x-bad: every run without its reset failed, as it must"; fi
