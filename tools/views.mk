ifndef VIEWS_MK
VIEWS_MK := $(lastword $(MAKEFILE_LIST))

# HAND-OFF VIEWS
# GDS, abstract, a timing model for each mode and corner, netlist, parasitics
# and constraints of both levels, from the routed databases and sign-off's
# extraction. Each model is written by a layout tool session of its own with
# that corner's libraries alone, and the top's with the partition's model of
# the same mode and corner.
VIEW_DIR          ?= $(BUILD)/views
VIEW_SIGNOFF_DIR  ?= $(BUILD)/signoff
VIEW_THREADS      ?= 4
VIEW_JOBS         ?= 3
VIEW_LOGS         ?= $(VIEW_DIR)/logs
$(foreach level,$(LEVELS),$(eval VIEW_DB_$(level) ?= $(BUILD)/$(level)/$(FINAL_DB_$(level)).odb))
$(foreach level,$(LEVELS),$(eval VIEW_GDS_$(level) ?= $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval VIEW_NETLIST_$(level) ?= $(BUILD)/$(level)/final.v))

comma := ,
space := $(subst ,, )
view_modes   := func shift
view_corners := slow typical fast
spef_slow    := SS
spef_typical := TT
spef_fast    := FF

# $(call view_spef,LEVEL,CORNER): sign-off's extraction, the same in both modes
view_spef = $(VIEW_SIGNOFF_DIR)/$(1)-func/parasitics/$(spef_$(2)).spef

# The kit's clock gate arcs carry a condition on the enable, so OpenSTA passes
# no edge through a gate whose enable is held at 1 by case analysis, and in
# functional mode every register of the top would be unclocked. The models
# are timed with run-time copies of the sequential libraries without that
# condition on the GCLK arcs, as sign-off times the layout.
view_cell_libs = $(foreach lib,$(LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEW_DIR)/liberty/$(notdir $(lib)),$(lib)))

$(VIEW_DIR)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@awk '/^ *pin *\(/ {pin = $$0} /^ *[a-z_]+ *\(.*\) *\{/ {group = $$1} \
	  pin ~ /\(GCLK\)/ && group == "timing" && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {sub(/when.*/, "")} {print}' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@)

# $(call view_libs,LEVEL,MODE,CORNER)
view_libs_tsn_port       = $(call view_cell_libs,$(3)) $(SRAM_LIB)
view_libs_tropicbird_tsn = $(call view_cell_libs,$(3)) $(VIEW_DIR)/tsn_port/tsn_port_$(2)_$(3).lib
view_libs = $(call view_libs_$(1),$(1),$(2),$(3))

# $(call view_session,DB,SPEF,MODE,CORNER,LIBS,OUT): flow/views.tcl writes OUT,
# whose extension names the view, and the session's wall time is logged
define view_session
	@mkdir -p $(dir $(6)) $(VIEW_LOGS)
	@start=$$(date +%s); \
	VIEW_DB=$(1) VIEW_SPEF="$(2)" VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_LIBS="$(5)" VIEW_OUT=$(6) \
	VIEW_SDC="$(VIEW_SDC)" VIEW_ESTIMATE="$(VIEW_ESTIMATE)" VIEW_CASE="$(VIEW_CASE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(VIEW_THREADS) -log $(VIEW_LOGS)/$(notdir $(6)).log flow/views.tcl \
	  > /dev/null 2>&1 && test -s $(6) || { rm -f $(6); tail -30 $(VIEW_LOGS)/$(notdir $(6)).log; exit 1; }; \
	echo "$(notdir $(6)) $$(( $$(date +%s) - start )) s" >> $(VIEW_LOGS)/sessions.txt
endef

