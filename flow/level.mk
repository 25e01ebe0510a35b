SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
THREADS ?= 4
BUILD ?= build
PYTHON ?= python3

include flow/platform.mk
include flow/$(LEVEL)/config.mk
ifneq ($(ECO_CONFIG),)
include $(ECO_CONFIG)
endif
include tools/flow.mk

B := $(BUILD)/$(LEVEL)$(B_SUFFIX)
LOGS := $(B)/logs
KEY = $(PYTHON) scripts/stage_key.py
stage_env = STAGE_OUTPUT=$$@ $(if $(1),STAGE_INPUT=$(1))

export DESIGN_NAME := $(LEVEL)
export SIGNOFF_MODE := func
export REPORTS_DIR := $(B)/reports

# PLATFORM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
export LIB_FILES := $(CELL_LIBS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lib) $(BLOCK_LIBS)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export SDC_FILES := constraints/$(LEVEL).drive.sdc constraints/$(LEVEL).sdc
export SYNTH_NETLIST := $(B)/synth/synth.v
export DONT_USE_CELLS

COMMON_INPUTS := $(LIB)/lib.key $(SDC_FILES) flow/load.tcl flow/sdc_check.tcl flow/checks.tcl \
    flow/$(LEVEL)/config.mk $(BLOCK_LEFS) $(BLOCK_LIBS)
COMMON_VALUES := $(foreach name,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS,\
    --value "$(name)=$($(name))")

.PHONY: synth place report views route final FORCE
FORCE:

$(B) $(LOGS) $(REPORTS_DIR):
	mkdir -p $@

# SYNTHESIS
RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

$(B)/synth.key: FORCE | $(B)
	@$(KEY) $@ --value "$(SYNTH_PARAMS)" --value "$(SYNTH_BLACKBOXES)" --value "$(DONT_USE_CELLS)" \
	    $(SYNTH_KEY_VALUES) $(LIB)/lib.key $(RTL_FILES) $(SYNTH_SCRIPTS) $(SDC_FILES)

$(B)/synth/synth.v: $(B)/synth.key | $(LOGS)
	rm -rf $(B)/synth
	mkdir -p $(B)/synth
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(B)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIBS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lib)" \
	SYNTH_SOURCES="$(RTL_DIR)/$(LEVEL).sv" SYNTH_LIBRARY_DIR=$(RTL_DIR) \
	SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_SDC="$(SDC_FILES)" \
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	$(PYTHON) scripts/cell_report.py --title "$(LEVEL) synthesized ($(SYNTH_PARAMS))" \
	    $(B)/synth/synth.v > $(B)/synth/cells.txt
	cat $(B)/synth/cells.txt

synth: $(B)/synth/synth.v

# LAYOUT STAGES
# A stage's key holds the hash of its scripts, its settings and the key of the stage before,
# and is rewritten only when that hash changes. A stage is therefore redone when the
# content of an input changes, whatever the files' dates.
# $(call stage,NAME,PREVIOUS,SCRIPTS,SETTINGS)
define stage
$(B)/$(1).key: $(B)/$(if $(2),$(2),synth).key FORCE | $(B)
	@$$(KEY) $$@ $(COMMON_VALUES) $(foreach name,$(4),--value "$(name)=$$($(name))") \
	    $(B)/$(if $(2),$(2),synth).key $(COMMON_INPUTS) $(3)

$(B)/$(1).odb: $(B)/$(1).key | $(if $(2),$(B)/$(2).odb,$(SYNTH_NETLIST)) $(LOGS) $(REPORTS_DIR)
	$(call stage_env,$(if $(2),$(B)/$(2).odb)) $$(call layout,$(firstword $(3)),$(LOGS)/$(1).log) \
	    > /dev/null || (tail -30 $(LOGS)/$(1).log; rm -f $$@; exit 1)
endef

