# hand-off views for chip integration: GDS, LEF, Liberty by corner, final netlist, SPEF by RC corner and
# SDC by mode of both levels, in build/handoff/LEVEL with a list of checksums
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist

# the RC corners' parasitics come with each level's final extraction
define handoff_parasitics
$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/final_$(corner).spef): build/$(1)/final.spef ;
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_parasitics,$(level))))

# timing views of the top, one corner a session, as the partition's
TOP_VIEW_FILES := build/morwell_det/views/morwell_det.lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/morwell_det/views/morwell_det_$(corner).lib)

TOP_ABSTRACT_FILES := build/morwell_det/final.odb $(foreach corner,$(HANDOFF_CORNERS),build/morwell_det/final_$(corner).spef) \
  $(FLOW_COMMON) flow/common/run_abstract.tcl flow/morwell_det/setup.tcl constraints/morwell_det.sdc $(PARTITION_VIEW_FILES)

build/morwell_det/abstract.stamp: FORCE $(TOP_ABSTRACT_FILES)
	$(call stamp,$(TOP_ABSTRACT_FILES),$(PNR_VERSION) $(HANDOFF_CORNERS))

$(TOP_VIEW_FILES) &: build/morwell_det/abstract.stamp
	$(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) $(call flow_run,morwell_det,run_abstract) &&) true
	touch $(TOP_VIEW_FILES)

# Constraints of each mode, written from the final layout with every corner loaded, with the mean clock
# arrival from which their port budgets count. The top's session times the partitions by their own views.
SDC_HELPER := /opt/signoff/sdc.tcl
corr_partition_BLOCK_VIEW_FILES :=
morwell_det_BLOCK_VIEW_FILES := $(PARTITION_VIEW_FILES)

define handoff_constraints
$(1)_CONSTRAINT_VIEWS := $(foreach mode,$(HANDOFF_MODES),build/$(1)/views/$(1)_$(mode).sdc build/$(1)/views/$(1)_$(mode).arrival)
$(1)_CONSTRAINT_FILES := build/$(1)/final.odb $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/final_$(corner).spef) \
  $(FLOW_COMMON) flow/common/run_abstract.tcl flow/$(1)/setup.tcl $($(1)_SDC) $(SDC_HELPER) $($(1)_BLOCK_VIEW_FILES)

build/$(1)/constraints.stamp: FORCE $$($(1)_CONSTRAINT_FILES)
	$$(call stamp,$$($(1)_CONSTRAINT_FILES),$(PNR_VERSION) $(HANDOFF_CORNERS) $(HANDOFF_MODES))

$$($(1)_CONSTRAINT_VIEWS) &: build/$(1)/constraints.stamp
	$(foreach mode,$(HANDOFF_MODES),CONSTRAINT_MODE=$(mode) CORNER="$(HANDOFF_CORNERS)" $(call flow_env,$(1)) \
	  $(PNR_TOOL) -exit flow/common/run_abstract.tcl > build/$(1)/constraints_$(mode).log 2>&1 \
	  || (tail -n 40 build/$(1)/constraints_$(mode).log; false) &&) true
	touch $$($(1)_CONSTRAINT_VIEWS)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_constraints,$(level))))

# The folder is copied again only when the content of a view changes. Files take the level's name.
handoff_sources = build/$(1)/final.gds build/$(1)/final.v $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/final_$(corner).spef) \
  build/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),build/$(1)/views/$(1)_$(mode).sdc build/$(1)/views/$(1)_$(mode).arrival)
HANDOFF_SOURCES := $(foreach level,$(FLOW_LEVELS),$(call handoff_sources,$(level)))

build/handoff.stamp: FORCE $(HANDOFF_SOURCES)
	$(call stamp,$(HANDOFF_SOURCES),$(FLOW_LEVELS) $(HANDOFF_CORNERS) $(HANDOFF_MODES))

$(HANDOFF_DIR)/SHA256SUMS: build/handoff.stamp
	rm -rf $(HANDOFF_DIR)
	for level in $(FLOW_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp build/$$level/views/$$level.lef $(HANDOFF_DIR)/$$level/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/$$level/final_$$corner.spef $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef; \
	    cp build/$$level/views/$${level}_$$corner.lib $(HANDOFF_DIR)/$$level/; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp build/$$level/views/$${level}_$$mode.sdc build/$$level/views/$${level}_$$mode.arrival $(HANDOFF_DIR)/$$level/; \
	  done; \
	done
	cd $(HANDOFF_DIR) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS
