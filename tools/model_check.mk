ifndef MODEL_CHECK_MK
MODEL_CHECK_MK := $(lastword $(MAKEFILE_LIST))

# MODEL CHECK
# Each level's boundary paths timed twice at every corner, once through the
# routed netlist with sign-off's parasitics and once through the level's
# timing model in a wrapper with the same ports, under the same constraints.
# The top's layout is timed with the partition's model of the same mode and
# corner. Needs tools/views.mk, whose rules write the models and the
# libraries that they are timed with.
MODEL_CHECK_DIR       ?= $(BUILD)/model_check
MODEL_CHECK_THREADS   ?= 4
MODEL_CHECK_SIGNOFF   ?= $(BUILD)/signoff
MODEL_CHECK_CORNERS   := slow typical fast
# The top's shift constraints put the group clocks on gates inside it, which
# its model does not hold, so the top is checked in func alone.
MODEL_CHECK_RUNS      := tropicbird_tsn/func tsn_port/func tsn_port/shift
MODEL_CHECK_STALE_DB  ?= $(BUILD)/tropicbird_tsn/5_cts.odb

# The difference allowed between the model's slack and the layout's, in ps,
# for setup and hold at every corner. The model tabulates each arc at a few
# input slews and loads, and the wrapper's drivers and loads fall between
# them, where interpolation is good to about 1% of a 500 ps arc (5 ps). The
# model's clock pin also carries one lumped capacitance instead of the tree's
# root net, which moves the clock driver's delay by a few ps.
MODEL_CHECK_TOLERANCE ?= 10

model_check_extraction_slow    := SS
model_check_extraction_typical := TT
model_check_extraction_fast    := FF

# $(call model_check_libs,LEVEL,MODE,CORNER): the cells as the models were
# written with, and the macros of the level
model_check_macros_tsn_port       = $(SRAM_LIB)
model_check_macros_tropicbird_tsn = $(VIEW_DIR)/tsn_port/tsn_port_$(2)_$(3).lib
model_check_libs = $(call view_cell_libs,$(3)) $(call model_check_macros_$(1),$(1),$(2),$(3))

model_check_netlist = $(MODEL_CHECK_SIGNOFF)/$(1)-func/layout/final.v
model_check_spef    = $(MODEL_CHECK_SIGNOFF)/$(1)-func/parasitics/$(model_check_extraction_$(2)).spef
model_check_model   = $(VIEW_DIR)/$(1)/$(1)_$(2)_$(3).lib

# $(call model_check_session,LEVEL,MODE,CORNER,VIEW,MODEL,FOLDER): one session, log beside FOLDER
model_check_session = { rm -rf $(6) $(6).log; mkdir -p $(6); \
	MODEL_CHECK_LEVEL=$(1) MODEL_CHECK_MODE=$(2) MODEL_CHECK_CORNER=$(3) MODEL_CHECK_VIEW=$(4) \
	MODEL_CHECK_LIBS="$(call model_check_libs,$(1),$(2),$(3))" MODEL_CHECK_WRAPPER=$(MODEL_CHECK_DIR)/$(1)_wrapper.v \
	MODEL_CHECK_NETLIST=$(call model_check_netlist,$(1)) MODEL_CHECK_SPEF=$(call model_check_spef,$(1),$(3)) \
	MODEL_CHECK_MODEL=$(5) MODEL_CHECK_SDC=constraints/$(1)_$(2).sdc MODEL_CHECK_TOLERANCE=$(MODEL_CHECK_TOLERANCE) \
	MODEL_CHECK_LAYOUT_SLACKS=$(if $(filter model,$(4)),$(dir $(6))layout/slacks.tsv) MODEL_CHECK_OUT=$(6) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(MODEL_CHECK_THREADS) -log $(6).log scripts/model_check.tcl > /dev/null 2>&1; }

# $(call model_check_pair,LEVEL,MODE,CORNER,MODEL,FOLDER): the layout, then the model against it
model_check_pair = $(call model_check_session,$(1),$(2),$(3),layout,,$(5)/layout) \
	&& $(call model_check_session,$(1),$(2),$(3),model,$(4),$(5)/model)

