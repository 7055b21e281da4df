# layout stages, one database each: make floorplan-LEVEL, place-LEVEL, clock-LEVEL, abstract-corr_partition
# PNR_TOOL names the placer and router (tools/tools.mk).

FLOW_LEVELS := corr_partition morwell_det
THREADS ?= 4
OPENROAD ?= openroad

PARTITION_NETLIST := build/corr_partition/synth.v
TOP_NETLIST := build/morwell_det/synth.v
PARTITION_VIEW_FILES := build/corr_partition/views/corr_partition.lef \
  $(foreach corner,slow typ fast,build/corr_partition/views/corr_partition_$(corner).lib)

corr_partition_NETLIST := $(PARTITION_NETLIST)
corr_partition_SDC := constraints/corr_partition.sdc
morwell_det_NETLIST := $(TOP_NETLIST)
morwell_det_SDC := constraints/morwell_det.sdc

# Both outlines follow from both netlists, and the top places the partition by its abstract.
corr_partition_FLOORPLAN_INPUTS := $(PARTITION_NETLIST) $(TOP_NETLIST)
morwell_det_FLOORPLAN_INPUTS := $(PARTITION_NETLIST) $(TOP_NETLIST) $(PARTITION_VIEW_FILES)

FLOW_COMMON := flow/flow.mk flow/common/setup.tcl

# the layouts that a level's GDS takes in besides the kit's: the partition's for the top
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
GDS_MERGE := $(KLAYOUT_PYTHON) flow/common/gds.py
FILL := $(KLAYOUT_PYTHON) flow/common/fill.py
corr_partition_GDS_INPUTS :=
morwell_det_GDS_INPUTS := build/corr_partition/final.gds

flow_env = LEVEL=$(1) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) SDC_MODE=func THREADS=$(THREADS) \
  PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_NETLIST=$(TOP_NETLIST)

# run a stage script and keep its log beside the database
flow_run = $(call flow_env,$(1)) $(PNR_TOOL) -exit flow/common/$(2).tcl > build/$(1)/$(2).log 2>&1 \
  || (tail -n 40 build/$(1)/$(2).log; false)

# A stage is redone when the content of its inputs changes: each database has a stamp of the
# files and settings that made it, rewritten only when these differ.
define flow_level
.PHONY: floorplan-$(1) place-$(1) clock-$(1) route-$(1) final-$(1) gds-$(1) check-layout-$(1) check-route-$(1) picture-$(1) \
  check-spares-$(1) check-spares-negative-$(1)
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/place.odb
clock-$(1): build/$(1)/clock.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds

$(1)_FLOORPLAN_FILES := $(FLOW_COMMON) flow/common/run_floorplan.tcl flow/common/outline.tcl flow/common/tracks.tcl \
  flow/common/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.txt flow/$(1)/pdn.tcl $($(1)_SDC) $($(1)_FLOORPLAN_INPUTS)
$(1)_PLACE_FILES := build/$(1)/floorplan.odb $(FLOW_COMMON) flow/common/run_place.tcl flow/common/scan.tcl flow/common/spares.tcl \
  flow/common/guides.tcl flow/$(1)/setup.tcl flow/$(1)/place.tcl $($(1)_SDC)
$(1)_CLOCK_FILES := build/$(1)/place.odb $(FLOW_COMMON) flow/common/run_clock.tcl flow/common/macro_clock.tcl flow/common/guides.tcl flow/$(1)/setup.tcl \
  flow/$(1)/clock.tcl $($(1)_SDC)

$(1)_GROUTE_FILES := build/$(1)/clock.odb $(FLOW_COMMON) flow/common/run_route.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl $($(1)_SDC)
$(1)_ROUTE_FILES := build/$(1)/groute.odb $(FLOW_COMMON) flow/common/run_droute.tcl flow/$(1)/setup.tcl $($(1)_SDC)
$(1)_ECO_FILES := build/$(1)/route.odb $(FLOW_COMMON) flow/common/run_eco.tcl flow/common/parasitics.tcl \
  flow/scale_spef.py flow/$(1)/setup.tcl $($(1)_SDC)
