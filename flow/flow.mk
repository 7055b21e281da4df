# layout stages, one database each: make floorplan-LEVEL, place-LEVEL, abstract-corr_partition
# PNR_TOOL names the placer and router (tools/tools.mk).

FLOW_LEVELS := corr_partition morwell_det
THREADS ?= 4
OPENROAD ?= openroad

corr_partition_NETLIST ?= build/corr_partition/synth.v
corr_partition_OUTLINE ?=
corr_partition_SDC ?= constraints/corr_partition.sdc
corr_partition_BLOCKS :=

morwell_det_NETLIST ?= build/morwell_det/synth.v
morwell_det_SDC ?= constraints/morwell_det.sdc
morwell_det_BLOCKS := build/corr_partition/views/corr_partition.lef

FLOW_COMMON := flow/flow.mk flow/common/setup.tcl

.PHONY: flow-always
flow-always:

flow_env = LEVEL=$(1) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) SDC_MODE=func OUTLINE="$($(1)_OUTLINE)" THREADS=$(THREADS)

# run a stage script and keep its log beside the database
flow_run = $(call flow_env,$(1)) $(PNR_TOOL) -exit flow/common/$(2).tcl > build/$(1)/$(2).log 2>&1 \
  || (tail -n 40 build/$(1)/$(2).log; false)

define flow_level
.PHONY: floorplan-$(1) place-$(1) check-layout-$(1) picture-$(1)
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/place.odb

# the outline's file changes only with its value, so that a new outline redoes the floorplan
build/$(1)/outline: flow-always
	@mkdir -p build/$(1)
	@echo '$($(1)_OUTLINE)' | cmp -s - $$@ || echo '$($(1)_OUTLINE)' > $$@

build/$(1)/floorplan.odb: $(FLOW_COMMON) flow/common/run_floorplan.tcl flow/common/tracks.tcl flow/common/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $($(1)_NETLIST) $($(1)_SDC) $($(1)_BLOCKS) \
    build/$(1)/outline
	@mkdir -p build/$(1)
	$$(call flow_run,$(1),run_floorplan)

build/$(1)/place.odb: build/$(1)/floorplan.odb $(FLOW_COMMON) flow/common/run_place.tcl flow/common/scan.tcl \
    flow/common/guides.tcl flow/$(1)/place.tcl
	$$(call flow_run,$(1),run_place)

check-layout-$(1): build/$(1)/place.odb
	$$(call flow_env,$(1)) $$(PNR_TOOL) -exit flow/check_layout.tcl

picture-$(1): build/$(1)/place.odb
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init flow/common/picture.tcl > build/$(1)/picture.log 2>&1 \
	  || (tail -n 20 build/$(1)/picture.log; false)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

.PHONY: abstract-corr_partition
abstract-corr_partition: build/corr_partition/views/corr_partition.lef

build/corr_partition/views/corr_partition.lef: build/corr_partition/place.odb $(FLOW_COMMON) flow/common/run_abstract.tcl
	CORNER=fast $(call flow_run,corr_partition,run_abstract)
	CORNER=typ $(call flow_run,corr_partition,run_abstract)
	CORNER=slow $(call flow_run,corr_partition,run_abstract)

.PHONY: flow-floorplan flow-place flow-check
flow-floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
flow-place: $(addprefix place-,$(FLOW_LEVELS))
flow-check: $(addprefix check-layout-,$(FLOW_LEVELS))
