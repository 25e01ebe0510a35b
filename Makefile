# PIPIT-VCL BUILD
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD ?= build
RTL_DIR ?= rtl
PYTHON ?= python3
export THREADS BUILD PYTHON RTL_DIR

include tools/flow.mk

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(1)

.PHONY: all ci model-check bench mutants libs corner-libs synth place report views sizing images versions clean FORCE signoff checks drc-coverage
FORCE:

all: report-vector_unit report-vector_cluster

# LIBRARIES
include flow/platform.mk
export PLATFORM_DIR LIB

$(LIB)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	zcat $< > $@

$(LIB)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	cp $< $@

$(LIB)/lib.key: $(CELL_LIBS) $(MACRO_LIBS) FORCE
	$(PYTHON) scripts/stage_key.py $@ $(CELL_LIBS) $(MACRO_LIBS)

libs: $(LIB)/lib.key

# The stages from the clock tree on also time the fast corner, and the views the typical one.
$(LIB)/corners.key: $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS) FORCE
	$(PYTHON) scripts/stage_key.py $@ $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)

corner-libs: $(LIB)/corners.key

# Copies of the sequential libraries whose clock gates time their clock arc without the
# kit's condition on ENA and SE, which passes no edge once scan_en is held in shift
# (scripts/icg_arcs.py). Only the own timing sessions and the package's shift and capture
# views link them; the layout flow keeps the kit's files.
$(LIB)/icg/%.lib: $(LIB)/%.lib scripts/icg_arcs.py
	mkdir -p $(@D)
	$(PYTHON) scripts/icg_arcs.py $< $@ > /dev/null
icg_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(LIB)/icg/$(notdir $(lib)),$(lib)))

# LEVELS
synth-%: libs
	$(call LEVEL_MAKE,$*) synth

place-%: libs
	$(call LEVEL_MAKE,$*) place

report-%: libs
	$(call LEVEL_MAKE,$*) report

views-%: libs corner-libs
	$(call LEVEL_MAKE,$*) views

route-%: libs corner-libs
	$(call LEVEL_MAKE,$*) route

final-%: libs corner-libs
	$(call LEVEL_MAKE,$*) final

# The cluster is placed with the routed unit's abstract and timing view, and its GDS takes
# the routed unit's GDS.
place-vector_cluster report-vector_cluster: views-vector_unit
route-vector_cluster final-vector_cluster: final-vector_unit

synth: synth-vector_unit synth-vector_cluster
place: place-vector_unit place-vector_cluster
report: report-vector_unit report-vector_cluster

# CHECKS
check-floorplan-%: report-%
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/placed.def --config flow/$*/config.mk \
	    --lef-dir $(PLATFORM_DIR)/lef $(if $(filter vector_cluster,$*),--lef $(BUILD)/vector_unit/views/vector_unit.lef) \
	    | tee $(BUILD)/$*/reports/floorplan_check.txt

equivalence-%: place-%
	test -d $(BUILD)/$*/synth/stages
	mkdir -p $(BUILD)/$*/logs
	$(call equivalence,$*,$(realpath $(BUILD))/$*/equivalence,$(BUILD)/$*/placed.v,$(BUILD)/$*/synth/stages,\
	    $(realpath $(CELL_LIBS) $(MACRO_LIBS)),$(abspath $(BUILD)/$*/logs/equivalence.log)) \
	    || (tail -30 $(BUILD)/$*/logs/equivalence.log; exit 1)
	tail -5 $(BUILD)/$*/logs/equivalence.log

# Sign-off's early run holds each level's constraints to its limits: the unit on its placed
# layout, the cluster on its synthesized netlist.
early-vector_unit: place-vector_unit
	signoff run signoff/vector_unit.toml --early $(BUILD)/vector_unit/placed.def

early-vector_cluster: synth-vector_cluster
	signoff run signoff/vector_cluster.toml --early $(BUILD)/vector_cluster/synth/synth.v

# FUNCTION
# The model's own corner checks, then sign-off's design, bench and mutant checks.
model-check:
	mkdir -p $(BUILD)/model
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module model_check_tb -Mdir $(BUILD)/model/obj \
	    model/vcl_model_pkg.sv model/model_check_tb.sv > $(BUILD)/model/build.log 2>&1 || (tail -20 $(BUILD)/model/build.log; exit 1)
	$(BUILD)/model/obj/Vmodel_check_tb | tee $(BUILD)/model/run.log
	grep -qx "BENCH PASS" $(BUILD)/model/run.log && ! grep -q "BENCH FAIL" $(BUILD)/model/run.log

bench:
	signoff run signoff/vector_cluster.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_bench

mutants:
	signoff run signoff/vector_cluster.toml --only mutants --out $(BUILD)/signoff/ci_mutants

# CI
ci: model-check bench mutants synth-vector_unit place-vector_unit check-floorplan-vector_unit \
    equivalence-vector_unit early-vector_unit synth-vector_cluster early-vector_cluster

# SIZING
# The unit at the other two points of the LANES range, synthesized for the cell counts.
sizing: libs
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=vector_unit B_SUFFIX=_lanes6 SYNTH_PARAMS=LANES=6 synth
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=vector_unit B_SUFFIX=_lanes8 SYNTH_PARAMS=LANES=8 synth

# PICTURES
# The placed levels and the routed unit, cells coloured by the module that holds them.
IMAGE_LEFS = $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)

doc/images/vector_unit_placed.png: report-vector_unit
	$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_unit/placed.def $(IMAGE_LEFS) \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --png $@ --width 420

doc/images/vector_cluster_placed.png: report-vector_cluster
	$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_cluster/placed.def $(IMAGE_LEFS) \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(BUILD)/vector_unit/views/vector_unit.lef \
	    --png $@ --width 520

doc/images/vector_unit_routed.png: final-vector_unit
	$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_unit/final/vector_unit.def $(IMAGE_LEFS) \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --png $@ --width 420

