# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

SYNTH_EFFORT     ?= high
SYNTH_LEAK_PRICE ?= 0.3
EQUIV_WALL_S     ?= 1800
SIGNOFF_HOME     ?= /opt/signoff

tool_versions = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1); $(shell $(LAYOUT_TOOL) --version 2>/dev/null | tail -1)

# SYNTHESIS
# $(call synthesize,LEVEL[,FOLDER,FILES]): netlist, stages and hints under
# FOLDER/LEVEL/synth (build/LEVEL/synth from the RTL by default)
define synthesize
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=$(or $(2),$(BUILD))/$(1)/synth \
	SYNTH_REPORTS=$(or $(2),$(BUILD))/$(1)/reports \
	SYNTH_FILES="$(or $(3),$(RTL_FILES))" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" \
	SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
	SYNTH_KEEP="$(KEEP_$(1))" \
	SYNTH_RESETS="$(RESETS_$(1))" \
	SYNTH_SDC=$(FLOW_SDC_$(1)) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(or $(2),$(BUILD))/$(1)/logs/synth.run.json tools/synth.tcl \
	  > $(or $(2),$(BUILD))/$(1)/logs/synth.log 2>&1 || { tail -20 $(or $(2),$(BUILD))/$(1)/logs/synth.log; exit 1; }
endef

# LAYOUT
# $(call layout,LEVEL,STAGE,CORNER): runs flow/STAGE.tcl, or any script given
# as STAGE, with the libraries of CORNER (slow if none is given)
LAYOUT_SETTINGS := tools/layout_settings.tcl

define layout
	@$(call layout_env,$(1),$(3)) LEVEL=$(1) STAGE=$(notdir $(basename $(2))) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) \
	  -log $(BUILD)/$(1)/logs/$(notdir $(basename $(2)))$(if $(3),_$(3)).log $(2) \
	  > /dev/null 2>&1 || { status=$$?; tail -30 $(BUILD)/$(1)/logs/$(notdir $(basename $(2)))$(if $(3),_$(3)).log; \
	  echo "$(LAYOUT_TOOL) $(notdir $(2)) on $(1) ended with status $$status; free space of $(BUILD):"; df -h $(BUILD)/ | tail -1; exit 1; }
endef

# EQUIVALENCE
# $(call prove,LEVEL,NETLIST[,FOLDER,FILES,HINTS]): the netlist against the
# RTL, in FOLDER/LEVEL/equiv (build by default), with the stages of the
# syntheses in the folders HINTS (FOLDER by default) as hints
define prove
	@EQ_TOP=$(1) EQ_NETLIST=$(2) EQ_DIR=$(or $(3),$(BUILD))/$(1)/equiv \
	EQ_FILES="$(or $(4),$(RTL_FILES))" EQ_LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" \
	EQ_BLACKBOX="$(BLACKBOX_$(1))" EQ_CLOCKS="$(CLOCKS_$(1))" \
	EQ_STAGES="$(foreach folder,$(or $(5),$(3),$(BUILD)),$(folder)/$(1)/synth/stages)" EQ_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS) \
	tools/eqcheck.sh
endef

# LAYOUT CHECKS
# $(call check_layout,LEVEL,SCRIPT,CHANGES): a check script on the placed design,
# after the changes of a test case, if one is given
check_layout = $(call layout_env,$(1)) LEVEL=$(1) CHECK_CHANGES=$(3) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2)