$(eval $(call stage,1_floorplan,,flow/floorplan.tcl flow/$(LEVEL)/outline.tcl,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,2_scan_swap,1_floorplan,flow/scan_swap.tcl,))
$(eval $(call stage,3_macros,2_scan_swap,flow/$(LEVEL)/macros.tcl flow/macro_place.tcl,$(MACRO_SETTINGS)))
$(eval $(call stage,4_pins,3_macros,flow/$(LEVEL)/pins.tcl,$(PIN_SETTINGS)))
$(eval $(call stage,5_taps,4_pins,flow/taps.tcl,TAP_CELL_NAME TAP_DISTANCE MACRO_KEEP_OUT))
$(eval $(call stage,6_grid,5_taps,flow/$(LEVEL)/grid.tcl,$(GRID_SETTINGS)))
$(eval $(call stage,7_place,6_grid,flow/place.tcl $(PLACE_REGIONS_SCRIPT),$(PLACE_SETTINGS)))
# Spare cells join after global placement, beside the logic where a late fix is likely.
$(eval $(call stage,7_spares,7_place,flow/spares.tcl,$(SPARE_SETTINGS)))
$(eval $(call stage,8_stitch,7_spares,flow/scan_stitch.tcl,$(SCAN_SETTINGS) MACRO_KEEP_OUT TAP_CELL_NAME))

$(B)/8_stitch.odb: export PLACED_DEF := $(B)/placed.def
$(B)/8_stitch.odb: export PLACED_NETLIST := $(B)/placed.v
$(B)/8_stitch.odb: export SCAN_CHAINS_REPORT := $(REPORTS_DIR)/scan_chains.txt

$(B)/placed.def $(B)/placed.v: $(B)/8_stitch.odb

place: $(B)/8_stitch.odb

# STAGES AFTER PLACEMENT
# From the clock tree on, every stage times the slow and the fast corner. The clock tree
# stage reads the constraints before the tree is built and again after it.
export FAST_LIB_FILES := $(FAST_CELL_LIBS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lib) \
    $(subst _ss.lib,_ff.lib,$(BLOCK_LIBS))
export TYPICAL_LIB_FILES := $(TYPICAL_CELL_LIBS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lib) \
    $(subst _ss.lib,_tt.lib,$(BLOCK_LIBS))
export TIMING_CORNERS ?= slow fast
export CLOCK_TREE_BUILT ?= 1
CORNER_INPUTS := flow/load_corners.tcl flow/stage_report.tcl flow/repair.tcl $(LIB)/corners.key

# A level may build its tree with scripts of its own (CTS_SCRIPTS, the stage script first).
CTS_SCRIPTS ?= flow/cts.tcl
$(eval $(call stage,9_cts,8_stitch,$(CTS_SCRIPTS) $(CORNER_INPUTS),$(CTS_SETTINGS) $(REPAIR_SETTINGS) \
    TEST_CONTROL_PORTS MACRO_KEEP_OUT))

$(B)/9_cts.odb: export CLOCK_TREE_BUILT := 0

$(eval $(call stage,10_detail_place,9_cts,flow/detail_place.tcl $(CORNER_INPUTS),MACRO_KEEP_OUT))
$(eval $(call stage,11_global_route,10_detail_place,flow/global_route.tcl $(CORNER_INPUTS),\
    $(GLOBAL_ROUTE_SETTINGS) $(REPAIR_SETTINGS) TEST_CONTROL_PORTS MACRO_KEEP_OUT))

# TEST MODE HOLD
# A level whose test modes time paths for hold that func leaves untimed names one of those
# modes in TEST_HOLD_MODE, and their hold is repaired on the global routes in a session of
# its own. The mode is private to that stage, so that the stages it needs are not built in it.
ifneq ($(TEST_HOLD_MODE),)
$(eval $(call stage,11_test_hold,11_global_route,flow/test_hold.tcl $(CORNER_INPUTS),\
    TEST_HOLD_MODE TEST_HOLD_PORTS TEST_HOLD_CLOCK_ROOTS TEST_HOLD_MARGIN GLOBAL_ROUTE_ADJUSTMENT MACRO_KEEP_OUT))
$(B)/11_test_hold.odb: private export SIGNOFF_MODE := $(TEST_HOLD_MODE)
ROUTED_GLOBALLY := 11_test_hold
else
ROUTED_GLOBALLY := 11_global_route
endif