doc/images/vector_cluster_routed.png: final-vector_cluster
	$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_cluster/final/vector_cluster.def $(IMAGE_LEFS) \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(BUILD)/vector_unit/views/vector_unit.lef \
	    --png $@ --width 520

images: doc/images/vector_unit_placed.png doc/images/vector_cluster_placed.png doc/images/vector_unit_routed.png \
    doc/images/vector_cluster_routed.png

# SUPPLY SOURCES
# Sign-off feeds the cluster's grid at its bumps, written from the routed grid.
signoff/vector_cluster.bumps.toml: final-vector_cluster scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(BUILD)/vector_cluster/final/vector_cluster.def \
	    --config flow/vector_cluster/config.mk --out $@

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, then the own
# checks on the routed design. Every part runs even when an earlier one fails.
# SIGNOFF_FLAGS adds options to both runs (--record at a release).
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8

signoff: final-vector_unit final-vector_cluster
	status=0; \
	signoff run signoff/vector_unit.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/vector_unit || status=1; \
	signoff run signoff/vector_cluster.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/vector_cluster || status=1; \
	$(MAKE) --no-print-directory checks STAGE=final || status=1; \
	exit $$status

# DRC COVERAGE
# Sign-off's DRC checks a sample of each die's windows. Further draws on the same layouts,
# each in its own folder, are counted together with the run of 'make signoff'. A draw is
# made again only when its level's GDS or configuration changes in content. Draws run side
# by side under make -j, DRC_CORES each.
DRC_SEEDS_vector_unit ?= 2 3 4 5
DRC_SEEDS_vector_cluster ?= 2 3 4 5 6 7 8
DRC_CORES ?= 4
DRC_RUNS = $(foreach seed,$(DRC_SEEDS_$(1)),$(BUILD)/signoff/$(1)_drc_$(seed))

drc-coverage: drc-coverage-vector_unit drc-coverage-vector_cluster

$(BUILD)/signoff/%_drc.key: FORCE
	$(PYTHON) scripts/stage_key.py $@ $(BUILD)/$*/final/$*.gds signoff/$*.toml signoff/$*.limits.toml

define drc_draw
$(BUILD)/signoff/$(1)_drc_$(2)/report.json: $(BUILD)/signoff/$(1)_drc.key
	signoff run signoff/$(1).toml --only drc --seed $(2) -j $(DRC_CORES) --out $(BUILD)/signoff/$(1)_drc_$(2) > /dev/null
endef

define drc_coverage
drc-coverage-$(1): $(addsuffix /report.json,$(call DRC_RUNS,$(1)))
	$(IMAGE_PYTHON) scripts/drc_coverage.py --label $(1) --run $(BUILD)/signoff/$(1) \
	    $(foreach run,$(call DRC_RUNS,$(1)),--run $(run))
endef

$(foreach level,vector_unit vector_cluster,$(foreach seed,$(DRC_SEEDS_$(level)),\
    $(eval $(call drc_draw,$(level),$(seed))))$(eval $(call drc_coverage,$(level))))

# OWN CHECKS
# The targets that sign-off does not measure. Each check reads the netlists, parasitics or
# activity that it judges: the placed levels by default, the routed ones with STAGE=final.
# A placed level has no clock tree and only estimated parasitics, so its timing, skew and
# power figures are placed estimates. 'make checks' runs them all and prints a summary.
STAGE ?= placed
CHECKS := $(BUILD)/checks/$(STAGE)
RESULTS := $(CHECKS)/results
RTL_ACTIVITY := $(BUILD)/checks/rtl
WORKLOADS := full_load idle partial_load
SRAM_MODELS := models/fakeram7_256x256.v models/fakeram_256x64.v models/fakeregfile_64x64.v
CLUSTER_SDC := constraints/vector_cluster.drive.sdc constraints/vector_cluster.sdc
UNIT_SDC := constraints/vector_unit.drive.sdc constraints/vector_unit.sdc
OPENROAD_RUN ?= openroad -no_splash -exit -threads $(THREADS)
STA_RUN ?= sta -no_splash -exit -threads $(THREADS)
STA_SINGLE_RUN ?= sta -no_splash -exit -threads 1
record = | tee $(RESULTS)/$(1).txt

ifeq ($(STAGE),placed)
netlist_of = $(BUILD)/$(1)/placed.v
spef_of = $(CHECKS)/$(1).spef
STAGE_LABEL := placed estimate
TIMING_CLOCKS := ideal
else
# FINAL_ROOT may name a copy of the routed levels, to hold them still during a long run.
FINAL_ROOT ?= $(BUILD)
netlist_of = $(FINAL_ROOT)/$(1)/final/$(1).v
spef_of = $(FINAL_ROOT)/$(1)/final/$(1)_$(2).spef
STAGE_LABEL := $(STAGE)
TIMING_CLOCKS := propagated
endif
UNIT_NETLIST := $(call netlist_of,vector_unit)
CLUSTER_NETLIST := $(call netlist_of,vector_cluster)
NETLISTS := $(UNIT_NETLIST) $(CLUSTER_NETLIST)

OWN_CHECKS := scan-vector_unit scan-vector_cluster scan-vector_cluster-black-box reset-rtl reset-netlist \
    clock-gating slvt sram-idle-rtl sram-idle-netlist power flat-timing clock-skew-vector_unit \
    clock-skew-vector_cluster $(if $(filter final,$(STAGE)),ir)

# Parasitics that the checks estimate themselves, for a placed design alone
ESTIMATED_SPEF := $(if $(filter placed,$(STAGE)),$(CHECKS)/vector_unit.spef $(CHECKS)/vector_cluster.spef)

.PHONY: checks check-cases $(addprefix check-,$(OWN_CHECKS)) check-clock-skew
.SECONDARY: $(ESTIMATED_SPEF) $(foreach workload,$(WORKLOADS),$(RTL_ACTIVITY)/$(workload).window \
    $(RTL_ACTIVITY)/$(workload).saif $(CHECKS)/activity/$(workload).saif $(CHECKS)/power/$(workload).saif)