$(1)_FINAL_FILES := build/$(1)/eco.odb $(FLOW_COMMON) flow/common/run_final.tcl flow/common/macro_clock.tcl flow/common/guides.tcl flow/common/parasitics.tcl \
  flow/scale_spef.py flow/$(1)/setup.tcl $($(1)_SDC)

build/$(1)/floorplan.stamp: FORCE $$($(1)_FLOORPLAN_FILES)
	$$(call stamp,$$($(1)_FLOORPLAN_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/place.stamp: FORCE $$($(1)_PLACE_FILES)
	$$(call stamp,$$($(1)_PLACE_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/clock.stamp: FORCE $$($(1)_CLOCK_FILES)
	$$(call stamp,$$($(1)_CLOCK_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/groute.stamp: FORCE $$($(1)_GROUTE_FILES)
	$$(call stamp,$$($(1)_GROUTE_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/route.stamp: FORCE $$($(1)_ROUTE_FILES)
	$$(call stamp,$$($(1)_ROUTE_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/eco.stamp: FORCE $$($(1)_ECO_FILES)
	$$(call stamp,$$($(1)_ECO_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/final.stamp: FORCE $$($(1)_FINAL_FILES)
	$$(call stamp,$$($(1)_FINAL_FILES),$(PNR_VERSION) $(THREADS))

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	$$(call flow_run,$(1),run_floorplan)

build/$(1)/place.odb: build/$(1)/place.stamp
	$$(call flow_run,$(1),run_place)

build/$(1)/placed.def: build/$(1)/place.odb ;

build/$(1)/clock.odb: build/$(1)/clock.stamp
	$$(call flow_run,$(1),run_clock)

build/$(1)/groute.odb: build/$(1)/groute.stamp
	$$(call flow_run,$(1),run_route)

build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call flow_run,$(1),run_droute)

build/$(1)/eco.odb: build/$(1)/eco.stamp
	$$(call flow_run,$(1),run_eco)

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/final.stamp
	$$(call flow_run,$(1),run_final)

# GDS: the routed DEF with the cells' and macros' own layouts, then the level's fill in its top cell
build/$(1)/routed.gds: build/$(1)/final.def flow/common/gds.py $$($(1)_GDS_INPUTS)
	$$(GDS_MERGE) $(1) build/$(1)/final.def $$@ $$($(1)_GDS_INPUTS) > build/$(1)/gds.log 2>&1 \
	  || (tail -n 20 build/$(1)/gds.log; false)

build/$(1)/final.gds build/$(1)/fill_shapes.txt &: build/$(1)/routed.gds flow/common/fill.py \
  flow/morwell_det/floorplan.tcl
	$$(FILL) $(1) build/$(1)/routed.gds build/$(1)/final.gds build/$(1)/reports/fill.txt \
	  build/$(1)/fill_shapes.txt > build/$(1)/fill.log 2>&1 || (tail -n 20 build/$(1)/fill.log; false)

# the routed parasitics again, with the fill's metal
build/$(1)/fill_slow.spef build/$(1)/fill_typ.spef build/$(1)/fill_fast.spef &: build/$(1)/final.odb \
  build/$(1)/fill_shapes.txt flow/common/run_fill_rc.tcl flow/common/parasitics.tcl flow/scale_spef.py
	$$(call flow_run,$(1),run_fill_rc)

# the floorplan and scan targets on the final layout, whose cell area the utilization target counts
check-layout-$(1): build/$(1)/final.odb
	DB=build/$(1)/final.odb $$(call flow_env,$(1)) $$(PNR_TOOL) -exit flow/check_layout.tcl

# spare cells of the routed layout: the mix, the ties and the reach from every register; the negative
# run deletes the cluster nearest to the least-served register and must fail
check-spares-$(1): build/$(1)/final.odb flow/check_spares.tcl
	DB=build/$(1)/final.odb $$(call flow_env,$(1)) $$(PNR_TOOL) -exit flow/check_spares.tcl

check-spares-negative-$(1): build/$(1)/final.odb flow/check_spares.tcl
	! DROP_CLUSTER=nearest DB=build/$(1)/final.odb $$(call flow_env,$(1)) $$(PNR_TOOL) -exit flow/check_spares.tcl \
	  > build/$(1)/check_spares_negative.log 2>&1
	grep FAIL build/$(1)/check_spares_negative.log

check-route-$(1): build/$(1)/final.odb
	$(PYTHON) flow/check_route.py $(1)

picture-$(1): build/$(1)/final.odb flow/common/picture.tcl
	for stage in floorplan placed final; do \
	  LEVEL=$(1) STAGE=$$$$stage QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init flow/common/picture.tcl \
	    > build/$(1)/picture_$$$$stage.log 2>&1 || { tail -n 20 build/$(1)/picture_$$$$stage.log; exit 1; }; \
	done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# partition views for the top, with its clock tree, one corner a session
.PHONY: abstract-corr_partition
abstract-corr_partition: $(PARTITION_VIEW_FILES)

ABSTRACT_FILES := build/corr_partition/final.odb build/corr_partition/final.spef $(FLOW_COMMON) flow/common/run_abstract.tcl \
  flow/corr_partition/setup.tcl constraints/corr_partition.sdc

build/corr_partition/abstract.stamp: FORCE $(ABSTRACT_FILES)
	$(call stamp,$(ABSTRACT_FILES),$(PNR_VERSION) slow typ fast)

$(PARTITION_VIEW_FILES) &: build/corr_partition/abstract.stamp
	CORNER=fast $(call flow_run,corr_partition,run_abstract)
	CORNER=typ $(call flow_run,corr_partition,run_abstract)
	CORNER=slow $(call flow_run,corr_partition,run_abstract)
	touch $(PARTITION_VIEW_FILES)

# global-route congestion over the placed layout: make build/LEVEL/congestion.png
CONGESTION_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef) build/corr_partition/views/corr_partition.lef

build/%/congestion.png: build/%/groute.odb flow/common/congestion_map.py
	MAP_LEFS="$(CONGESTION_LEFS)" $(KLAYOUT_PYTHON) flow/common/congestion_map.py build/$*/placed.def \
	  build/$*/reports/route_congestion_repaired.rpt $@

# spare clusters and registers over the final layout: make build/LEVEL/spares.png
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(CONGESTION_LEFS)
SPARE_REACH_UM := 150

build/%/spares.png: build/%/final.def flow/common/spare_map.py flow/common/congestion_map.py
	MAP_LEFS="$(SPARE_LEFS)" $(KLAYOUT_PYTHON) flow/common/spare_map.py build/$*/final.def $@ $(SPARE_REACH_UM)

# small pictures of the final layouts for the readme and the documents
.PHONY: picture-readme
picture-readme: $(foreach level,$(FLOW_LEVELS),build/$(level)/layout_small.png)

build/%/layout_small.png: build/%/final.odb flow/common/picture.tcl
	LEVEL=$* STAGE=final SMALL=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/common/picture.tcl \
	  > build/$*/picture_small.log 2>&1 || { tail -n 20 build/$*/picture_small.log; exit 1; }

.PHONY: flow-floorplan flow-place flow-clock flow-route flow-final flow-gds flow-check
flow-route: $(addprefix route-,$(FLOW_LEVELS))
flow-final: $(addprefix final-,$(FLOW_LEVELS))
flow-gds: $(addprefix gds-,$(FLOW_LEVELS))
flow-floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
flow-place: $(addprefix place-,$(FLOW_LEVELS))
flow-clock: $(addprefix clock-,$(FLOW_LEVELS))
flow-check: $(addprefix check-layout-,$(FLOW_LEVELS)) $(addprefix check-route-,$(FLOW_LEVELS)) $(addprefix check-spares-,$(FLOW_LEVELS))

include flow/handoff.mk
