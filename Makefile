LEVELS  := tsn_port tropicbird_tsn
LEVEL   ?=
THREADS ?= 8
SEED    ?= 7
BUILD   ?= build

selected = $(if $(LEVEL),$(LEVEL),$(LEVELS))

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place timing abstract cts groute route gds early check-floorplan equiv pictures bench lock ci FORCE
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
LAYOUT_LIBS_tropicbird_tsn_typical := $(VIEWS)/tsn_port_typical.lib
LAYOUT_LIBS_tropicbird_tsn_fast    := $(VIEWS)/tsn_port_fast.lib
LAYOUT_NEEDS_tropicbird_tsn := $(BUILD)/tsn_port/stamps/abstract.done
GDS_NEEDS_tropicbird_tsn    := $(BUILD)/tsn_port/stamps/gds.done

# The last layout stage of each level: the partition's routed ECO, and the
# top's port path trim after its routed ECO.
FINAL_tsn_port          := eco
FINAL_tropicbird_tsn    := trim
FINAL_DB_tsn_port       := 8_eco
FINAL_DB_tropicbird_tsn := 9_trim

# $(call layout_libs,LEVEL,CORNER): a partition's view of that corner, where
# the level has one. A session with both corners loaded would otherwise time
# the fast corner with the partition's slow clock-to-output.
layout_libs = $(or $(LAYOUT_LIBS_$(1)_$(2)),$(LAYOUT_LIBS_$(1)))

# $(call layout_env,LEVEL,CORNER): the slow corner unless another is named
layout_env = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SEED=$(SEED) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(LAYOUT_LEFS_$(1))" \
	CORNER=$(or $(2),slow) LIB_FILES="$(LIBS_$(or $(2),slow)) $(call layout_libs,$(1),$(or $(2),slow))" \
	LIB_FILES_slow="$(LIBS_slow) $(call layout_libs,$(1),slow)" LIB_FILES_fast="$(LIBS_fast) $(call layout_libs,$(1),fast)" \
	SDC=$(FLOW_SDC_$(1)) VIEW_SDC=$(VIEW_SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth/$(1).v FINAL_DB=$(FINAL_DB_$(1))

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
include tools/flat_timing.mk
include tools/xcheck.mk
-include tools/sim.mk
-include tools/views.mk
-include tools/model_check.mk
-include scripts/scan_map.mk
-include scripts/bumps.mk
BENCH_THREADS ?= $(THREADS)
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

$(call stage,$(1),floorplan,$(BUILD)/$(1)/synth/$(1).v $(FLOW_SDC_$(1)) $(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1)) $(LAYOUT_LIBS_$(1)_typical) $(LAYOUT_LIBS_$(1)_fast),$(BUILD)/$(1)/stamps/synth.done $(LAYOUT_NEEDS_$(1)))
$(call stage,$(1),pdn,$(BUILD)/$(1)/1_floorplan.odb,$(BUILD)/$(1)/stamps/floorplan.done)
$(call stage,$(1),scan_swap,$(BUILD)/$(1)/2_pdn.odb,$(BUILD)/$(1)/stamps/pdn.done)
$(call stage,$(1),place,$(BUILD)/$(1)/3_scan.odb $(FLOW_SDC_$(1)) flow/scan_stitch.tcl,$(BUILD)/$(1)/stamps/scan_swap.done)
$(call stage,$(1),report_timing,$(BUILD)/$(1)/4_place.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/place.done)

$(BUILD)/$(1)/reports/$(1)_place.png: $(BUILD)/$(1)/stamps/place.done scripts/picture.tcl
	@echo "== $(1) picture"
	$$(call picture,$(1),$(BUILD)/$(1)/4_place.def,$$@)

$(BUILD)/$(1)/reports/$(1)_routed.png: $(BUILD)/$(1)/final.def scripts/picture.tcl
	@echo "== $(1) routed picture"
	$$(call picture,$(1),$(BUILD)/$(1)/final.def,$$@)
endef

$(foreach lvl,$(LEVELS),$(eval $(call level,$(lvl))))

define newline


endef

# CLOCK TREE AND ROUTING
# The tree with the repair behind it, global routing with repair, then detailed
# routing, fill and the final DEF and netlist. Not in CI yet.
define routing
$(call stage,$(1),cts,$(BUILD)/$(1)/4_place.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/place.done)
$(call stage,$(1),groute,$(BUILD)/$(1)/5_cts.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/cts.done)
$(call stage,$(1),route,$(BUILD)/$(1)/6_groute.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/groute.done)
$(call stage,$(1),eco,$(BUILD)/$(1)/7_route.odb $(FLOW_SDC_$(1)),$(BUILD)/$(1)/stamps/route.done)