# The checks run side by side, THREADS sessions at a time on one thread each, the longest
# first. The summary keeps the order of OWN_CHECKS.
CHECK_ORDER := power flat-timing clock-skew-vector_cluster $(filter-out power flat-timing \
    clock-skew-vector_cluster,$(OWN_CHECKS))

checks:
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target THREADS=1 $(addprefix check-,$(CHECK_ORDER)) \
	    || true
	$(PYTHON) scripts/check_summary.py --results $(RESULTS) --stage "$(STAGE_LABEL)" $(addprefix check-,$(OWN_CHECKS))

$(RESULTS):
	mkdir -p $@

# SCAN SHIFT
# Every chain of a level is shifted at once in shift mode, each from its scan input to its
# scan output. The cluster runs once with the unit's netlist and once with empty units.
SCAN_HOLDS := --hold rst_n=1 --hold presetn=1

check-scan-vector_unit check-scan-vector_cluster check-scan-vector_cluster-black-box: check-scan-%: | $(RESULTS)
	$(PYTHON) scripts/scan_shift.py bench --top $(firstword $(subst -, ,$*)) --out $(CHECKS)/scan_$* \
	    $(if $(filter vector_unit,$*),--netlist $(UNIT_NETLIST),--netlist $(UNIT_NETLIST) --netlist $(CLUSTER_NETLIST) \
	    $(SCAN_HOLDS)) $(if $(filter %black-box,$*),--black-box vector_unit) $(call record,$@)
	$(PYTHON) scripts/sim_files.py --out $(CHECKS)/scan_$*/files.f \
	    $(if $(filter vector_unit,$*),--netlist $(UNIT_NETLIST),--netlist $(CLUSTER_NETLIST)) \
	    $(if $(filter vector_cluster,$*),--netlist $(UNIT_NETLIST)) \
	    $(if $(filter %black-box,$*),$(CHECKS)/scan_$*/vector_unit_black_box.v) \
	    $(SRAM_MODELS) $(CHECKS)/scan_$*/scan_shift_tb.sv
	status=0; $(call simulate,$(CHECKS)/scan_$*/files.f,scan_shift_tb,$(CHECKS)/scan_$*/sim.log,) || status=$$?; \
	$(PYTHON) scripts/scan_shift.py judge --chains $(CHECKS)/scan_$*/chains.json --log $(CHECKS)/scan_$*/sim.log \
	    --label "$*, $(STAGE)" --status $$status --lengths $(call record,$@)

# FOUR-STATE RESET
# Both resets held low with idle inputs, then released, on the RTL and on the cluster's
# netlist with the unit's netlist in each unit.
check-reset-rtl check-reset-netlist: check-reset-%: | $(RESULTS)
	$(PYTHON) scripts/sim_files.py --out $(CHECKS)/reset_$*/files.f \
	    $(if $(filter rtl,$*),--design designs/vector_cluster.json,$(foreach netlist,$(NETLISTS),--netlist $(netlist))) \
	    $(SRAM_MODELS) tests/cluster_reset_tb.sv
	status=0; $(call simulate,$(CHECKS)/reset_$*/files.f,cluster_reset_tb,$(CHECKS)/reset_$*/sim.log,) || status=$$?; \
	$(PYTHON) scripts/sim_verdict.py --log $(CHECKS)/reset_$*/sim.log --key RESET --status $$status \
	    --name "four-state reset ($(if $(filter rtl,$*),RTL,$(STAGE) netlists))" $(call record,$@)

# CLOCK GATING AND THRESHOLD VOLTAGE
check-clock-gating: | $(RESULTS)
	$(PYTHON) scripts/clock_gating.py $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --label $(STAGE) \
	    $(call record,$@)

check-slvt: | $(RESULTS)
	$(PYTHON) scripts/slvt_share.py $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --label $(STAGE) \
	    $(call record,$@)