# $(call model_check_step,LEVEL,MODE,CORNER): one pair in the loop, which counts a failure and goes on
model_check_step = echo "== model check $(1) $(2) $(3)"; runs=$$((runs+1)); \
	$(call model_check_pair,$(1),$(2),$(3),$(call model_check_model,$(1),$(2),$(3)),$(MODEL_CHECK_DIR)/$(1)_$(2)_$(3)) \
	  || { grep -hE '^(FAIL|Error|\[ERROR)' $(MODEL_CHECK_DIR)/$(1)_$(2)_$(3)/*.log | head -20; failed=$$((failed+1)); };

model_check_inputs = $(foreach run,$(MODEL_CHECK_RUNS),$(foreach corner,$(MODEL_CHECK_CORNERS), \
	$(call model_check_model,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(corner)) \
	$(call model_check_libs,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(corner))))

$(MODEL_CHECK_DIR)/%_wrapper.v: $(MODEL_CHECK_SIGNOFF)/%-func/layout/final.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	@python3 scripts/model_wrapper.py $< $* $@

.PHONY: model-check model-check-summary model-check-stale

# Every level, mode and corner runs, whatever an earlier one gave, then one
# summary a corner.
model-check: $(sort $(model_check_inputs)) $(foreach level,$(LEVELS),$(MODEL_CHECK_DIR)/$(level)_wrapper.v)
	@failed=0; runs=0; \
	$(foreach run,$(MODEL_CHECK_RUNS),$(foreach corner,$(MODEL_CHECK_CORNERS),\
	  $(call model_check_step,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(corner)))) \
	$(model_check_summary); \
	echo "$$failed of $$runs model checks failed"; \
	test $$failed -eq 0

model-check-summary:
	@$(model_check_summary)

model_check_summary = for corner in $(MODEL_CHECK_CORNERS); do \
	  file=$(MODEL_CHECK_DIR)/summary_$$corner.txt; \
	  : > $$file; \
	  for run in $(MODEL_CHECK_RUNS); do \
	    level=$$(dirname $$run); mode=$$(basename $$run); folder=$(MODEL_CHECK_DIR)/$${level}_$${mode}_$$corner; \
	    if [ -f $$folder/model/report.txt ]; then \
	      result=$$(sed -n 's/^result=//p' $$folder/model/summary.txt); \
	      { echo "$$(echo $$result | tr a-z A-Z): $$(head -1 $$folder/model/report.txt)"; tail -n +2 $$folder/model/report.txt; echo; } >> $$file; \
	    else \
	      echo "FAIL: $$level $$mode $$corner not compared (see $$folder)" >> $$file; echo >> $$file; \
	    fi; \
	  done; \
	done; \
	printf '%-15s %-6s %-8s %-6s %10s %8s\n' level mode corner result worst_ps time_s; \
	for run in $(MODEL_CHECK_RUNS); do \
	  for corner in $(MODEL_CHECK_CORNERS); do \
	    level=$$(dirname $$run); mode=$$(basename $$run); folder=$(MODEL_CHECK_DIR)/$${level}_$${mode}_$$corner; \
	    if [ -f $$folder/model/summary.txt ]; then \
	      awk -F= -v level=$$level -v mode=$$mode -v corner=$$corner -v layout=$$(sed -n 's/^runtime_s=//p' $$folder/layout/summary.txt) \
	        '{ value[$$1] = $$2 } END { printf "%-15s %-6s %-8s %-6s %10s %8.1f\n", level, mode, corner, value["result"], \
	          value["worst_difference_ps"], value["runtime_s"] + layout }' $$folder/model/summary.txt; \
	    else \
	      printf '%-15s %-6s %-8s %-6s\n' $$level $$mode $$corner "not run"; \
	    fi; \
	  done; \
	done

# A top model written from the database before routing and the ECO, with the
# placement's wire estimate, must fail against the routed layout, and on a
# difference over the tolerance rather than on a check that could not run.
model_check_stale_model = $(MODEL_CHECK_DIR)/stale/tropicbird_tsn_func_slow.lib

model-check-stale: $(MODEL_CHECK_STALE_DB) $(call model_check_libs,tropicbird_tsn,func,slow) $(MODEL_CHECK_DIR)/tropicbird_tsn_wrapper.v
	@mkdir -p $(MODEL_CHECK_DIR)/stale
	@echo "== stale top model from $(MODEL_CHECK_STALE_DB)"
	@rm -f $(model_check_stale_model); \
	VIEW_DB=$(MODEL_CHECK_STALE_DB) VIEW_SPEF= VIEW_ESTIMATE=1 VIEW_MODE=func VIEW_CORNER=slow \
	VIEW_LIBS="$(call model_check_libs,tropicbird_tsn,func,slow)" VIEW_OUT=$(model_check_stale_model) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(MODEL_CHECK_THREADS) -log $(model_check_stale_model).log flow/views.tcl > /dev/null 2>&1 \
	  && test -s $(model_check_stale_model) || { tail -20 $(model_check_stale_model).log; exit 1; }
	@echo "== model check on the stale model, which must fail"
	@if $(call model_check_pair,tropicbird_tsn,func,slow,$(model_check_stale_model),$(MODEL_CHECK_DIR)/stale/check); then \
	  echo "the check passed a stale model"; exit 1; fi
	@test -f $(MODEL_CHECK_DIR)/stale/check/model/report.txt || { echo "the check did not reach the comparison"; exit 1; }
	@cat $(MODEL_CHECK_DIR)/stale/check/model/report.txt
	@grep '^failures=' $(MODEL_CHECK_DIR)/stale/check/*/summary.txt | grep -E 'missing input|link|no mean|parasitics|not found|no port group' \
	  && { echo "the check failed, but not on the model's slack"; exit 1; } || true
	@grep -q '^failures=.* ps against $(MODEL_CHECK_TOLERANCE)' $(MODEL_CHECK_DIR)/stale/check/model/summary.txt \
	  || { echo "the check failed, but on no difference over the tolerance"; exit 1; }
	@echo "the stale model failed on its slack differences, as it must"

endif
