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

# BUILD FOLDERS
# The cluster is handed off as the last ECO (ECO_NAME), the unit as released in 2.0.
# HANDOFF_CLUSTER_BUILD=$(BUILD)/vector_cluster builds the package of release 2.0 again.
HANDOFF_RELEASE := release 2.0
HANDOFF_CLUSTER_BUILD ?= $(ECO_B)
handoff_eco := $(filter $(abspath $(ECO_B)),$(abspath $(HANDOFF_CLUSTER_BUILD)))
handoff_build_vector_unit := $(BUILD)/vector_unit
handoff_build_vector_cluster := $(HANDOFF_CLUSTER_BUILD)
handoff_origin_vector_unit := $(HANDOFF_RELEASE)
handoff_origin_vector_cluster := $(if $(handoff_eco),$(eco_title_$(ECO_NAME)),$(HANDOFF_RELEASE))
handoff_patches_vector_cluster := $(if $(handoff_eco),$(ECO_SOURCES))

.PHONY: handoff handoff-package handoff-checks check-handoff-cases check-handoff-pins-vector_unit \
    check-handoff-pins-vector_cluster check-handoff-timing

handoff: $(if $(handoff_eco),eco,final-vector_cluster)
	$(MAKE) --no-print-directory -j $(THREADS) THREADS=1 handoff-package
	$(MAKE) --no-print-directory handoff-checks

# A level's files are made again when its build folder changes, whatever their dates.
handoff_key = $(HANDOFF_WORK)/$(1).key

$(foreach level,$(HANDOFF_LEVELS),$(call handoff_key,$(level))): $(call handoff_key,%): FORCE
	$(PYTHON) scripts/stage_key.py $@ --value "$(abspath $(handoff_build_$*))"

# Copies of the routed levels' files
handoff_sources = $(handoff_build_$(1))/final/$(1).gds $(handoff_build_$(1))/final/$(1).v \
    $(handoff_build_$(1))/views/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_build_$(1))/final/$(1)_$(corner).spef)

define handoff_copy
$(HANDOFF)/$(1)/$(notdir $(2)): $(2) $(call handoff_key,$(1))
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
$(HANDOFF)/$(1)/$(1)_func_$(2).lib: $(handoff_build_$(1))/views/$(1)_$(2).lib $(call handoff_key,$(1))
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
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(handoff_build_$(1))/final/$(1).def $(handoff_build_$(1))/final/$(1)_$(3).spef \
    $(call handoff_key,$(1)) constraints/$(1).sdc scripts/write_mode_model.tcl scripts/load_layout.tcl \
    scripts/scan_hold.tcl $(call handoff_unit_model,$(1),$(2),$(3)) | $(ICG_LIBS_$(3))
	mkdir -p $$(@D) $(HANDOFF_WORK)/models
	CHECK_NAME="timing model $(1) $(2) $(3)" CHECK_LIBS="$(ICG_LIBS_$(3)) $(call handoff_unit_model,$(1),$(2),$(3))" \
	CHECK_LEFS="$(handoff_lefs_$(1))" CHECK_DEF=$(handoff_build_$(1))/final/$(1).def \
	CHECK_SPEF=$(handoff_build_$(1))/final/$(1)_$(3).spef CHECK_SDC=constraints/$(1).sdc SIGNOFF_MODE=$(2) \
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
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(handoff_build_$(1))/final/$(1).def $(handoff_build_$(1))/final/$(1)_$(3).spef \
    $(call handoff_key,$(1)) constraints/$(1).drive.sdc constraints/$(1).sdc scripts/write_mode_sdc.tcl \
    scripts/load_layout.tcl $(call handoff_unit_model,$(1),$(2),$(3)) | $(ICG_LIBS_$(3))
	mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	CHECK_NAME="constraints $(1) $(2) $(3)" CHECK_LIBS="$(ICG_LIBS_$(3)) $(call handoff_unit_model,$(1),$(2),$(3))" \
	CHECK_LEFS="$(handoff_lefs_$(1))" CHECK_DEF=$(handoff_build_$(1))/final/$(1).def \
	CHECK_SPEF=$(handoff_build_$(1))/final/$(1)_$(3).spef CHECK_SDC="constraints/$(1).drive.sdc constraints/$(1).sdc" \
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
# Every file with its checksum, the session that made it and what it leaves out, and each
# level's build folder and origin. It is written again on every call, since the commit may
# change where no file does.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --package $(HANDOFF) --work $(HANDOFF_WORK) \
	    --levels $(HANDOFF_LEVELS) --block vector_cluster=vector_unit=4 \
	    $(foreach level,$(HANDOFF_LEVELS),--level-build $(level)=$(handoff_build_$(level)) \
	    --origin "$(level)=$(handoff_origin_$(level))" $(addprefix --patch $(level)=,$(handoff_patches_$(level)))) \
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