$(BUILD)/$(1)/stamps/report_route.hash: FORCE $(BUILD)/$(1)/stamps/$(FINAL_$(1)).done
	$$(call hash,$(BUILD)/$(1)/$(FINAL_DB_$(1)).odb $(FLOW_SDC_$(1)) flow/setup.tcl flow/$(1).tcl flow/report_route.tcl $(LAYOUT_SETTINGS),$(PLATFORM_DIR))

$(BUILD)/$(1)/stamps/report_route.done: $(BUILD)/$(1)/stamps/report_route.hash
	@echo "== $(1) routed timing"
	$$(call layout,$(1),flow/report_route.tcl,slow)
	$$(call layout,$(1),flow/report_route.tcl,fast)
	@cat $(BUILD)/$(1)/reports/route_timing_slow.txt $(BUILD)/$(1)/reports/route_timing_fast.txt
	@touch $$@

$(BUILD)/$(1)/stamps/gds.hash: FORCE $(BUILD)/$(1)/stamps/$(FINAL_$(1)).done $(GDS_NEEDS_$(1))
	$$(call hash,$(BUILD)/$(1)/final.def scripts/def2gds.py $$(GDS_CELLS_$(1)),$(PLATFORM_DIR))

$(BUILD)/$(1)/stamps/gds.done: $(BUILD)/$(1)/stamps/gds.hash
	@echo "== $(1) gds"
	$$(call stream,$(1))
	@touch $$@
endef

$(foreach lvl,$(LEVELS),$(eval $(call routing,$(lvl))))

# PORT PATH TRIM
# The top's port paths take faster flavors on the routed layout, in a stage
# of its own, which writes the top's final DEF and netlist again.
$(eval $(call stage,tropicbird_tsn,trim,$(BUILD)/tropicbird_tsn/8_eco.odb $(FLOW_SDC_tropicbird_tsn),$(BUILD)/tropicbird_tsn/stamps/eco.done))

# GDS
# The routed DEF and the kit's cell layouts merged by KLayout, with the
# platform's layer map. Cells stay instances.
GDS_CELLS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_CELLS_tropicbird_tsn := $(BUILD)/tsn_port/final.gds

define stream
	@DEF2GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF2GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(LAYOUT_LEFS_$(1))" \
	DEF2GDS_DEF=$(BUILD)/$(1)/final.def DEF2GDS_CELLS="$(GDS_CELLS) $(GDS_CELLS_$(1))" DEF2GDS_TOP=$(1) \
	DEF2GDS_EMPTY='fakeram.*' DEF2GDS_OUT=$(BUILD)/$(1)/final.gds \
	$(PYTHON_EXE) scripts/def2gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef
PYTHON_EXE ?= /opt/eda/bin/python3

# PARTITION VIEWS
# The abstract of the routed partition, and a timing model for each corner,
# each written in a session that has that corner's libraries alone.
VIEW_CORNERS := slow typical fast

$(BUILD)/tsn_port/stamps/abstract.hash: FORCE $(BUILD)/tsn_port/stamps/$(FINAL_tsn_port).done
	$(call hash,$(BUILD)/tsn_port/$(FINAL_DB_tsn_port).odb $(FLOW_SDC_tsn_port) $(VIEW_SDC_tsn_port) flow/setup.tcl flow/tsn_port.tcl flow/abstract.tcl $(LAYOUT_SETTINGS),$(VIEW_CORNERS) $(PLATFORM_DIR))

$(BUILD)/tsn_port/stamps/abstract.done: $(BUILD)/tsn_port/stamps/abstract.hash
	@echo "== tsn_port abstract"
	@mkdir -p $(BUILD)/tsn_port/views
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
cts:       $(call stamps,cts)
groute:    $(call stamps,groute)
route:     $(call stamps,route) $(call stamps,eco) $(foreach lvl,$(selected),$(BUILD)/$(lvl)/stamps/$(FINAL_$(lvl)).done) $(call stamps,report_route)
gds:       $(call stamps,gds)
pictures:  $(foreach lvl,$(selected),$(BUILD)/$(lvl)/reports/$(lvl)_place.png $(BUILD)/$(lvl)/reports/$(lvl)_routed.png)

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

