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

.PHONY: all ci model-check model-check-eco bench mutants bench-eco mutants-eco cycle-figures op-rate libs corner-libs synth place report views sizing images versions clean FORCE signoff checks drc-coverage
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
# The model's own corner checks, of the released model and of the last ECO's patched copy,
# then sign-off's design, bench and mutant checks.
define model_check
	mkdir -p $(2)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module model_check_tb -Mdir $(2)/obj \
	    $(1)/vcl_model_pkg.sv $(1)/model_check_tb.sv > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
	$(2)/obj/Vmodel_check_tb | tee $(2)/run.log
	grep -qx "BENCH PASS" $(2)/run.log && ! grep -q "BENCH FAIL" $(2)/run.log
endef

model-check:
	$(call model_check,model,$(BUILD)/model)

model-check-eco: eco-src
	$(call model_check,$(ECO_SRC)/model,$(ECO_B)/model_check)

bench:
	signoff run signoff/vector_cluster.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_bench

mutants:
	signoff run signoff/vector_cluster.toml --only mutants --out $(BUILD)/signoff/ci_mutants

# CI
ci: model-check model-check-eco bench mutants bench-eco mutants-eco synth-vector_unit place-vector_unit check-floorplan-vector_unit \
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

# Each level's spare cells (flow/spares.tcl) in red among its other cells, each drawn
# 1 um larger so that a group shows at this scale.
doc/images/vector_unit_spares.png: final-vector_unit
	$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_unit/final/vector_unit.def $(IMAGE_LEFS) \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --mark $(BUILD)/vector_unit/reports/spare_cells.txt --grow 1.0 --png $@ --width 420

doc/images/vector_cluster_spares.png: final-vector_cluster
	$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_cluster/final/vector_cluster.def $(IMAGE_LEFS) \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(BUILD)/vector_unit/views/vector_unit.lef \
	    --mark $(BUILD)/vector_cluster/reports/spare_cells.txt --grow 1.0 --png $@ --width 520

