# FLAT TIMING
# Both levels linked flat from their sign-off runs, each with its own
# extracted parasitics, and timed by scripts/flat_timing.tcl in each mode at
# the slow and fast corners. Every input can be pointed elsewhere on make's
# command line.
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_THREADS ?= 4
FLAT_DIR     ?= $(BUILD)/flat_timing
FLAT_BAD_CASE ?= tests/cases/flat_skew_bad.tcl

FLAT_TOP_NETLIST       ?= $(BUILD)/signoff/tropicbird_tsn-func/layout/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/signoff/tsn_port-func/layout/final.v
FLAT_TOP_SPEF_slow       ?= $(BUILD)/signoff/tropicbird_tsn-func/parasitics/SS.spef
FLAT_TOP_SPEF_fast       ?= $(BUILD)/signoff/tropicbird_tsn-func/parasitics/FF.spef
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/signoff/tsn_port-func/parasitics/SS.spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/signoff/tsn_port-func/parasitics/FF.spef

# $(call flat_timing,MODE,CORNER,FOLDER,CASE): results in FOLDER, the log beside it
flat_timing = rm -rf $(3) $(3).log; FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_CASE=$(4) \
	FLAT_LIB_FILES="$(LIBS_$(2)) $(LAYOUT_LIBS_tsn_port)" FLAT_SDC=constraints/tropicbird_tsn_$(1).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) -log $(3).log scripts/flat_timing.tcl > /dev/null 2>&1

.PHONY: flat-timing flat-timing-summary flat-timing-bad

# $(call flat_step,MODE,CORNER): one run, which counts a failure and goes on
flat_step = echo "== flat timing $(1) $(2)"; runs=$$((runs+1)); \
	$(call flat_timing,$(1),$(2),$(FLAT_DIR)/$(1)_$(2),) \
	  || { grep -E '^(FAIL|Error)' $(FLAT_DIR)/$(1)_$(2).log; failed=$$((failed+1)); };

# One mode at one corner, as flat-timing-func-slow
define flat_run
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	@mkdir -p $(FLAT_DIR)
	@failed=0; runs=0; $$(call flat_step,$(1),$(2)) test $$$$failed -eq 0
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# Every mode and corner runs, whatever an earlier one gave, then the table.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; runs=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_step,$(mode),$(corner)))) \
	$(flat_summary); \
	echo "$$failed of $$runs flat timing runs failed"; \
	test $$failed -eq 0

flat-timing-summary:
	@$(flat_summary)

flat_summary = printf '%-6s %-5s %-7s %9s %9s %9s %8s %8s\n' mode corner result setup_ps hold_ps skew_ps time_s peak_mb; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    file=$(FLAT_DIR)/$${mode}_$$corner/summary.txt; \
	    if [ -f $$file ]; then \
	      awk -F= -v mode=$$mode -v corner=$$corner '{ value[$$1] = $$2 } END { \
	        printf "%-6s %-5s %-7s %9s %9s %9s %8s %8s\n", mode, corner, value["result"], value["setup_slack_ps"], \
	          value["hold_slack_ps"], value["skew_ps"], value["runtime_s"], value["peak_memory_mb"] }' $$file; \
	    else \
	      printf '%-6s %-5s %-7s\n' $$mode $$corner "not run"; \
	    fi; \
	  done; \
	done

# The check must fail on a partition whose clock arrives late, on the skew
# that ends at that partition.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "== flat timing with $(FLAT_BAD_CASE), which must fail"
	@if $(call flat_timing,func,slow,$(FLAT_DIR)/bad,$(FLAT_BAD_CASE)); then \
	  echo "the check passed a partition with a late clock"; exit 1; fi
	@grep -E '^(FAIL|Error)' $(FLAT_DIR)/bad.log || true
	@grep -q '^failures=.*clk_core skew [^;]* to u_port5/' $(FLAT_DIR)/bad/summary.txt \
	  || { echo "the check failed, but not on the skew up to u_port5"; exit 1; }
	@echo "the late partition clock failed on skew, as it must"