# WORKLOAD ACTIVITY
# The bench's whole run of a workload gives its window. A second run ends with the window
# and writes the activity from its start. A netlist run is held to the RTL run at the
# window's end. WORKLOAD_PLUSARGS adds plusargs to every workload run.
WORKLOAD_PLUSARGS ?=
WORKLOAD_SCOPE := workload_window.bench.dut
BENCH_SOURCES := designs/vector_cluster.json tests/workload_window.sv $(wildcard rtl/*.sv tb/*.sv model/*.sv) \
    $(SRAM_MODELS)

$(RTL_ACTIVITY)/files.f: $(BENCH_SOURCES)
	$(PYTHON) scripts/sim_files.py --out $@ --design designs/vector_cluster.json --bench designs/vector_cluster.json \
	    $(SRAM_MODELS) tests/workload_window.sv

$(RTL_ACTIVITY)/%.window: $(RTL_ACTIVITY)/files.f
	status=0; $(call simulate,$<,workload_window,$(RTL_ACTIVITY)/$*_bench.log,+test=$* $(WORKLOAD_PLUSARGS)) \
	    || status=$$?; $(PYTHON) scripts/workload_window.py window --log $(RTL_ACTIVITY)/$*_bench.log --test $* --out $@

$(RTL_ACTIVITY)/%.saif: $(RTL_ACTIVITY)/%.window
	. $< && $(call simulate_activity,$(RTL_ACTIVITY)/files.f,workload_window,$(RTL_ACTIVITY)/$*_window.log,\
	    +test=$* $(WORKLOAD_PLUSARGS) +window_to_ns=$$TO_NS,$@,$(WORKLOAD_SCOPE),$$FROM_PS)

$(CHECKS)/activity/files.f: $(BENCH_SOURCES) $(NETLISTS)
	$(PYTHON) scripts/sim_files.py --out $@ $(foreach netlist,$(NETLISTS),--netlist $(netlist)) \
	    --bench designs/vector_cluster.json $(SRAM_MODELS) tests/workload_window.sv

$(CHECKS)/activity/%.saif: $(RTL_ACTIVITY)/%.saif $(CHECKS)/activity/files.f
	. $(RTL_ACTIVITY)/$*.window && $(call simulate_activity,$(CHECKS)/activity/files.f,workload_window,\
	    $(CHECKS)/activity/$*.log,+test=$* $(WORKLOAD_PLUSARGS) +window_to_ns=$$TO_NS,$@,$(WORKLOAD_SCOPE),$$FROM_PS)
	$(PYTHON) scripts/workload_window.py compare --log $(CHECKS)/activity/$*.log \
	    --reference $(RTL_ACTIVITY)/$*_window.log --test $* || (rm -f $@; exit 1)

# SRAM ENABLES IN IDLE
# On the RTL's idle activity, or with check-sram-idle-netlist on the netlists'.
check-sram-idle-rtl: $(RTL_ACTIVITY)/idle.saif | $(RESULTS)
	$(PYTHON) scripts/sram_idle.py --saif $< --window $(RTL_ACTIVITY)/idle.window \
	    $(foreach netlist,$(NETLISTS),--count-from $(netlist)) --label RTL $(call record,$@)

check-sram-idle-netlist: $(CHECKS)/activity/idle.saif | $(RESULTS)
	$(PYTHON) scripts/sram_idle.py --saif $< --window $(RTL_ACTIVITY)/idle.window \
	    $(foreach netlist,$(NETLISTS),--count-from $(netlist)) --label "$(STAGE) netlists" $(call record,$@)

# PARASITICS OF A PLACED LEVEL
# Estimated from the placement, for the checks that run before routing.
ESTIMATE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
estimate_lefs_vector_unit := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
estimate_lefs_vector_cluster := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/vector_unit/views/vector_unit.lef

$(BUILD)/checks/placed/%.spef: $(BUILD)/%/placed.def | $(CELL_LIBS) $(MACRO_LIBS)
	mkdir -p $(@D)
	CHECK_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" CHECK_LEFS="$(ESTIMATE_LEFS) $(estimate_lefs_$*)" CHECK_DEF=$< \
	CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_SPEF=$@ \
	    $(OPENROAD_RUN) scripts/estimate_spef.tcl > $(@:.spef=_spef.log) 2>&1 || (tail -5 $(@:.spef=_spef.log); exit 1)

# TIMING AND POWER SESSIONS
# $(call sta_design,NAME,CORNER,LIBS,MODE,CLOCKS) sets the design of the cluster with the
# unit's netlist and parasitics in each unit.
sta_design = CHECK_NAME="$(1)" CHECK_LIBS="$(3)" CHECK_NETLISTS="$(NETLISTS)" CHECK_TOP=vector_cluster \
    CHECK_SPEF=$(call spef_of,vector_cluster,$(2)) CHECK_BLOCK_SPEF=vector_unit=$(call spef_of,vector_unit,$(2)) \
    CHECK_SDC="$(CLUSTER_SDC)" SIGNOFF_MODE=$(4) CHECK_CLOCKS=$(5)
LIBS_ss := $(CELL_LIBS) $(MACRO_LIBS)
LIBS_ff := $(FAST_CELL_LIBS) $(MACRO_LIBS)
LIBS_tt := $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
ICG_LIBS_ss := $(call icg_libs,$(LIBS_ss))
ICG_LIBS_ff := $(call icg_libs,$(LIBS_ff))
ICG_LIBS_tt := $(call icg_libs,$(LIBS_tt))

# POWER
# Standard-cell power of the cluster in each workload window, at the typical corner, from
# the netlists' activity moved onto the cells' pins.
$(CHECKS)/power/%.saif: $(CHECKS)/activity/%.saif
	mkdir -p $(@D)
	$(PYTHON) scripts/saif_pins.py --saif $< --scope $(subst .,/,$(WORKLOAD_SCOPE)) \
	    $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --out $@

$(CHECKS)/power/%.txt: $(CHECKS)/power/%.saif $(ESTIMATED_SPEF) | $(LIBS_tt)
	$(call sta_design,power,tt,$(LIBS_tt),func,$(TIMING_CLOCKS)) CHECK_WORKLOAD=$* CHECK_SAIF=$< CHECK_OUT=$@ \
	    $(STA_SINGLE_RUN) scripts/power.tcl > $(@:.txt=.log) 2>&1 || (grep -h FAIL $(@:.txt=.log); exit 1)

check-power: $(foreach workload,$(WORKLOADS),$(CHECKS)/power/$(workload).txt) | $(RESULTS)
	$(PYTHON) scripts/power_fractions.py --full-load $(CHECKS)/power/full_load.txt --idle $(CHECKS)/power/idle.txt \
	    --partial-load $(CHECKS)/power/partial_load.txt --label "$(STAGE_LABEL)" $(call record,$@)

# IR DROP AT 1.25 TIMES FULL LOAD
# Sign-off's static analysis of each level at full load, from the runs of 'make signoff',
# scaled to 1.25 times the load, with the unit's own drop added in each copy.
IR_UNIT ?= $(BUILD)/signoff/vector_unit/ir
IR_CLUSTER ?= $(BUILD)/signoff/vector_cluster/ir

check-ir: | $(RESULTS)
	$(PYTHON) scripts/ir_map.py --unit-ir $(IR_UNIT) --cluster-ir $(IR_CLUSTER) \
	    --unit-def $(FINAL_ROOT)/vector_unit/final/vector_unit.def --cluster-def $(FINAL_ROOT)/vector_cluster/final/vector_cluster.def \
	    --volts 0.7 --scale 1.25 --limit-pct 3 --png $(CHECKS)/ir_map.png $(call record,$@)

# The map of the IR check, for the documents.
doc/images/ir_map.png: scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py --unit-ir $(IR_UNIT) --cluster-ir $(IR_CLUSTER) \
	    --unit-def $(BUILD)/vector_unit/final/vector_unit.def --cluster-def $(BUILD)/vector_cluster/final/vector_cluster.def \
	    --volts 0.7 --scale 1.25 --limit-pct 3 --png $@

# FLAT TIMING
# The cluster's netlist with the unit's netlist and parasitics in each unit, one session
# for each corner and mode.
TIMING_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift capture,$(CHECKS)/timing/$(corner)_$(mode).txt))

$(CHECKS)/timing/%.txt: FORCE $(ESTIMATED_SPEF) | $(ICG_LIBS_ss) $(ICG_LIBS_ff)
	mkdir -p $(@D)
	$(call sta_design,flat timing,$(firstword $(subst _, ,$*)),$(ICG_LIBS_$(firstword $(subst _, ,$*))),$(lastword \
	    $(subst _, ,$*)),$(TIMING_CLOCKS)) CHECK_CORNER=$(firstword $(subst _, ,$*)) CHECK_OUT=$@ \
	    CHECK_UNIT_SRAMS="fakeram_256x64 fakeregfile_64x64" \
	    $(STA_RUN) scripts/flat_timing.tcl > $(@:.txt=.log) 2>&1 || (grep -h FAIL $(@:.txt=.log); rm -f $@; exit 1)

check-flat-timing: | $(RESULTS)
	rm -f $(TIMING_RUNS)
	$(MAKE) --no-print-directory -k $(TIMING_RUNS) || true
	$(PYTHON) scripts/flat_timing_summary.py --label "$(STAGE_LABEL), $(TIMING_CLOCKS) clocks" $(TIMING_RUNS) \
	    $(call record,$@)

# CLOCK SKEW
# The unit alone against its limit, then the cluster flat against its own, with each unit
# against the unit's.
check-clock-skew: check-clock-skew-vector_unit check-clock-skew-vector_cluster

check-clock-skew-vector_unit: $(ESTIMATED_SPEF) | $(RESULTS) $(LIBS_ss)
	CHECK_NAME="clock skew vector_unit ($(STAGE_LABEL))" CHECK_LIBS="$(LIBS_ss)" CHECK_NETLISTS=$(UNIT_NETLIST) \
	CHECK_TOP=vector_unit CHECK_SPEF=$(call spef_of,vector_unit,ss) CHECK_BLOCK_SPEF= CHECK_SDC="$(UNIT_SDC)" \
	SIGNOFF_MODE=func CHECK_CLOCKS=propagated CHECK_CLOCK=clk CHECK_LIMIT=80 CHECK_BLOCK_LIMIT=80 \
	    $(STA_RUN) scripts/clock_skew.tcl 2>&1 | grep -E "^(PASS|FAIL) " $(call record,$@)

check-clock-skew-vector_cluster: $(ESTIMATED_SPEF) | $(RESULTS) $(LIBS_ss)
	$(call sta_design,clock skew vector_cluster ($(STAGE_LABEL)),ss,$(LIBS_ss),func,propagated) CHECK_CLOCK=clk \
	CHECK_LIMIT=100 CHECK_BLOCK_LIMIT=80 $(STA_RUN) scripts/clock_skew.tcl 2>&1 | grep -E "^(PASS|FAIL) " \
	    $(call record,$@)

# BAD INPUTS
# Every own check must fail on its bad input in tests/cases, with a FAIL line of its own.
CASES := $(BUILD)/checks/cases
# $(call expect_failure,COMMAND,NAME)
expect_failure = ($(1)) > $(CASES)/$(2).log 2>&1 && { echo "case $(2) passed a bad input"; exit 1; } \
    || grep -h -e "^  " -e "^FAIL " $(CASES)/$(2).log
case_design = CHECK_LIBS="$(LIBS_ss)" CHECK_NETLISTS="$(addprefix tests/cases/hierarchy_bad/,hier_block.v hier_top.v)" \
    CHECK_TOP=hier_top CHECK_SPEF=tests/cases/hierarchy_bad/hier_top.spef CHECK_SDC=tests/cases/hierarchy_bad/clock.sdc \
    CHECK_BLOCK_SPEF=hier_block=tests/cases/hierarchy_bad/$(1) SIGNOFF_MODE=func CHECK_CLOCKS=propagated

shift_case = CHECK_LIBS="$(1)" CHECK_NETLISTS=tests/cases/shift_bad/gated.v CHECK_TOP=gated \
    CHECK_SPEF=tests/cases/shift_bad/gated.spef CHECK_BLOCK_SPEF= CHECK_SDC=tests/cases/shift_bad/shift.sdc \
    SIGNOFF_MODE=shift CHECK_CLOCKS=propagated CHECK_CORNER=ss CHECK_UNIT_SRAMS=

check-cases: | $(LIBS_ss) $(ICG_LIBS_ss)
	mkdir -p $(CASES)
	@$(call expect_failure,$(PYTHON) scripts/scan_shift.py bench --netlist tests/cases/scan_bad/scan_bad.v \
	    --top scan_bad --out $(CASES)/scan && $(PYTHON) scripts/sim_files.py --out $(CASES)/scan/files.f \
	    --netlist tests/cases/scan_bad/scan_bad.v $(CASES)/scan/scan_shift_tb.sv \
	    && $(call simulate,$(CASES)/scan/files.f,scan_shift_tb,$(CASES)/scan/sim.log,) \
	    && $(PYTHON) scripts/scan_shift.py judge --chains $(CASES)/scan/chains.json --log $(CASES)/scan/sim.log \
	    --label "bad case" --lengths,scan)
	@$(call expect_failure,$(PYTHON) scripts/sim_files.py --out $(CASES)/reset/files.f \
	    tests/cases/reset_bad/vector_cluster.sv tests/cluster_reset_tb.sv \
	    && $(call simulate,$(CASES)/reset/files.f,cluster_reset_tb,$(CASES)/reset/sim.log,) ; \
	    $(PYTHON) scripts/sim_verdict.py --log $(CASES)/reset/sim.log --key RESET --name "four-state reset (bad case)",reset)
	@$(call expect_failure,$(PYTHON) scripts/clock_gating.py --netlist tests/cases/clock_gating_bad/gating_bad.v \
	    --label "bad case",clock_gating)
	@$(call expect_failure,$(PYTHON) scripts/slvt_share.py --netlist tests/cases/slvt_bad/slvt_bad.v --label "bad case",slvt)
	@$(call expect_failure,$(PYTHON) scripts/sram_idle.py --saif tests/cases/sram_idle_bad/idle.saif \
	    --window tests/cases/sram_idle_bad/idle.window --label "bad case",sram_idle)
	@$(call expect_failure,$(PYTHON) scripts/sram_idle.py --saif tests/cases/sram_idle_bad/missing.saif \
	    --window tests/cases/sram_idle_bad/idle.window --label "bad case without activity",sram_idle_missing)
	@$(call expect_failure,$(PYTHON) scripts/power_fractions.py --full-load tests/cases/power_bad/full_load.txt \
	    --idle tests/cases/power_bad/idle.txt --partial-load tests/cases/power_bad/partial_load.txt --label "bad case",power)
	@$(call expect_failure,$(call case_design,hier_block.spef) CHECK_NAME="flat timing (bad case)" CHECK_CORNER=ss \
	    CHECK_UNIT_SRAMS= CHECK_OUT=$(CASES)/timing.txt $(STA_RUN) scripts/flat_timing.tcl \
	    && $(PYTHON) scripts/flat_timing_summary.py --label "bad case" $(CASES)/timing.txt,flat_timing)
	@$(call expect_failure,$(call shift_case,$(LIBS_ss)) CHECK_NAME="flat timing in shift (bad case)" \
	    CHECK_OUT=$(CASES)/shift.txt $(STA_RUN) scripts/flat_timing.tcl,flat_timing_shift)
	@$(call shift_case,$(ICG_LIBS_ss)) CHECK_NAME="flat timing in shift (clock-gate copies)" \
	    CHECK_OUT=$(CASES)/shift_icg.txt $(STA_RUN) scripts/flat_timing.tcl > $(CASES)/flat_timing_shift_icg.log 2>&1 \
	    || { echo "flat timing in shift failed on the clock-gate copies"; exit 1; }
	@$(call expect_failure,$(call case_design,hier_block.spef) CHECK_NAME="clock skew (bad case)" CHECK_CLOCK=clk \
	    CHECK_LIMIT=100 CHECK_BLOCK_LIMIT=80 $(STA_RUN) scripts/clock_skew.tcl,clock_skew)
	@$(call expect_failure,$(call case_design,missing.spef) CHECK_NAME="clock skew (bad case without parasitics)" \
	    CHECK_CLOCK=clk CHECK_LIMIT=100 CHECK_BLOCK_LIMIT=80 $(STA_RUN) scripts/clock_skew.tcl,clock_skew_missing)
	@$(call expect_failure,$(PYTHON) scripts/ir_map.py --unit-ir tests/cases/ir_bad/unit --cluster-ir tests/cases/ir_bad/cluster \
	    --unit-def tests/cases/ir_bad/unit.def --cluster-def tests/cases/ir_bad/cluster.def --unit-master block \
	    --volts 0.7 --scale 1.25 --limit-pct 3,ir)
	@$(call expect_failure,$(PYTHON) scripts/ir_map.py --unit-ir tests/cases/ir_bad/unit --cluster-ir tests/cases/ir_bad/missing \
	    --unit-def tests/cases/ir_bad/unit.def --cluster-def tests/cases/ir_bad/cluster.def --unit-master block \
	    --volts 0.7 --scale 1.25 --limit-pct 3,ir_missing)
	@echo "every own check failed on its bad input"

# HAND-OFF
# The package for chip integration, from the routed levels: each level's GDS, netlist,
# parasitics, abstract, timing models and the constraints of every mode and corner, with a
# manifest. 'make handoff' builds it and then checks it from its own files, as its user
# would. A package for the chip team must come from committed sources, so the manifest
# refuses local changes unless HANDOFF_ALLOW_CHANGES is set.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_RESULTS := $(HANDOFF_WORK)/results
HANDOFF_LEVELS := vector_unit vector_cluster
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss ff tt
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_ALLOW_CHANGES ?=
OPENROAD_SINGLE_RUN ?= openroad -no_splash -exit -threads 1
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: handoff handoff-package handoff-checks check-handoff-cases check-handoff-pins-vector_unit \
    check-handoff-pins-vector_cluster check-handoff-timing

handoff: final-vector_cluster
	$(MAKE) --no-print-directory -j $(THREADS) THREADS=1 handoff-package
	$(MAKE) --no-print-directory handoff-checks

# Copies of the routed levels' files
handoff_sources = $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/views/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).spef)

define handoff_copy
$(HANDOFF)/$(1)/$(notdir $(2)): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach source,$(call handoff_sources,$(level)),\
    $(eval $(call handoff_copy,$(level),$(source)))))

# TIMING MODELS
# In func the package takes the flow's views, with the mode added to the file and library
# names. Shift and capture each get a session of their own, written as the flow writes its
# views: one corner loaded, the level's constraints in that mode without the driving cells,
# and the tree propagated, on the final DEF and that corner's parasitics. The cluster links
# the unit's model of the same mode and corner. Each session runs on one thread, so that
# THREADS of them run side by side.
HANDOFF_TEST_MODES := shift capture
handoff_lefs_vector_unit := $(ESTIMATE_LEFS) $(estimate_lefs_vector_unit)
handoff_lefs_vector_cluster := $(ESTIMATE_LEFS) $(estimate_lefs_vector_cluster)
handoff_unit_model = $(if $(filter vector_cluster,$(1)),$(HANDOFF)/vector_unit/vector_unit_$(2)_$(3).lib)

define handoff_func_model
$(HANDOFF)/$(1)/$(1)_func_$(2).lib: $(BUILD)/$(1)/views/$(1)_$(2).lib
	mkdir -p $$(@D)
	sed '2s/^library ($(1)_$(2)) {$$$$/library ($(1)_func_$(2)) {/' $$< > $$@
	grep -q '^library ($(1)_func_$(2)) {$$$$' $$@ || (echo "FAIL $$@: no library $(1)_$(2) in $$<"; rm -f $$@; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_func_model,$(level),$(corner)))))

# The router writes the test-mode models, as it writes the flow's views. The timer's own
# writer tabulates each clock arc against load alone, at one clock slew, and its arcs from
# the unit's clock to its outputs came out 10 to 49 ps later than flat timing.
define handoff_model
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1)_$(3).spef constraints/$(1).sdc \
    scripts/write_mode_model.tcl scripts/scan_hold.tcl $(call handoff_unit_model,$(1),$(2),$(3)) | $(ICG_LIBS_$(3))
	mkdir -p $$(@D) $(HANDOFF_WORK)/models
	CHECK_NAME="timing model $(1) $(2) $(3)" CHECK_LIBS="$(ICG_LIBS_$(3)) $(call handoff_unit_model,$(1),$(2),$(3))" \
	CHECK_LEFS="$(handoff_lefs_$(1))" CHECK_DEF=$(BUILD)/$(1)/final/$(1).def \
	CHECK_SPEF=$(BUILD)/$(1)/final/$(1)_$(3).spef CHECK_SDC=constraints/$(1).sdc SIGNOFF_MODE=$(2) \
	MODEL_LIBRARY=$(1)_$(2)_$(3) MODEL_CELL=$(1) CHECK_OUT=$$@ \
	    $(call layout,scripts/write_mode_model.tcl,$(HANDOFF_WORK)/models/$(1)_$(2)_$(3).log) > /dev/null 2>&1 \
	    || (grep -h FAIL $(HANDOFF_WORK)/models/$(1)_$(2)_$(3).log; tail -5 $(HANDOFF_WORK)/models/$(1)_$(2)_$(3).log; \
	    rm -f $$@; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_TEST_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_model,$(level),$(mode),$(corner))))))

# CONSTRAINTS OF EACH MODE AND CORNER
# Each written from a session of its own, as sign-off reads the routed level: the final DEF
# on the abstracts, one corner's libraries and parasitics, the level's constraints in that
# mode and the tree propagated. The cluster links the unit's model of the same mode.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1)_$(3).spef \
    constraints/$(1).drive.sdc constraints/$(1).sdc scripts/write_mode_sdc.tcl $(call handoff_unit_model,$(1),$(2),$(3)) \
    | $(ICG_LIBS_$(3))
	mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	CHECK_NAME="constraints $(1) $(2) $(3)" CHECK_LIBS="$(ICG_LIBS_$(3)) $(call handoff_unit_model,$(1),$(2),$(3))" \
	CHECK_LEFS="$(handoff_lefs_$(1))" CHECK_DEF=$(BUILD)/$(1)/final/$(1).def \
	CHECK_SPEF=$(BUILD)/$(1)/final/$(1)_$(3).spef CHECK_SDC="constraints/$(1).drive.sdc constraints/$(1).sdc" \
	SIGNOFF_MODE=$(2) CHECK_OUT=$$@ CHECK_FIGURES=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).figures \
	    $(OPENROAD_SINGLE_RUN) scripts/write_mode_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log; rm -f $$@; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,\
    $(notdir $(call handoff_sources,$(level)))) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# MANIFEST
# Every file with its checksum, the session that made it and what it leaves out. It is
# written again on every call, since the commit may change where no file does.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --package $(HANDOFF) --build $(BUILD) --work $(HANDOFF_WORK) \
	    --levels $(HANDOFF_LEVELS) --block vector_cluster=vector_unit=4 \
	    $(if $(HANDOFF_ALLOW_CHANGES),--allow-changes) --out $@

handoff-package: $(HANDOFF)/manifest.txt

# CHECKS OF THE PACKAGE
# Each reads the package alone. They all run, and a summary follows.
HANDOFF_CHECKS := pins-vector_unit pins-vector_cluster timing
# Model less flat slack allowed, derived in doc/handoff.rst
HANDOFF_TOLERANCE := 10

handoff-checks:
	rm -rf $(HANDOFF_RESULTS)
	mkdir -p $(HANDOFF_RESULTS)
	$(MAKE) --no-print-directory -k $(addprefix check-handoff-,$(HANDOFF_CHECKS)) || true
	$(PYTHON) scripts/check_summary.py --results $(HANDOFF_RESULTS) --stage "hand-off package" \
	    $(addprefix check-handoff-,$(HANDOFF_CHECKS))

check-handoff-pins-vector_unit check-handoff-pins-vector_cluster: check-handoff-pins-%:
	mkdir -p $(HANDOFF_RESULTS)
	$(HANDOFF_PYTHON) scripts/lef_pins_gds.py --lef $(HANDOFF)/$*/$*.lef --gds $(HANDOFF)/$*/$*.gds --cell $* \
	    --lyt $(LAYER_MAP) --label $* | tee $(HANDOFF_RESULTS)/$@.txt

# MODEL AGAINST FLAT TIMING
# The cluster's netlist with the unit's timing model of the mode in each unit, against the
# cluster and unit netlists with both levels' parasitics, each mode and corner on the
# package's own constraints of the cluster. Both sides link the clock-gate copies of the
# sequential libraries, as the models were written on them.
handoff_timing_libs = $(ICG_LIBS_$(1)) $(if $(filter model,$(2)),$(HANDOFF)/vector_unit/vector_unit_$(3)_$(1).lib)
handoff_timing_design = CHECK_LIBS="$(call handoff_timing_libs,$(2),$(1),$(3))" \
    CHECK_NETLISTS="$(if $(filter flat,$(1)),$(HANDOFF)/vector_unit/vector_unit.v) $(HANDOFF)/vector_cluster/vector_cluster.v" \
    CHECK_TOP=vector_cluster CHECK_SPEF=$(HANDOFF)/vector_cluster/vector_cluster_$(2).spef \
    CHECK_BLOCK_SPEF="$(if $(filter flat,$(1)),vector_unit=$(HANDOFF)/vector_unit/vector_unit_$(2).spef)" \
    CHECK_UNIT_SRAMS="$(if $(filter flat,$(1)),fakeram_256x64 fakeregfile_64x64)" \
    CHECK_SDC=$(HANDOFF)/vector_cluster/vector_cluster_$(3)_$(2).sdc SIGNOFF_MODE=$(3) CHECK_CORNER=$(2) \
    CHECK_CLOCKS=propagated

define handoff_timing
$(HANDOFF_WORK)/timing/$(1)_$(2)_$(3).txt: $(HANDOFF_FILES) scripts/model_timing.tcl scripts/load_design.tcl \
    scripts/scan_hold.tcl | $(ICG_LIBS_$(3))
	mkdir -p $$(@D)
	$(call handoff_timing_design,$(1),$(3),$(2)) CHECK_NAME="$(1) timing" CHECK_OUT=$$@ \
	    $(STA_SINGLE_RUN) scripts/model_timing.tcl > $$(@:.txt=.log) 2>&1 || (grep -h FAIL $$(@:.txt=.log); rm -f $$@; exit 1)
endef
$(foreach kind,model flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_timing,$(kind),$(mode),$(corner))))))