# The spare gates that an ECO uses in blue, among the cluster's other spare cells in red.
define eco_image
doc/images/vector_cluster_$(1)_spares.png: eco-$(1)
	$$(IMAGE_PYTHON) scripts/layout_image.py --def $(BUILD)/vector_cluster_$(1)/final/vector_cluster.def $$(IMAGE_LEFS) \
	    --lef $$(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(BUILD)/vector_unit/views/vector_unit.lef \
	    --mark $(BUILD)/vector_cluster/reports/spare_cells.txt \
	    --second $(BUILD)/vector_cluster_$(1)/reports/eco_spares_used.txt --grow 1.0 --png $$@ --width 520
endef

images: doc/images/vector_unit_placed.png doc/images/vector_cluster_placed.png doc/images/vector_unit_routed.png \
    doc/images/vector_cluster_routed.png doc/images/vector_unit_spares.png doc/images/vector_cluster_spares.png \
    $(foreach eco,$(ECOS),doc/images/vector_cluster_$(eco)_spares.png)

# SUPPLY SOURCES
# Sign-off feeds the cluster's grid at its bumps, written from the routed grid.
signoff/vector_cluster.bumps.toml: final-vector_cluster scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(BUILD)/vector_cluster/final/vector_cluster.def \
	    --config flow/vector_cluster/config.mk --out $@

# ECOS ON THE RELEASED CLUSTER
# The sources stay release 2.0's. Each ECO's copy of them takes its own patches after those
# of every ECO before it, and the patched RTL is synthesized as the cluster for the
# equivalence proof. Its layout is the filled cluster of the ECO before it (release 2.0's
# for the first) with the change mapped onto the spare gates in metal alone
# (eco/NAME/config.mk), followed by fill, views, the final report and the GDS. The last
# ECO of the list is the cluster that sign-off, the own checks, the bench and the hand-off
# take; ECO_NAME=eco2 makes them take an earlier one.
ECOS := eco2 eco3
ECO_NAME ?= $(lastword $(ECOS))
eco_title_eco2 := ECO 2 on release 2.0
eco_title_eco3 := ECO 3 on release 2.1, which is ECO 2 on release 2.0
eco_build = $(BUILD)/vector_cluster_$(1)
# An ECO and every ECO before it, in order.
eco_chain = $(if $(filter $(1),$(firstword $(2))),$(1),$(firstword $(2)) $(call eco_chain,$(1),$(wordlist 2,$(words $(2)),$(2))))
eco_patches = $(foreach eco,$(call eco_chain,$(1),$(ECOS)),$(sort $(wildcard eco/$(eco)/*.patch)))
eco_sources = $(foreach eco,$(call eco_chain,$(1),$(ECOS)),$(sort $(wildcard eco/$(eco)/*.patch)) eco/$(eco)/spares.txt)
eco_before = $(lastword $(filter-out $(1),$(call eco_chain,$(1),$(ECOS))))
eco_base_build = $(if $(call eco_before,$(1)),$(call eco_build,$(call eco_before,$(1))),$(BUILD)/vector_cluster)

ECO_B := $(call eco_build,$(ECO_NAME))
ECO_SRC := $(ECO_B)/src
ECO_SOURCES := $(call eco_sources,$(ECO_NAME))
ECO_BASE_B := $(call eco_base_build,$(ECO_NAME))

.PHONY: eco eco-src eco-synth eco-paths bench-eco mutants-eco $(addprefix eco-,$(ECOS)) $(addprefix eco-src-,$(ECOS))

define eco_rules
$(call eco_build,$(1))/src.key: FORCE
	mkdir -p $(call eco_build,$(1))
	$$(PYTHON) scripts/stage_key.py $$@ $$(sort $$(wildcard rtl/* model/* tb/*)) $(call eco_patches,$(1))

$(call eco_build,$(1))/src/applied: $(call eco_build,$(1))/src.key
	rm -rf $(call eco_build,$(1))/src
	mkdir -p $(call eco_build,$(1))/src
	cp -r rtl model tb $(call eco_build,$(1))/src/
	for patch in $(call eco_patches,$(1)); do \
	    patch -p1 -s -d $(call eco_build,$(1))/src --no-backup-if-mismatch < $$$$patch; done
	touch $$@

eco-src-$(1): $(call eco_build,$(1))/src/applied

eco-$(1): eco-src-$(1) libs corner-libs $(if $(call eco_before,$(1)),eco-$(call eco_before,$(1)),final-vector_cluster)
	$$(MAKE) --no-print-directory -f flow/level.mk LEVEL=vector_cluster B_SUFFIX=_$(1) \
	    RTL_DIR=$(call eco_build,$(1))/src/rtl ECO_CONFIG=eco/$(1)/config.mk synth final
endef
$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))
$(foreach eco,$(ECOS),$(eval $(call eco_image,$(eco))))

eco-src: eco-src-$(ECO_NAME)

eco-synth: eco-src libs
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=vector_cluster B_SUFFIX=_$(ECO_NAME) \
	    RTL_DIR=$(ECO_SRC)/rtl ECO_CONFIG=eco/$(ECO_NAME)/config.mk synth

eco: eco-$(ECO_NAME)

bench-eco: eco-src
	signoff run signoff/vector_cluster_$(ECO_NAME).toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_bench_$(ECO_NAME)

mutants-eco: eco-src
	signoff run signoff/vector_cluster_$(ECO_NAME).toml --only mutants --out $(BUILD)/signoff/ci_mutants_$(ECO_NAME)

# SIGN-OFF
# Every level from its sources to GDS, the ECOs on release 2.0's cluster, the sign-off
# command at the unit and at the last ECO's cluster, then the own checks on both. Release
# 2.0's cluster and the earlier ECOs are the bases of the last and are rebuilt to their GDS;
# make signoff-vector_cluster and signoff-vector_cluster_NAME sign them off again. Every
# part runs even when an earlier one fails. A level's run is made again only when the content of what it
# judges changes: its configuration and limits, its rows in signoff/pending, the sources,
# constraints and models, its netlists and layout, the blocks' views and whole runs, and the
# command's version. A run that fails is always made again.
# SIGNOFF_FLAGS adds options to every run (--record at a release).
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS := vector_unit vector_cluster $(addprefix vector_cluster_,$(ECOS))
SIGNOFF_RUNS := vector_unit vector_cluster_$(ECO_NAME)
SIGNOFF_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv constraints/*.sdc models/*.v))
signoff_build = $(BUILD)/$(1)/final/$(if $(filter $(addprefix vector_cluster_,$(ECOS)),$(1)),vector_cluster,$(1))
signoff_synth = $(BUILD)/$(1)/synth/synth.v
# The cluster's runs also read the unit's views, GDS and whole run; an ECO's, its patched
# sources and the layout before it, which [frozen] compares with.
UNIT_BLOCK_FILES = $(BUILD)/vector_unit/views/vector_unit.lef $(foreach corner,ss ff tt,\
    $(BUILD)/vector_unit/views/vector_unit_$(corner).lib) $(BUILD)/vector_unit/final/vector_unit.gds \
    $(wildcard $(BUILD)/signoff/vector_unit/report.json)
signoff_inputs_vector_unit :=
signoff_inputs_vector_cluster = signoff/vector_cluster.bumps.toml $(UNIT_BLOCK_FILES)
$(foreach eco,$(ECOS),$(eval signoff_inputs_vector_cluster_$(eco) = signoff/vector_cluster.bumps.toml \
    $$(UNIT_BLOCK_FILES) $(call eco_sources,$(eco)) $(call eco_base_build,$(eco))/final/vector_cluster.def))

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))

define signoff_level
$(BUILD)/signoff/$(1).key: FORCE
	$(PYTHON) scripts/stage_key.py $$@ --value "$$$$(signoff --version 2>&1)" --value="$(SIGNOFF_FLAGS)" \
	    --value "$$$$(grep -E '^$(1):' signoff/pending || true)" signoff/$(1).toml signoff/$(1).limits.toml \
	    designs/$(1).json $(SIGNOFF_SOURCES) $(call signoff_synth,$(1)) $(addprefix $(call signoff_build,$(1)),.def .gds) \
	    $$(signoff_inputs_$(1))

# A run that does not pass loses report.json, so that make runs it again; its report stays
# as report_last.json for the records.
$(BUILD)/signoff/$(1)/report.json: $(BUILD)/signoff/$(1).key
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
	    || { status=$$$$?; cp $(BUILD)/signoff/$(1)/report.json $(BUILD)/signoff/$(1)/report_last.json; exit $$$$status; }

signoff-$(1): $(BUILD)/signoff/$(1)/report.json
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

# The own checks that read no sign-off run go beside the sign-off runs, THREADS sessions
# at a time, with their output in build/checks/final/before_ir.log; the IR check and the
# summary follow the runs.
signoff: final-vector_unit final-vector_cluster eco
	mkdir -p $(BUILD)/checks/final
	status=0; \
	$(MAKE) --no-print-directory checks-before-ir STAGE=final CLUSTER_BUILD=$(ECO_B) > $(BUILD)/checks/final/before_ir.log 2>&1 & checks=$$!; \
	for level in $(SIGNOFF_RUNS); do \
	    $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	wait $$checks || status=1; \
	grep -h -e "^PASS" -e "^FAIL" -e "^  " $(BUILD)/checks/final/before_ir.log || true; \
	$(MAKE) --no-print-directory checks-ir STAGE=final CLUSTER_BUILD=$(ECO_B) || status=1; \
	exit $$status

# CYCLE FIGURES
# Cycle counts that the documents give, on the released RTL (the last ECO's sources), read
# by tests/cycle_probe.sv beside runs of the cluster's bench: how long a BIST run holds
# cmd_ready low, and the gap between two DOT operations of a unit. tests/op_rate_probe.sv
# drives the cluster's ports alone and times DOT operations back to back (make op-rate).
CYCLE_FIGURES := $(BUILD)/cycle_figures
CYCLE_RUNS := bist int16_long random_1 random_2
cycle_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(lastword $(subst _, ,$(1))),+test=$(1))

$(CYCLE_FIGURES)/files.f: $(ECO_SRC)/applied designs/vector_cluster_$(ECO_NAME).json tests/cycle_probe.sv
	mkdir -p $(@D)
	$(PYTHON) scripts/sim_files.py --out $@ --design designs/vector_cluster_$(ECO_NAME).json \
	    --bench designs/vector_cluster_$(ECO_NAME).json \
	    models/fakeram7_256x256.v models/fakeram_256x64.v models/fakeregfile_64x64.v tests/cycle_probe.sv

$(CYCLE_FIGURES)/op_rate/files.f: $(ECO_SRC)/applied designs/vector_cluster_$(ECO_NAME).json tests/op_rate_probe.sv
	mkdir -p $(@D)
	$(PYTHON) scripts/sim_files.py --out $@ --design designs/vector_cluster_$(ECO_NAME).json \
	    --bench designs/vector_cluster_$(ECO_NAME).json \
	    models/fakeram7_256x256.v models/fakeram_256x64.v models/fakeregfile_64x64.v tests/op_rate_probe.sv

$(CYCLE_FIGURES)/op_rate.log: $(CYCLE_FIGURES)/op_rate/files.f
	$(call simulate,$<,op_rate_probe,$@.part,)
	grep -q "^PROBE PASS" $@.part
	mv $@.part $@

op-rate: $(CYCLE_FIGURES)/op_rate.log
	@grep "^PROBE op" $<

$(CYCLE_FIGURES)/%.log: $(CYCLE_FIGURES)/files.f
	$(call simulate,$<,cycle_probe,$@.part,$(call cycle_plusargs,$*))
	grep -q "BENCH PASS" $@.part
	mv $@.part $@

cycle-figures: $(foreach run,$(CYCLE_RUNS),$(CYCLE_FIGURES)/$(run).log)
	@echo "BIST, cmd_ready low (cycles, runs):"
	@grep -h "PROBE bist" $^ | awk '{print $$NF}' | sort -n | uniq -c
	@echo "gap between DOT operations of a unit (cycles, cases):"
	@grep -h "PROBE gap" $^ | awk '{print $$NF}' | sort -n | uniq -c

# DRC COVERAGE
# Further DRC draws on the routed levels (mk/drc.mk).
include mk/drc.mk

# OWN CHECKS AND HAND-OFF
# The own checks (mk/checks.mk) and the hand-off package (mk/handoff.mk).
include mk/checks.mk
include mk/handoff.mk

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)/vector_unit $(BUILD)/vector_cluster $(BUILD)/vector_unit_lanes6 $(BUILD)/vector_unit_lanes8 $(LIB)

# ECO PATHS
# Setup at SS and hold at FF in each mode at the last ECO's endpoints, on the layout before
# it and on its own, each with its final parasitics and the unit's timing views. The
# endpoints are the moved data pins and the ends of the worst hold paths through each
# changed net (the edit stage's hold reports).
ECO_PATHS := $(ECO_B)/paths
eco_layout_base := $(ECO_BASE_B)/final/vector_cluster
eco_layout_eco := $(ECO_B)/final/vector_cluster
eco_path_runs := $(foreach layout,base eco,$(foreach mode,func shift capture,$(foreach corner,ss ff,\
    $(ECO_PATHS)/$(layout)_$(mode)_$(corner).tsv)))

$(ECO_PATHS)/endpoints.txt: eco
	mkdir -p $(@D)
	{ sed -n 's/^\(.*\)\/D .* -> .*$$/\1\/D/p' $(ECO_B)/reports/eco_spares.txt | tr -d '\\'; \
	    awk 'NF == 4 && $$2 != "hold" {print $$4}' $(ECO_B)/reports/eco_hold_*.txt; } \
	    | sort -u | sed 's/\[/\\[/g; s/\]/\\]/g' > $@

$(ECO_PATHS)/%.tsv: $(ECO_PATHS)/endpoints.txt | $(ICG_LIBS_ss) $(ICG_LIBS_ff)
	$(eval eco_run := $(subst _, ,$*))
	CHECK_NAME="eco paths $*" \
	CHECK_LIBS="$(ICG_LIBS_$(word 3,$(eco_run))) $(BUILD)/vector_unit/views/vector_unit_$(word 3,$(eco_run)).lib" \
	CHECK_NETLISTS=$(eco_layout_$(word 1,$(eco_run))).v CHECK_TOP=vector_cluster \
	CHECK_SPEF=$(eco_layout_$(word 1,$(eco_run)))_$(word 3,$(eco_run)).spef CHECK_BLOCK_SPEF= \
	CHECK_SDC="$(CLUSTER_SDC)" SIGNOFF_MODE=$(word 2,$(eco_run)) CHECK_CLOCKS=propagated \
	CHECK_ENDPOINTS=$< CHECK_OUT=$@ $(STA_RUN) scripts/eco_paths.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }

eco-paths: $(eco_path_runs)
	{ printf 'endpoint\tmode\tsetup SS base\tsetup SS ECO\thold FF base\thold FF ECO\n'; \
	for mode in func shift capture; do \
	    paste $(ECO_PATHS)/base_$${mode}_ss.tsv $(ECO_PATHS)/eco_$${mode}_ss.tsv \
	        $(ECO_PATHS)/base_$${mode}_ff.tsv $(ECO_PATHS)/eco_$${mode}_ff.tsv \
	        | awk -F'\t' -v mode=$$mode '{print $$1 "\t" mode "\t" $$2 "\t" $$5 "\t" $$9 "\t" $$12}'; \
	done; } | tee $(ECO_PATHS)/paths.tsv