# $(call view_level,LEVEL): the rules of one level
define view_level
$(VIEW_DIR)/$(1)/$(1).gds: $(VIEW_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
from.$(VIEW_DIR)/$(1)/$(1).gds := $(VIEW_GDS_$(1))

$(VIEW_DIR)/$(1)/$(1).v: $(VIEW_NETLIST_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
from.$(VIEW_DIR)/$(1)/$(1).v := $(VIEW_NETLIST_$(1))

$(VIEW_DIR)/$(1)/$(1).lef: $(VIEW_DB_$(1)) flow/views.tcl
	@echo "== $(1) abstract"
	$$(call view_session,$(VIEW_DB_$(1)),,,,,$$@)
from.$(VIEW_DIR)/$(1)/$(1).lef := $(VIEW_DB_$(1))
by.$(VIEW_DIR)/$(1)/$(1).lef := flow/views.tcl
$(foreach corner,$(view_corners),
$(VIEW_DIR)/$(1)/$(1)_$(corner).spef: $(call view_spef,$(1),$(corner))
	@mkdir -p $$(@D)
	cp $$< $$@
from.$(VIEW_DIR)/$(1)/$(1)_$(corner).spef := $(call view_spef,$(1),$(corner))
)

# Constraints with the input driver, as sign-off reads them, from a session
# at the slow corner. The reference pins of the port budgets are the
# registers nearest the mean clock arrival at that corner.
$(foreach mode,$(view_modes),
$(VIEW_DIR)/$(1)/$(1)_$(mode).sdc: $(VIEW_DB_$(1)) $(call view_spef,$(1),slow) constraints/$(1)_$(mode).sdc constraints/$(1)_ports.sdc \
    flow/views.tcl $(call view_libs,$(1),$(mode),slow)
	@echo "== $(1) $(mode) constraints"
	$$(call view_session,$(VIEW_DB_$(1)),$(call view_spef,$(1),slow),$(mode),slow,$(call view_libs,$(1),$(mode),slow),$$@)
	@if grep -n '^ *source' $$@; then echo "$$@ sources other files"; rm $$@; exit 1; fi
from.$(VIEW_DIR)/$(1)/$(1)_$(mode).sdc := $(VIEW_DB_$(1)) $(call view_spef,$(1),slow) constraints/$(1)_$(mode).sdc \
  $(filter-out $(VIEW_DIR)/liberty/% $(LIB_DIR)/%,$(call view_libs,$(1),$(mode),slow))
cells.$(VIEW_DIR)/$(1)/$(1)_$(mode).sdc := SS
by.$(VIEW_DIR)/$(1)/$(1)_$(mode).sdc := flow/views.tcl
)

$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),
$(VIEW_DIR)/$(1)/$(1)_$(mode)_$(corner).lib: $(VIEW_DB_$(1)) $(call view_spef,$(1),$(corner)) constraints/$(1)_$(mode).sdc \
    constraints/$(1)_ports.sdc flow/views.tcl $(call view_libs,$(1),$(mode),$(corner))
	@echo "== $(1) $(mode) $(corner) model"
	$$(call view_session,$(VIEW_DB_$(1)),$(call view_spef,$(1),$(corner)),$(mode),$(corner),$(call view_libs,$(1),$(mode),$(corner)),$$@)
from.$(VIEW_DIR)/$(1)/$(1)_$(mode)_$(corner).lib := $(VIEW_DB_$(1)) $(call view_spef,$(1),$(corner)) constraints/$(1)_$(mode).sdc \
  $(filter-out $(VIEW_DIR)/liberty/% $(LIB_DIR)/%,$(call view_libs,$(1),$(mode),$(corner)))
cells.$(VIEW_DIR)/$(1)/$(1)_$(mode)_$(corner).lib := $(spef_$(corner))
by.$(VIEW_DIR)/$(1)/$(1)_$(mode)_$(corner).lib := flow/views.tcl
))
endef

$(foreach level,$(LEVELS),$(eval $(call view_level,$(level))))

view_files = $(foreach level,$(LEVELS),$(addprefix $(VIEW_DIR)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(view_corners),_$(corner).spef) $(foreach mode,$(view_modes),_$(mode).sdc) \
  $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),_$(mode)_$(corner).lib))))

# MANIFEST
# Every view with its checksum, the inputs that it came from and what wrote it
view_name = $(patsubst $(VIEW_DIR)/%,%,$(1))

$(VIEW_DIR)/MANIFEST.txt: $(view_files)
	@{ $(foreach file,$(view_files),\
	    echo "$(call view_name,$(file))"; \
	    echo "  sha256  $$(sha256sum $(file) | cut -d' ' -f1)"; \
	    echo "  from    $(subst $(space),$(comma) ,$(strip $(call view_name,$(from.$(file)))))$(if $(cells.$(file)),$(comma) the $(cells.$(file)) cell libraries)"; \
	    echo "  by      $(if $(by.$(file)),$(by.$(file)) in a $(LAYOUT_TOOL) session,a copy)";) \
	} > $@

.PHONY: views view-one views-bad
views:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(VIEWS_MK) -j $(VIEW_JOBS) $(VIEW_DIR)/MANIFEST.txt
	@cat $(VIEW_LOGS)/sessions.txt

# One view of any database, named by VIEW_LEVEL, VIEW_DB, VIEW_SPEF (empty
# for none), VIEW_MODE, VIEW_CORNER and VIEW_OUT. VIEW_ESTIMATE=1
# times the wires from the placement where VIEW_SPEF is empty.
view-one: $(if $(VIEW_MODE),$(call view_libs,$(VIEW_LEVEL),$(VIEW_MODE),$(VIEW_CORNER)))
	$(call view_session,$(VIEW_DB),$(VIEW_SPEF),$(VIEW_MODE),$(VIEW_CORNER),$(if $(VIEW_MODE),$(call view_libs,$(VIEW_LEVEL),$(VIEW_MODE),$(VIEW_CORNER))),$(VIEW_OUT))

# The abstract of a top whose VDD pins are off M9 must not be written.
views-bad:
	@mkdir -p $(VIEW_DIR)/bad/logs
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(VIEWS_MK) view-one VIEW_LEVEL=tropicbird_tsn \
	    VIEW_DB=$(VIEW_DB_tropicbird_tsn) VIEW_CASE=tests/cases/lef_supply_off_m9.tcl \
	    VIEW_OUT=$(VIEW_DIR)/bad/tropicbird_tsn.lef VIEW_LOGS=$(VIEW_DIR)/bad/logs > $(VIEW_DIR)/bad/run.log 2>&1; then \
	  echo "an abstract without VDD pins on M9 was written"; exit 1; fi
	@grep -q 'VDD has no pin on its top strap layer' $(VIEW_DIR)/bad/logs/tropicbird_tsn.lef.log \
	  || { tail -20 $(VIEW_DIR)/bad/run.log; exit 1; }
	@grep 'VDD has no pin' $(VIEW_DIR)/bad/logs/tropicbird_tsn.lef.log | head -1
	@echo "the abstract without VDD pins on M9 was refused, as it must"

endif