$(eval $(call stage,12_detail_route,$(ROUTED_GLOBALLY),flow/detail_route.tcl $(CORNER_INPUTS),\
    $(DETAIL_ROUTE_SETTINGS) MACRO_KEEP_OUT))

# ECO
# A level may mend the routed layout with a script of its own (ECO_SCRIPT) before fill.
# With ECO_BASE, the build folder of a released level, the script starts instead from that
# level's filled database and brings in the cones that this folder's synthesis changes
# (scripts/eco_cones.py), and only fill, views, the final report and the GDS follow here.
ifneq ($(ECO_LIST),)
# A metal-only ECO maps the change onto the base's spare gates (ECO_LIST, a written list)
# and reroutes only the changed nets. Hold of the changed paths is timed at the fast
# corner in every mode on the edited database, before the detailed routes are made.
export ECO_EDITS := $(ECO_LIST)
ECO_HOLD_MODES := func shift capture
ECO_HOLD_REPORTS := $(foreach mode,$(ECO_HOLD_MODES),$(REPORTS_DIR)/eco_hold_$(mode).txt)

$(B)/12_eco_edit.key: $(ECO_BASE)/13_fill.key FORCE | $(B)
	@$(KEY) $@ --value "ECO_NET_PREFIX=$(ECO_NET_PREFIX)" $(COMMON_VALUES) $(ECO_BASE)/13_fill.key $(COMMON_INPUTS) $(ECO_LIST) flow/eco_spares.tcl $(CORNER_INPUTS)

$(B)/12_eco_edit.odb: $(B)/12_eco_edit.key | $(ECO_BASE)/13_fill.odb $(LOGS) $(REPORTS_DIR)
	STAGE_OUTPUT=$@ STAGE_INPUT=$(ECO_BASE)/13_fill.odb $(call layout,flow/eco_spares.tcl,$(LOGS)/12_eco_edit.log) \
	    > /dev/null || (tail -30 $(LOGS)/12_eco_edit.log; rm -f $@; exit 1)

$(B)/eco_hold.key: $(B)/12_eco_edit.key FORCE | $(B)
	@$(KEY) $@ --value "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" $(B)/12_eco_edit.key flow/eco_hold.tcl

$(REPORTS_DIR)/eco_hold_%.txt: $(B)/eco_hold.key | $(B)/12_eco_edit.odb $(LOGS)
	STAGE_INPUT=$(B)/12_eco_edit.odb ECO_BASE_INPUT=$(ECO_BASE)/13_fill.odb SIGNOFF_MODE=$* TIMING_CORNERS=fast \
	ECO_HOLD_REPORT=$@ $(call layout,flow/eco_hold.tcl,$(LOGS)/eco_hold_$*.log) \
	    > /dev/null || (tail -30 $(LOGS)/eco_hold_$*.log; rm -f $@; exit 1)

# One layout session at a time.
$(REPORTS_DIR)/eco_hold_shift.txt: | $(REPORTS_DIR)/eco_hold_func.txt
$(REPORTS_DIR)/eco_hold_capture.txt: | $(REPORTS_DIR)/eco_hold_shift.txt

$(B)/12_eco.key: $(B)/eco_hold.key FORCE | $(B)
	@$(KEY) $@ $(COMMON_VALUES) $(foreach name,$(DETAIL_ROUTE_SETTINGS) MACRO_KEEP_OUT,--value "$(name)=$($(name))") \
	    $(B)/eco_hold.key $(COMMON_INPUTS) flow/eco_route.tcl $(CORNER_INPUTS)

$(B)/12_eco.odb: $(B)/12_eco.key | $(ECO_HOLD_REPORTS) $(LOGS) $(REPORTS_DIR)
	STAGE_OUTPUT=$@ STAGE_INPUT=$(B)/12_eco_edit.odb $(call layout,flow/eco_route.tcl,$(LOGS)/12_eco.log) \
	    > /dev/null || (tail -30 $(LOGS)/12_eco.log; rm -f $@; exit 1)
