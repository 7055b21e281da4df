# flat checks across both levels: check-flat-timing, check-flat-clock, check-ir-sum, check-tm2-spacing
# Inputs default to the routed views. FLAT_FROM=clock (or place) takes a stage database of each level
# instead, with estimated parasitics, until the routed views exist.

FLAT_DIR := build/flat
FLAT_THREADS ?= 2
FLAT_FROM ?= final
FLAT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLAT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# targets of the specification
FLAT_INSERTION_NS ?= 5.1
FLAT_SKEW_NS ?= 0.7
FLAT_IR_SCALE ?= 1.25
FLAT_IR_PCT ?= 2.0

FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast

ifeq ($(FLAT_FROM),final)
FLAT_TOP_NETLIST ?= build/morwell_det/final.v
FLAT_PARTITION_NETLIST ?= build/corr_partition/final.v
FLAT_TOP_SPEF_slow ?= build/morwell_det/final_slow.spef
FLAT_TOP_SPEF_fast ?= build/morwell_det/final_fast.spef
FLAT_PARTITION_SPEF_slow ?= build/corr_partition/final_slow.spef
FLAT_PARTITION_SPEF_fast ?= build/corr_partition/final_fast.spef
FLAT_TOP_LAYOUT ?= build/morwell_det/final.gds
else
# A stage has one estimate, so both corners read it.
FLAT_STAGE_DIR := $(FLAT_DIR)/from_$(FLAT_FROM)
FLAT_TOP_NETLIST ?= $(FLAT_STAGE_DIR)/morwell_det.v
FLAT_PARTITION_NETLIST ?= $(FLAT_STAGE_DIR)/corr_partition.v
FLAT_TOP_SPEF_slow ?= $(FLAT_STAGE_DIR)/morwell_det.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_STAGE_DIR)/morwell_det.spef
FLAT_PARTITION_SPEF_slow ?= $(FLAT_STAGE_DIR)/corr_partition.spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_STAGE_DIR)/corr_partition.spef
FLAT_TOP_LAYOUT ?= build/morwell_det/$(FLAT_FROM).def
endif

FLAT_IR_PARTITION ?= build/signoff/corr_partition/report.json
FLAT_IR_TOP ?= build/signoff/morwell_det/report.json

# layers of a DEF, which has no GDS layer numbers
FLAT_LAYOUT_OPTIONS = $(if $(filter %.def,$(FLAT_TOP_LAYOUT)), \
  --lef $(FLAT_PLATFORM)/lef/sg13g2_tech.lef --layer-map $(FLAT_PLATFORM)/sg13g2.map)

flat_need = @for file in $(1); do test -f $$file || { echo "FAIL $@: $$file is missing" >&2; exit 1; }; done

flat_session = THREADS=$(FLAT_THREADS) CORNER=$(2) SDC_MODE=$(1) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2))

.PHONY: check-flat check-flat-timing check-flat-clock check-ir-sum check-tm2-spacing

check-flat: check-flat-timing check-flat-clock check-ir-sum check-tm2-spacing

# Each mode and corner is a session of its own, since a session with several corners mixes their
# clock latencies. A session that stops leaves no result, which the summary refuses.
check-flat-timing: $(if $(FLAT_STAGE_DIR),$(FLAT_STAGE_DIR)/views.stamp)
	$(call flat_need,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_PARTITION_SPEF_$(corner))))
	rm -rf $(FLAT_DIR)/timing
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing: $(mode) mode, $(corner) corner"; \
	  mkdir -p $(FLAT_DIR)/timing/$(mode)_$(corner); \
	  $(call flat_session,$(mode),$(corner)) OUT=$(FLAT_DIR)/timing/$(mode)_$(corner) \
	    $(PNR_TOOL) -exit checks/flat/timing.tcl > $(FLAT_DIR)/timing/$(mode)_$(corner)/session.log 2>&1 \
	    || tail -n 5 $(FLAT_DIR)/timing/$(mode)_$(corner)/session.log;))
	$(FLAT_PYTHON) checks/flat/timing_summary.py $(FLAT_DIR)/timing --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  | tee $(FLAT_DIR)/timing/summary.txt