HANDOFF_TIMING_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    --pair $(HANDOFF_WORK)/timing/model_$(mode)_$(corner).txt $(HANDOFF_WORK)/timing/flat_$(mode)_$(corner).txt \
    $(HANDOFF_WORK)/sdc/vector_cluster_$(mode)_$(corner).figures))

check-handoff-timing:
	mkdir -p $(HANDOFF_RESULTS)
	$(MAKE) --no-print-directory -k -j $(THREADS) $(foreach kind,model flat,$(foreach mode,$(HANDOFF_MODES),\
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing/$(kind)_$(mode)_$(corner).txt))) || true
	$(PYTHON) scripts/model_timing_compare.py --label "vector_cluster on vector_unit's model" \
	    --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_TIMING_PAIRS) | tee $(HANDOFF_RESULTS)/$@.txt

# BAD INPUTS OF THE PACKAGE CHECKS
# A LEF whose pins are swapped, moved, lengthened and on the wrong layer, against the GDS
# of its own small DEF. A timing model of the bad hierarchy's block whose arcs are far
# faster than the block's netlist, a model session's file cut off inside a line, and shift
# timed through a clock gate of the kit's own library.
check-handoff-cases: | $(LIBS_ss) $(ICG_LIBS_ss)
	mkdir -p $(CASES)
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/def_to_gds.py --def tests/cases/lef_pins_bad/block.def \
	    --lyt $(LAYER_MAP) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(CASES)/pin_block.gds \
	    && $(HANDOFF_PYTHON) scripts/lef_pins_gds.py --lef tests/cases/lef_pins_bad/pin_block.lef \
	    --gds $(CASES)/pin_block.gds --cell pin_block --lyt $(LAYER_MAP) --label "bad case",lef_pins)
	@$(call expect_failure,CHECK_NAME="model timing (bad case)" CHECK_LIBS="$(LIBS_ss) \
	    tests/cases/model_timing_bad/hier_block.lib" CHECK_NETLISTS=tests/cases/hierarchy_bad/hier_top.v \
	    CHECK_TOP=hier_top CHECK_SPEF=tests/cases/hierarchy_bad/hier_top.spef CHECK_BLOCK_SPEF= CHECK_UNIT_SRAMS= \
	    CHECK_SDC=tests/cases/hierarchy_bad/clock.sdc SIGNOFF_MODE=func CHECK_CORNER=ss CHECK_CLOCKS=propagated \
	    CHECK_OUT=$(CASES)/model_timing_model.txt $(STA_RUN) scripts/model_timing.tcl \
	    && $(call case_design,hier_block.spef) CHECK_NAME="flat timing (bad case)" CHECK_CORNER=ss \
	    CHECK_UNIT_SRAMS= CHECK_OUT=$(CASES)/model_timing_flat.txt $(STA_RUN) scripts/model_timing.tcl \
	    && $(PYTHON) scripts/model_timing_compare.py --label "bad case" --tolerance $(HANDOFF_TOLERANCE) \
	    --pair $(CASES)/model_timing_model.txt $(CASES)/model_timing_flat.txt \
	    tests/cases/model_timing_bad/written.figures,model_timing)
	@$(call expect_failure,$(PYTHON) scripts/model_timing_compare.py --label "bad case cut off" \
	    --tolerance $(HANDOFF_TOLERANCE) --pair tests/cases/model_timing_bad/cut.txt \
	    tests/cases/model_timing_bad/cut.txt tests/cases/model_timing_bad/written.figures,model_timing_cut)
	@$(call expect_failure,$(call shift_case,$(LIBS_ss)) CHECK_NAME="model timing in shift (bad case)" \
	    CHECK_OUT=$(CASES)/model_timing_shift.txt $(STA_RUN) scripts/model_timing.tcl,model_timing_shift)
	@$(call shift_case,$(ICG_LIBS_ss)) CHECK_NAME="model timing in shift (clock-gate copies)" \
	    CHECK_OUT=$(CASES)/model_timing_shift_icg.txt $(STA_RUN) scripts/model_timing.tcl \
	    > $(CASES)/model_timing_shift_icg.log 2>&1 \
	    || { echo "model timing in shift failed on the clock-gate copies"; exit 1; }
	@echo "every package check failed on its bad input"

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)/vector_unit $(BUILD)/vector_cluster $(BUILD)/vector_unit_lanes6 $(BUILD)/vector_unit_lanes8 $(LIB)