ROUTED := 12_eco
else ifneq ($(ECO_BASE),)
export ECO_EDITS := $(B)/eco/edits.txt
ECO_LEFS := $(BLOCK_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(B)/eco.key: $(B)/synth.key $(ECO_BASE)/13_fill.key FORCE | $(B)
	@$(KEY) $@ $(B)/synth.key $(ECO_BASE)/13_fill.key scripts/eco_cones.py scripts/netlist.py $(CELL_LIBS)

$(ECO_EDITS): $(B)/eco.key | $(SYNTH_NETLIST) $(ECO_BASE)/final/$(LEVEL).v
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --new $(SYNTH_NETLIST) --old $(ECO_BASE)/synth/synth.v \
	    --routed $(ECO_BASE)/final/$(LEVEL).v $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    $(foreach lib,$(CELL_LIBS),--liberty $(lib)) --out $@ > $(B)/eco/cones.txt || (tail -5 $(B)/eco/cones.txt; rm -f $@; exit 1)
	head -3 $(B)/eco/cones.txt; tail -3 $(B)/eco/cones.txt

$(B)/12_eco.key: $(B)/eco.key FORCE | $(B)
	@$(KEY) $@ $(COMMON_VALUES) $(foreach name,$(ECO_SETTINGS) $(DETAIL_ROUTE_SETTINGS) MACRO_KEEP_OUT,--value "$(name)=$($(name))") \
	    $(B)/eco.key $(COMMON_INPUTS) $(ECO_SCRIPT) $(CORNER_INPUTS)

$(B)/12_eco.odb: $(B)/12_eco.key | $(ECO_EDITS) $(ECO_BASE)/13_fill.odb $(LOGS) $(REPORTS_DIR)
	STAGE_OUTPUT=$@ STAGE_INPUT=$(ECO_BASE)/13_fill.odb $(call layout,$(firstword $(ECO_SCRIPT)),$(LOGS)/12_eco.log) \
	    > /dev/null || (tail -30 $(LOGS)/12_eco.log; rm -f $@; exit 1)
ROUTED := 12_eco
else ifneq ($(ECO_SCRIPT),)
$(eval $(call stage,12_eco,12_detail_route,$(ECO_SCRIPT) $(CORNER_INPUTS),$(ECO_SETTINGS) \
    $(DETAIL_ROUTE_SETTINGS) MACRO_KEEP_OUT))
ROUTED := 12_eco
else
ROUTED := 12_detail_route
endif

$(eval $(call stage,13_fill,$(ROUTED),flow/fill.tcl $(CORNER_INPUTS),FILL_CELLS MACRO_KEEP_OUT))

route: $(B)/12_detail_route.odb

# HAND-OFF
# Each corner's session extracts the filled layout, writes its parasitics and the timing
# model from the constraints without the driving cells; the slow one also writes the
# abstract. The final report then times both corners on those parasitics, with the
# constraints as sign-off reads them. The GDS is streamed from the final DEF.
FINAL := $(B)/final
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export PHYSICAL_CELLS := $(TAP_CELL_NAME) $(FILL_CELLS)
VIEW_CORNER_ss := slow
VIEW_CORNER_ff := fast
VIEW_CORNER_tt := typical

$(B)/views.key: $(B)/13_fill.key FORCE | $(B)
	@$(KEY) $@ $(B)/13_fill.key $(COMMON_INPUTS) $(CORNER_INPUTS) flow/views.tcl

$(B)/views/$(LEVEL)_%.lib: $(B)/views.key | $(B)/13_fill.odb $(LOGS)
	mkdir -p $(B)/views $(FINAL)
	STAGE_INPUT=$(B)/13_fill.odb SDC_FILES=constraints/$(LEVEL).sdc TIMING_CORNERS=$(VIEW_CORNER_$*) \
	VIEW_CORNER=$* VIEW_LIB=$@ VIEW_SPEF=$(FINAL)/$(LEVEL)_$*.spef $(if $(filter ss,$*),VIEW_LEF=$(B)/views/$(LEVEL).lef) \
	    $(call layout,flow/views.tcl,$(LOGS)/views_$*.log) > /dev/null || (tail -30 $(LOGS)/views_$*.log; rm -f $@; exit 1)

$(FINAL)/$(LEVEL)_%.spef: $(B)/views/$(LEVEL)_%.lib ;
$(B)/views/$(LEVEL).lef: $(B)/views/$(LEVEL)_ss.lib ;

# One layout session at a time.
$(B)/views/$(LEVEL)_ff.lib: | $(B)/views/$(LEVEL)_ss.lib
$(B)/views/$(LEVEL)_tt.lib: | $(B)/views/$(LEVEL)_ff.lib

VIEWS := $(B)/views/$(LEVEL).lef $(foreach corner,ss ff tt,$(B)/views/$(LEVEL)_$(corner).lib)

$(B)/final.key: $(B)/views.key FORCE | $(B)
	@$(KEY) $@ $(B)/views.key $(COMMON_INPUTS) $(CORNER_INPUTS) flow/final.tcl

$(FINAL)/$(LEVEL).def: $(B)/final.key | $(VIEWS) $(LOGS)
	STAGE_INPUT=$(B)/13_fill.odb FINAL_DEF=$@ FINAL_NETLIST=$(FINAL)/$(LEVEL).v \
	SLOW_SPEF=$(FINAL)/$(LEVEL)_ss.spef FAST_SPEF=$(FINAL)/$(LEVEL)_ff.spef \
	    $(call layout,flow/final.tcl,$(LOGS)/final.log) > /dev/null || (tail -30 $(LOGS)/final.log; rm -f $@; exit 1)

$(FINAL)/$(LEVEL).v: $(FINAL)/$(LEVEL).def ;

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The SRAM abstracts have no layout in the kit, so their cells stay empty in the GDS.
# A level with hardened blocks (BLOCK_GDS) streams its own layout first, with the blocks'
# cells empty, and the blocks' routed GDS then fills them.
OWN_GDS := $(if $(BLOCK_GDS),$(FINAL)/$(LEVEL)_own.gds)
BLOCK_CELLS := $(foreach lef,$(BLOCK_LEFS),$(basename $(notdir $(lef))))

$(FINAL)/$(LEVEL).gds: $(FINAL)/$(LEVEL).def scripts/def_to_gds.py $(LAYER_MAP) $(BLOCK_GDS) \
    $(if $(BLOCK_GDS),scripts/merge_block_gds.py)
	$(GDS_PYTHON) scripts/def_to_gds.py --def $< --lyt $(LAYER_MAP) $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)$(foreach cell,$(BLOCK_CELLS),|$(cell))' \
	    --via-layers $(GDS_VIA_LAYERS) --out $(or $(OWN_GDS),$@) > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; rm -f $@; exit 1)
	$(if $(BLOCK_GDS),$(GDS_PYTHON) scripts/merge_block_gds.py --gds $(OWN_GDS) $(foreach gds,$(BLOCK_GDS),--block $(gds)) \
	    $(foreach gds,$(CELL_GDS),--library-gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    >> $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; rm -f $@; exit 1))
	tail -1 $(LOGS)/gds.log

final: $(FINAL)/$(LEVEL).gds $(FINAL)/$(LEVEL).v $(VIEWS)

# REPORTS
$(B)/report.key: $(B)/8_stitch.key FORCE | $(B)
	@$(KEY) $@ $(B)/8_stitch.key $(COMMON_INPUTS) flow/report.tcl scripts/cell_report.py

$(REPORTS_DIR)/placed_figures.txt: $(B)/report.key | $(B)/8_stitch.odb $(LOGS) $(REPORTS_DIR)
	STAGE_INPUT=$(B)/8_stitch.odb $(call layout,flow/report.tcl,$(LOGS)/report.log) \
	    > /dev/null || (tail -30 $(LOGS)/report.log; exit 1)
	$(PYTHON) scripts/cell_report.py --title "$(LEVEL) placed" --chains $(REPORTS_DIR)/scan_chains.txt \
	    --figures $@ $(B)/placed.v > $(REPORTS_DIR)/placed_cells.txt
	cat $(REPORTS_DIR)/placed_cells.txt

report: $(REPORTS_DIR)/placed_figures.txt

# VIEWS
# The routed unit's abstract and timing models (HAND-OFF above).
views: $(VIEWS)