check-flat-clock: $(if $(FLAT_STAGE_DIR),$(FLAT_STAGE_DIR)/views.stamp)
	$(call flat_need,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF_slow) $(FLAT_PARTITION_SPEF_slow))
	rm -rf $(FLAT_DIR)/clock
	mkdir -p $(FLAT_DIR)/clock
	$(call flat_session,func,slow) OUT=$(FLAT_DIR)/clock \
	  $(PNR_TOOL) -exit checks/flat/clock.tcl > $(FLAT_DIR)/clock/session.log 2>&1 \
	  || tail -n 5 $(FLAT_DIR)/clock/session.log
	$(FLAT_PYTHON) checks/flat/clock_summary.py $(FLAT_DIR)/clock \
	  --insertion $(FLAT_INSERTION_NS) --skew $(FLAT_SKEW_NS) | tee $(FLAT_DIR)/clock/summary.txt

check-ir-sum:
	@mkdir -p $(FLAT_DIR)
	$(FLAT_PYTHON) checks/flat/ir_sum.py --partition $(FLAT_IR_PARTITION) --top $(FLAT_IR_TOP) \
	  --scale $(FLAT_IR_SCALE) --limit $(FLAT_IR_PCT) | tee $(FLAT_DIR)/ir_sum.txt

check-tm2-spacing:
	$(call flat_need,$(FLAT_TOP_LAYOUT))
	@mkdir -p $(FLAT_DIR)
	$(FLAT_PYTHON) checks/flat/tm2_spacing.py $(FLAT_TOP_LAYOUT) $(FLAT_LAYOUT_OPTIONS) \
	  --markers $(FLAT_DIR)/tm2_spacing.lyrdb | tee $(FLAT_DIR)/tm2_spacing.txt

# Netlist and estimated parasitics of each level's stage database. The databases are compared by date
# in the recipe, not named as prerequisites, so that these checks never start a stage of the flow.
FLAT_STAGE_SOURCES := checks/flat/stage_views.tcl checks/flat/libraries.tcl

$(FLAT_DIR)/from_%/views.stamp: flat-force
	@for file in build/corr_partition/$*.odb build/morwell_det/$*.odb build/corr_partition/views/corr_partition_slow.lib; do \
	  test -f $$file || { echo "FAIL $@: $$file is missing" >&2; exit 1; }; done
	@if [ -f $@ ] && [ -z "$$(find build/corr_partition/$*.odb build/morwell_det/$*.odb $(FLAT_STAGE_SOURCES) -newer $@)" ]; then \
	  exit 0; fi; \
	mkdir -p $(@D); \
	echo "netlists and estimated parasitics of the $* databases into $(@D)"; \
	THREADS=$(FLAT_THREADS) BLOCK_LIBS= DATABASE=build/corr_partition/$*.odb \
	  NETLIST=$(@D)/corr_partition.v SPEF=$(@D)/corr_partition.spef \
	  $(PNR_TOOL) -exit checks/flat/stage_views.tcl > $(@D)/corr_partition.log 2>&1 || { tail -n 20 $(@D)/corr_partition.log; exit 1; }; \
	THREADS=$(FLAT_THREADS) BLOCK_LIBS=build/corr_partition/views/corr_partition_slow.lib DATABASE=build/morwell_det/$*.odb \
	  NETLIST=$(@D)/morwell_det.v SPEF=$(@D)/morwell_det.spef \
	  $(PNR_TOOL) -exit checks/flat/stage_views.tcl > $(@D)/morwell_det.log 2>&1 || { tail -n 20 $(@D)/morwell_det.log; exit 1; }; \
	touch $@

.PHONY: flat-force
flat-force:
