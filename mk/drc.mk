# DRC COVERAGE
# Sign-off's DRC checks a sample of each die's windows. Further draws on the same layouts,
# each in its own folder, are counted together with the run of 'make signoff'. A draw is
# made again only when its level's GDS or configuration changes in content. Draws run side
# by side under make -j, DRC_CORES each.
DRC_LEVELS := vector_unit vector_cluster vector_cluster_eco2 vector_cluster_eco3
DRC_SEEDS_vector_unit ?= 2 3 4 5
DRC_SEEDS_vector_cluster ?= 2 3 4 5 6 7 8
DRC_SEEDS_vector_cluster_eco2 ?= 2 3 4 5 6 7 8
DRC_SEEDS_vector_cluster_eco3 ?= 2 3 4 5 6 7 8
DRC_CORES ?= 4
DRC_RUNS = $(foreach seed,$(DRC_SEEDS_$(1)),$(BUILD)/signoff/$(1)_drc_$(seed))

# The ECO'd cluster keeps the cluster's file names in a build of its own.
DRC_GDS_vector_cluster_eco2 := $(BUILD)/vector_cluster_eco2/final/vector_cluster.gds
DRC_GDS_vector_cluster_eco3 := $(BUILD)/vector_cluster_eco3/final/vector_cluster.gds
drc_gds = $(or $(DRC_GDS_$(1)),$(BUILD)/$(1)/final/$(1).gds)

drc-coverage: drc-coverage-vector_unit drc-coverage-vector_cluster

$(BUILD)/signoff/%_drc.key: FORCE
	$(PYTHON) scripts/stage_key.py $@ $(call drc_gds,$*) signoff/$*.toml signoff/$*.limits.toml

define drc_draw
$(BUILD)/signoff/$(1)_drc_$(2)/report.json: $(BUILD)/signoff/$(1)_drc.key
	signoff run signoff/$(1).toml --only drc --seed $(2) -j $(DRC_CORES) --out $(BUILD)/signoff/$(1)_drc_$(2) > /dev/null
endef

define drc_coverage
drc-coverage-$(1): $(addsuffix /report.json,$(call DRC_RUNS,$(1)))
	$(IMAGE_PYTHON) scripts/drc_coverage.py --label $(1) --run $(BUILD)/signoff/$(1) \
	    $(foreach run,$(call DRC_RUNS,$(1)),--run $(run))
endef

$(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS_$(level)),\
    $(eval $(call drc_draw,$(level),$(seed))))$(eval $(call drc_coverage,$(level))))
