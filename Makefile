LEVELS  := tsn_port tropicbird_tsn
LEVEL   ?=
THREADS ?= 8
SEED    ?= 7
BUILD   ?= build

selected = $(if $(LEVEL),$(LEVEL),$(LEVELS))

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place timing abstract cts early check-floorplan equiv pictures bench lock ci FORCE
FORCE:

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
FLAVORS      := RVT LVT SLVT

# $(call libs_of,FLAVOR,CORNER)
libs_of = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
SLOW_LIBS := $(foreach flavor,$(FLAVORS),$(call libs_of,$(flavor),SS))
LIBS_slow    := $(SLOW_LIBS)
LIBS_typical := $(foreach flavor,$(FLAVORS),$(call libs_of,$(flavor),TT))
LIBS_fast    := $(foreach flavor,$(FLAVORS),$(call libs_of,$(flavor),FF))
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB  := $(LIB_DIR)/fakeram_256x64.lib

# RTL
RTL_LIST  ?= rtl/files.f
RTL_FILES ?= $(if $(wildcard $(RTL_LIST)),$(shell sed -e 's/\#.*//' $(RTL_LIST)),\
               rtl/tsn_pkg.sv $(sort $(filter-out rtl/tsn_pkg.sv,$(wildcard rtl/*.sv))))

# LEVELS
FLOW_SDC_tsn_port       ?= constraints/tsn_port_flow.sdc
FLOW_SDC_tropicbird_tsn ?= constraints/tropicbird_tsn_flow.sdc
VIEW_SDC_tsn_port       ?= constraints/tsn_port_view.sdc
KEEP_tsn_port           := port_sched
# The top keeps its units as modules, so that every cell carries the name of
# the unit that the floorplan places.
KEEP_tropicbird_tsn     := apb_bridge global_regs cfg_dist enq_ingress time_dist quarantine_ctrl \
                           mac_egress shift_clock_ctrl reset_ctrl port_band
BLACKBOX_tropicbird_tsn := tsn_port
RESETS_tsn_port         := rst_n
RESETS_tropicbird_tsn   := rst_core_n rst_apb_n
CLOCKS_tsn_port         := clk
CLOCKS_tropicbird_tsn   := clk_core clk_apb
MACRO_LIBS_tsn_port     := $(SRAM_LIB)

# The top places against the partition's abstract and slow-corner model.
VIEWS := $(BUILD)/tsn_port/views
LAYOUT_LEFS_tsn_port       := $(SRAM_LEF)
LAYOUT_LIBS_tsn_port       := $(SRAM_LIB)
LAYOUT_LEFS_tropicbird_tsn := $(VIEWS)/tsn_port.lef
LAYOUT_LIBS_tropicbird_tsn := $(VIEWS)/tsn_port_slow.lib
LAYOUT_NEEDS_tropicbird_tsn := $(BUILD)/tsn_port/stamps/abstract.done

# $(call layout_env,LEVEL,CORNER): the slow corner unless another is named
layout_env = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SEED=$(SEED) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(LAYOUT_LEFS_$(1))" \
	CORNER=$(or $(2),slow) LIB_FILES="$(LIBS_$(or $(2),slow)) $(LAYOUT_LIBS_$(1))" \
	LIB_FILES_slow="$(LIBS_slow) $(LAYOUT_LIBS_$(1))" LIB_FILES_fast="$(LIBS_fast) $(LAYOUT_LIBS_$(1))" \
	SDC=$(FLOW_SDC_$(1)) VIEW_SDC=$(VIEW_SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth/$(1).v

# PICTURES
# The placed DEF drawn by OpenROAD's viewer without a display.
PICTURE_RESOLUTION_tsn_port       := 0.1
PICTURE_RESOLUTION_tropicbird_tsn := 0.2

define picture
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/runtime
	@chmod 700 $(BUILD)/$(1)/runtime
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(LAYOUT_LEFS_$(1))" PICTURE_DEF=$(2) PICTURE_OUT=$(3) \
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/$(1)/runtime) \
	openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 && test -s $(3) \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

include tools/tools.mk
-include tools/sim.mk
-include tb/bench.mk

# STAMPS
# A stage runs again only when the hash of its inputs and settings changes,
# whatever the dates of the files.
define hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) 2>&1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,LEVEL,STAGE,INPUT FILES,UPSTREAM STAMPS)
define stage
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $(4)
	$$(call hash,$(3) flow/setup.tcl flow/$(1).tcl flow/$(2).tcl $(LAYOUT_SETTINGS),$(SEED) $(THREADS) $(PLATFORM_DIR))

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).hash
	@echo "== $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call layout,$(1),flow/$(2).tcl)
	@touch $$@
endef

define level
$(BUILD)/$(1)/stamps/synth.hash: FORCE
	$$(call hash,$(RTL_FILES) $(FLOW_SDC_$(1)) tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SLOW_LIBS) $(MACRO_LIBS_$(1)) $(KEEP_$(1)) $(BLACKBOX_$(1)))

$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.hash
	@echo "== $(1) synth"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call synthesize,$(1))
	@scripts/cell_report.sh $(BUILD)/$(1)/reports/synth_cell_counts.txt > $(BUILD)/$(1)/reports/synth_cells.txt
	@cat $(BUILD)/$(1)/reports/synth_cells.txt
	@touch $$@

$(call stage,$(1),floorplan,$(BUILD)/$(1)/synth/$(1).v $(FLOW_SDC_$(1)) $(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1)),$(BUILD)/$(1)/stamps/synth.done $(LAYOUT_NEEDS_$(1)))
$(call stage,$(1),pdn,$(BUILD)/$(1)/1_floorplan.odb,$(BUILD)/$(1)/stamps/floorplan.done)
$(call stage,$(1),scan_swap,$(BUILD)/$(1)/2_pdn.odb,$(BUILD)/$(1)/stamps/pdn.done)
$(call stage,$(1),place,$(BUILD)/$(1)/3_scan.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/scan_swap.done)
$(call stage,$(1),report_timing,$(BUILD)/$(1)/4_place.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/place.done)

$(BUILD)/$(1)/reports/$(1)_place.png: $(BUILD)/$(1)/stamps/place.done scripts/picture.tcl
	@echo "== $(1) picture"
	$$(call picture,$(1),$(BUILD)/$(1)/4_place.def,$$@)
endef

$(foreach lvl,$(LEVELS),$(eval $(call level,$(lvl))))

define newline


endef

# CLOCK TREE
# The partition's tree and the repair behind it, after placement. Not in CI yet.
$(eval $(call stage,tsn_port,cts,$(BUILD)/tsn_port/4_place.odb $(FLOW_SDC_tsn_port),$(BUILD)/tsn_port/stamps/place.done))

# PARTITION VIEWS
# The abstract, and a timing model for each corner, each written in a session
# that has that corner's libraries alone.
VIEW_CORNERS := slow typical fast

$(BUILD)/tsn_port/stamps/abstract.hash: FORCE $(BUILD)/tsn_port/stamps/place.done
	$(call hash,$(BUILD)/tsn_port/4_place.odb $(FLOW_SDC_tsn_port) $(VIEW_SDC_tsn_port) flow/setup.tcl flow/tsn_port.tcl flow/abstract.tcl $(LAYOUT_SETTINGS),$(VIEW_CORNERS) $(PLATFORM_DIR))

$(BUILD)/tsn_port/stamps/abstract.done: $(BUILD)/tsn_port/stamps/abstract.hash
	@echo "== tsn_port abstract"
	$(foreach corner,$(VIEW_CORNERS),$(call layout,tsn_port,flow/abstract.tcl,$(corner))$(newline))
	@touch $@

# TARGETS
stamps = $(foreach lvl,$(selected),$(BUILD)/$(lvl)/stamps/$(1).done)

all: place check-floorplan equiv
synth:     $(call stamps,synth)
floorplan: $(call stamps,floorplan)
pdn:       $(call stamps,pdn)
scan:      $(call stamps,scan_swap)
place:     $(call stamps,place) $(call stamps,report_timing) $(BUILD)/tsn_port/stamps/abstract.done
timing:    $(call stamps,report_timing)
abstract:  $(BUILD)/tsn_port/stamps/abstract.done
cts:       $(BUILD)/tsn_port/stamps/cts.done
pictures:  $(foreach lvl,$(selected),$(BUILD)/$(lvl)/reports/$(lvl)_place.png)

# Sign-off's early checks read each level's placed DEF.
early: $(foreach lvl,$(selected),early-$(lvl))
early-%: $(BUILD)/%/stamps/place.done
	signoff run signoff/$*.toml --early $(BUILD)/$*/4_place.def

# The check must pass on each placed level, and fail on a known bad partition.
check-floorplan: $(foreach lvl,$(selected),check-floorplan-$(lvl))
check-floorplan-%: $(BUILD)/%/stamps/place.done
	@$(call check_layout,$*,scripts/check_floorplan.tcl,)
	@if [ $* = tsn_port ]; then \
	  echo "== check on tests/cases/bad_partition.tcl, which must fail"; \
	  if $(call check_layout,$*,scripts/check_floorplan.tcl,tests/cases/bad_partition.tcl) > $(BUILD)/$*/logs/check_bad.log 2>&1; then \
	    echo "the check passed a bad floorplan"; exit 1; \
	  else grep FAIL $(BUILD)/$*/logs/check_bad.log; echo "the bad floorplan failed, as it must"; fi; \
	fi

equiv: $(foreach lvl,$(selected),equiv-$(lvl))
equiv-%: $(BUILD)/%/stamps/place.done
	$(call prove,$*,$(BUILD)/$*/4_place.v)

lock:
	signoff lock

# The testbench's own make include defines bench.
ifeq ($(wildcard tb/bench.mk),)
bench:
	@echo "bench: tb/bench.mk is missing"; exit 1
endif

# CI
CI_STEPS := lock $(foreach lvl,$(LEVELS),signoff-$(lvl)) place early check-floorplan equiv

signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step LEVEL=; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