# SCAN SHIFT SIMULATION
# The latest netlist of a level, with the kit's cell models (those of the
# sequential cells are our own, since the simulator takes no primitive
# tables), shifts a pattern through every chain. At the top the partitions
# are their routed netlists and the group clocks come from the design.
scan_stage = $(lastword $(foreach stage,4_place 5_cts 8_eco $(FINAL_DB_$(1)),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
scan_netlist = $(if $(filter $(FINAL_DB_$(1)),$(call scan_stage,$(1))),$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/$(call scan_stage,$(1)).v)
SCAN_PARTS_tropicbird_tsn = $(BUILD)/tsn_port/final.v tb/models/fakeram_256x64.sv
SCAN_PARTS_tsn_port       = tb/models/fakeram_256x64.sv
SCAN_THREADS ?= 4

# $(call scan_sim,LEVEL,NETLIST,FOLDER)
define scan_sim
	@mkdir -p $(3)
	@BUILD=$(BUILD) python3 scripts/scan_chains.py sim $(1) $(3) $(2) $(filter %.v,$(SCAN_PARTS_$(1)))
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -j $(SCAN_THREADS) -CFLAGS -O1 \
	  --top-module scan_flush_tb -Mdir $(3)/obj -I$(3) \
	  tests/scan/scan_flush_tb.sv $(3)/cells.v $(2) $(SCAN_PARTS_$(1)) > $(3)/build.log 2>&1 \
	  || { tail -20 $(3)/build.log; exit 1; }
	@$(3)/obj/Vscan_flush_tb +verilator+rand+reset+2 > $(3)/run.log 2>&1; status=$$?; \
	  grep -E '^(chain|SCAN)' $(3)/run.log; \
	  test $$status -eq 0 && grep -q 'SCAN PASS' $(3)/run.log
endef

.PHONY: scan-sim scan-sim-broken scan-map
scan-sim:        $(foreach lvl,$(selected),scan-sim-$(lvl))
scan-sim-broken: $(foreach lvl,$(selected),scan-sim-broken-$(lvl))

scan-sim-%:
	@echo "== $* scan shift on $(call scan_netlist,$*)"
	$(call scan_sim,$*,$(call scan_netlist,$*),$(BUILD)/$*/scan_sim)

# The same run on a netlist whose first chain is broken must fail.
scan-sim-broken-%:
	@mkdir -p $(BUILD)/$*/scan_broken
	@$(call layout_env,$*) LEVEL=$* SCAN_DB=$(BUILD)/$*/$(call scan_stage,$*).odb \
	  SCAN_CASE=tests/cases/broken_chain.tcl SCAN_OUT=$(BUILD)/$*/scan_broken/broken.v \
	  $(LAYOUT_TOOL) -exit -no_splash scripts/scan_case.tcl > $(BUILD)/$*/scan_broken/case.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/scan_broken/case.log; exit 1; }
	@grep broken_chain: $(BUILD)/$*/scan_broken/case.log
	@echo "== $* scan shift on the broken netlist, which must fail"
	@rm -f $(BUILD)/$*/scan_broken/run.log
	@if $(MAKE) --no-print-directory scan-run-$* SCAN_NETLIST=$(BUILD)/$*/scan_broken/broken.v \
	    SCAN_RUN_DIR=$(BUILD)/$*/scan_broken; then echo "the broken chain passed"; exit 1; fi
	@# The run must fail in the chain that was broken, not before it runs.
	@if grep -Eq '^chain 0 .*, [1-9][0-9]* wrong$$' $(BUILD)/$*/scan_broken/run.log 2>/dev/null; then \
	  echo "the broken chain failed, as it must"; \
	else echo "the run failed without a wrong bit in chain 0"; exit 1; fi

scan-run-%:
	$(call scan_sim,$*,$(SCAN_NETLIST),$(SCAN_RUN_DIR))

# The chip's chain and group map, traced through both levels' final netlists.
scan-map:
	BUILD=$(BUILD) python3 scripts/scan_chains.py map scan/chain_map.txt

lock:
	signoff lock

# The testbench's own make include defines bench.
ifeq ($(wildcard tb/bench.mk),)
bench bench-misses:
	@echo "$@: tb/bench.mk is missing"; exit 1
endif

# OWN CHECKS
# The targets that sign-off does not measure, on each level's final layout,
# and the same checks on bad inputs, which must fail.
TARGET_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(VIEWS)/tsn_port.lef
TARGET_TOP_DEF ?= $(BUILD)/tropicbird_tsn/final.def
TARGET_PORT_DEF ?= $(BUILD)/tsn_port/final.def
IR_TABLE := $(BUILD)/signoff/ir_by_mode.rst

.PHONY: targets targets-bad ir-table own-checks signoff bumps
targets:
	@python3 scripts/layout_targets.py slvt --top $(TARGET_TOP_DEF) --partition $(TARGET_PORT_DEF) --lef $(TARGET_LEFS)
	@python3 scripts/layout_targets.py hold $(TARGET_PORT_DEF) $(TARGET_TOP_DEF) --lef $(TARGET_LEFS)
	@python3 scripts/layout_targets.py utilization $(TARGET_PORT_DEF) --lef $(TARGET_LEFS)
	@python3 scripts/layout_targets.py channels $(TARGET_TOP_DEF) --lef $(TARGET_LEFS)
	@python3 scripts/layout_targets.py size --top $(TARGET_TOP_DEF) --partition $(TARGET_PORT_DEF) --spec doc/spec.rst --lef $(TARGET_LEFS)
	@python3 scripts/layout_targets.py clock-slew constraints/*.sdc

targets-bad:
	@tests/targets_bad.sh

# The top's supply bumps for sign-off, on its routed M9 and M8 straps
bumps: $(BUILD)/tropicbird_tsn/stamps/$(FINAL_tropicbird_tsn).done scripts/bump_sources.py
	python3 scripts/bump_sources.py $(BUILD)/tropicbird_tsn/final.def signoff/tropicbird_tsn_bumps.toml

# Static IR of each level and workload from the four sign-off runs, and their
# sum per workload against the chip's limit.
ir-table:
	@python3 scripts/layout_targets.py ir --reports $(BUILD)/signoff --table $(IR_TABLE)

# SIGN-OFF
# Both levels rebuilt to GDS, the sign-off command on each level under both
# workloads (the partition first, since the top needs its run), the hand-off
# views from the signed-off databases, then every own check. The checks that
# need only the layouts run beside the sign-off runs. Each step runs whatever
# an earlier one gave.
# DRC OVER MORE WINDOWS
# Sign-off's DRC judges a draw of each die's windows, and each seed draws
# others. The count reads the draws of the release run and of the seeds.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18

drc-seeds-%:
	@for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG_$*) -D build=$(BUILD) -D workload=func --only drc --seed $$seed -j 4 --out $(BUILD)/drc_seeds/$*_s$$seed || exit 1; \
	done

drc-windows-%:
	python3 scripts/drc_windows.py -j 8 $(BUILD)/signoff/$*-func $(wildcard $(BUILD)/drc_seeds/$*_s*)

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_RUNS  := tsn_port.func tsn_port.shift tropicbird_tsn.func tropicbird_tsn.shift
LAYOUT_CHECKS := targets targets-bad reset-x reset-x-bad scan-map-check scan-map-check-bad views-bad \
                 scan-sim-tsn_port scan-sim-tropicbird_tsn scan-sim-broken-tsn_port
SIGNED_CHECKS := ir-table bump-current bump-current-bad flat-timing flat-timing-bad model-check model-check-stale
OWN_CHECKS    := $(LAYOUT_CHECKS) $(SIGNED_CHECKS)

# Each level's sign-off configuration
SIGNOFF_CONFIG_tsn_port       := signoff/tsn_port.toml
SIGNOFF_CONFIG_tropicbird_tsn := signoff/tropicbird_tsn.toml

signoff-run-%:
	signoff run $(SIGNOFF_CONFIG_$(word 1,$(subst ., ,$*))) -D workload=$(word 2,$(subst ., ,$*)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step LEVEL=; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	@$(MAKE) --no-print-directory layout-tsn_port layout-tropicbird_tsn abstract bumps LEVEL=
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LAYOUT_CHECKS)" > $(BUILD)/signoff/layout_checks.log 2>&1 & \
	checks=$$!; failed=0; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "==== signoff $$run"; \
	  $(MAKE) --no-print-directory signoff-run-$$run || failed=$$((failed+1)); \
	done; \
	echo "==== views"; \
	$(MAKE) --no-print-directory views LEVEL= || failed=$$((failed+1)); \
	echo "==== own checks on the layouts (run beside sign-off, $(BUILD)/signoff/layout_checks.log)"; \
	wait $$checks || failed=$$((failed+1)); \
	grep -E '^(====|FAILED|own checks)' $(BUILD)/signoff/layout_checks.log; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SIGNED_CHECKS)" || failed=$$((failed+1)); \
	echo "sign-off: $$failed of 7 steps failed"; \
	test $$failed -eq 0

# CI
# From the RTL freeze, coverage runs with the bench and the mutants.
# Sign-off's bench check takes the twelve runs of the design descriptions,
# so bench runs every run of tb/runs.txt.
CI_STEPS := lock $(foreach lvl,$(LEVELS),ci-signoff-$(lvl)) bench-misses bench place early check-floorplan equiv \
            layout-tsn_port layout-tropicbird_tsn targets targets-bad reset-x reset-x-bad \
            scan-map-check scan-map-check-bad views-bad scan-sim-tsn_port scan-sim-broken-tsn_port

# A level through detailed routing, its routed timing and its GDS
layout-%: $(BUILD)/%/stamps/route.done $(BUILD)/%/stamps/report_route.done $(BUILD)/%/stamps/gds.done
	@cat $(BUILD)/$*/reports/route_summary.txt $(BUILD)/$*/reports/eco_summary.txt $(wildcard $(BUILD)/$*/reports/trim_summary.txt)

ci-signoff-%:
	signoff run $(SIGNOFF_CONFIG_$*) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff_ci/$*

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step LEVEL=; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
