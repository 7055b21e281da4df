# Release 1.2: a change in metal alone on the routed top of release 1.1 (the specification's section
# Engineering changes). The patches make a patched copy of the RTL and the tests; the 1.1 files stay as
# they are, so that the flow rebuilds the 1.1 layouts first.
MR1 := build/morwell_det_mr1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch) $(wildcard eco/review.patch)
ECO_COPIED := rtl tb checks/gatesim
# the bench's runs that the change adds
ECO_BENCH_TESTS :=

.PHONY: eco-src bench-mr1

# the patched copy and its design description
$(MR1)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) eco/design_json.py design.json $(shell find $(ECO_COPIED) -type f | sort),$(ECO_BENCH_TESTS))

$(MR1)/design.json: $(MR1)/src.stamp
	rm -rf $(MR1)/src
	mkdir -p $(MR1)/src/checks
	cp -r rtl tb $(MR1)/src/
	cp -r checks/gatesim $(MR1)/src/checks/
	for patch in $(ECO_PATCHES); do patch --quiet --batch --forward -p1 -d $(MR1)/src < $$patch || exit 1; done
	$(PYTHON) eco/design_json.py design.json $(MR1)/src $(ECO_BENCH_TESTS) > $@

eco-src: $(MR1)/design.json

# the testbench on the patched RTL
bench-mr1: $(MR1)/design.json
	$(SIGNOFF) run signoff/morwell_det_mr1.toml --only $(BENCH_CHECKS) --out build/signoff/morwell_det_mr1.bench

# the patched RTL synthesized, which the equivalence check of the changed netlist takes as its reference
morwell_det_mr1_SDC := constraints/morwell_det.sdc
morwell_det_mr1_NETLIST := $(MR1)/synth.v
MR1_SYNTH_RTL = $(addprefix $(MR1)/src/,$(TOP_SYNTH_RTL))
MR1_SYNTH_ARGS = morwell_det $(MR1) constraints/morwell_det.sdc corr_partition rst_n,hresetn,trst_n $(MR1_SYNTH_RTL)

$(MR1)/synth.stamp: FORCE $(MR1)/design.json
	$(call stamp,$(MR1_SYNTH_RTL) constraints/morwell_det.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(MR1_SYNTH_ARGS))

$(MR1)/synth.v: $(MR1)/synth.stamp
	rm -rf $(MR1)/stages
	$(call synthesize,$(MR1_SYNTH_ARGS)) > $(MR1)/synth.log 2>&1 || { tail -40 $(MR1)/synth.log; exit 1; }

# the change on the routed 1.1 top, then the final reports, netlist and parasitics
MR1_ECO_FILES := build/morwell_det/final.odb eco/metal_eco.tcl tools/eco_route.tcl $(FLOW_COMMON) \
  flow/morwell_det/setup.tcl flow/morwell_det_mr1/setup.tcl constraints/morwell_det.sdc $(PARTITION_VIEW_FILES)
MR1_FINAL_FILES := $(MR1)/eco.odb $(FLOW_COMMON) flow/common/run_final.tcl flow/common/parasitics.tcl \
  flow/scale_spef.py flow/morwell_det/setup.tcl flow/morwell_det_mr1/setup.tcl constraints/morwell_det.sdc

$(MR1)/eco.stamp: FORCE $(MR1_ECO_FILES)
	$(call stamp,$(MR1_ECO_FILES),$(PNR_VERSION) $(THREADS))

$(MR1)/final.stamp: FORCE $(MR1_FINAL_FILES)
	$(call stamp,$(MR1_FINAL_FILES),$(PNR_VERSION) $(THREADS))

$(MR1)/eco.odb: $(MR1)/eco.stamp
	START_DB=build/morwell_det/final.odb $(call flow_env,morwell_det_mr1) $(PNR_TOOL) -exit eco/metal_eco.tcl \
	  > $(MR1)/eco.log 2>&1 || (tail -n 40 $(MR1)/eco.log; false)

$(MR1)/final.odb $(MR1)/final.def $(MR1)/final.v $(MR1)/final.spef &: $(MR1)/final.stamp
	$(call flow_run,morwell_det_mr1,run_final)

$(foreach corner,$(HANDOFF_CORNERS),$(MR1)/final_$(corner).spef): $(MR1)/final.spef ;

# GDS: the changed wires with the partitions, and the fill redone on the metal layers that changed
ECO_FILL_LAYERS := Metal1 Metal2 Metal3

$(MR1)/routed.gds: $(MR1)/final.def flow/common/gds.py build/corr_partition/final.gds
	$(GDS_MERGE) morwell_det $(MR1)/final.def $@ build/corr_partition/final.gds > $(MR1)/gds.log 2>&1 \
	  || (tail -n 20 $(MR1)/gds.log; false)

$(MR1)/final.gds $(MR1)/fill_shapes.txt &: $(MR1)/routed.gds build/morwell_det/final.gds build/morwell_det/fill_shapes.txt \
  flow/common/fill.py eco/refill.py
	$(KLAYOUT_PYTHON) eco/refill.py --base build/morwell_det/final.gds --base-shapes build/morwell_det/fill_shapes.txt \
	  --routed $< --layers $(ECO_FILL_LAYERS) --work $(MR1)/refill --output $(MR1)/final.gds \
	  --shapes $(MR1)/fill_shapes.txt --report $(MR1)/reports/fill.txt > $(MR1)/fill.log 2>&1 \
	  || (tail -n 20 $(MR1)/fill.log; false)

$(MR1)/fill_slow.spef $(MR1)/fill_typ.spef $(MR1)/fill_fast.spef &: $(MR1)/final.odb $(MR1)/fill_shapes.txt \
  flow/common/run_fill_rc.tcl flow/common/parasitics.tcl flow/scale_spef.py
	$(call flow_run,morwell_det_mr1,run_fill_rc)

.PHONY: eco-layout
eco-layout: $(MR1)/synth.v $(MR1)/final.gds

# spare cells of the changed top: exactly the seven that the change names are in use, and the reach of
# the clusters that keep unused cells
ECO_SPARES := spare_05_nor2_1_0 spare_05_and2_1_0 spare_05_nand2_1_0 spare_05_nor2_1_1 spare_05_or2_1_0 \
  spare_08_and2_1_0 spare_08_or2_1_0
.PHONY: check-spares-morwell_det_mr1 check-spares-negative-morwell_det_mr1
check-spares-morwell_det_mr1: $(MR1)/final.odb flow/check_spares.tcl
	SPARES_IN_USE="$(ECO_SPARES)" DB=$(MR1)/final.odb $(call flow_env,morwell_det_mr1) $(PNR_TOOL) -exit flow/check_spares.tcl

check-spares-negative-morwell_det_mr1: $(MR1)/final.odb flow/check_spares.tcl
	! SPARES_IN_USE="$(ECO_SPARES)" DROP_CLUSTER=nearest DB=$(MR1)/final.odb $(call flow_env,morwell_det_mr1) $(PNR_TOOL) -exit flow/check_spares.tcl \
	  > $(MR1)/check_spares_negative.log 2>&1
	grep FAIL $(MR1)/check_spares_negative.log

# hand-off views of release 1.2: the partition's as in 1.1, the top's from the changed layout
MR1_HANDOFF := build/handoff_mr1
MR1_VIEW_FILES := $(MR1)/views/morwell_det.lef $(foreach corner,$(HANDOFF_CORNERS),$(MR1)/views/morwell_det_$(corner).lib)
MR1_CONSTRAINT_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(MR1)/views/morwell_det_$(mode).sdc $(MR1)/views/morwell_det_$(mode).arrival)
MR1_ABSTRACT_FILES := $(MR1)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(MR1)/final_$(corner).spef) $(FLOW_COMMON) \
  flow/common/run_abstract.tcl flow/morwell_det/setup.tcl flow/morwell_det_mr1/setup.tcl constraints/morwell_det.sdc \
  $(SDC_HELPER) $(PARTITION_VIEW_FILES)

$(MR1)/abstract.stamp: FORCE $(MR1_ABSTRACT_FILES)
	$(call stamp,$(MR1_ABSTRACT_FILES),$(PNR_VERSION) $(HANDOFF_CORNERS) $(HANDOFF_MODES))

$(MR1_VIEW_FILES) $(MR1_CONSTRAINT_VIEWS) &: $(MR1)/abstract.stamp
	$(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) $(call flow_run,morwell_det_mr1,run_abstract) &&) true
	$(foreach mode,$(HANDOFF_MODES),CONSTRAINT_MODE=$(mode) CORNER="$(HANDOFF_CORNERS)" $(call flow_env,morwell_det_mr1) \
	  $(PNR_TOOL) -exit flow/common/run_abstract.tcl > $(MR1)/constraints_$(mode).log 2>&1 \
	  || (tail -n 40 $(MR1)/constraints_$(mode).log; false) &&) true
	touch $(MR1_VIEW_FILES) $(MR1_CONSTRAINT_VIEWS)

MR1_HANDOFF_SOURCES := $(call handoff_sources,corr_partition) $(MR1)/final.gds $(MR1)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(MR1)/final_$(corner).spef) $(MR1_VIEW_FILES) $(MR1_CONSTRAINT_VIEWS)

$(MR1)/handoff.stamp: FORCE $(MR1_HANDOFF_SOURCES)
	$(call stamp,$(MR1_HANDOFF_SOURCES),$(HANDOFF_CORNERS) $(HANDOFF_MODES))

$(MR1_HANDOFF)/SHA256SUMS: $(MR1)/handoff.stamp
	rm -rf $(MR1_HANDOFF)
	mkdir -p $(MR1_HANDOFF)/corr_partition $(MR1_HANDOFF)/morwell_det
	cp build/corr_partition/final.gds $(MR1_HANDOFF)/corr_partition/corr_partition.gds
	cp build/corr_partition/final.v $(MR1_HANDOFF)/corr_partition/corr_partition.v
	cp build/corr_partition/views/corr_partition.lef $(MR1_HANDOFF)/corr_partition/
	cp $(MR1)/final.gds $(MR1_HANDOFF)/morwell_det/morwell_det.gds
	cp $(MR1)/final.v $(MR1_HANDOFF)/morwell_det/morwell_det.v
	cp $(MR1)/views/morwell_det.lef $(MR1_HANDOFF)/morwell_det/
	for corner in $(HANDOFF_CORNERS); do \
	  cp build/corr_partition/final_$$corner.spef $(MR1_HANDOFF)/corr_partition/corr_partition_$$corner.spef; \
	  cp build/corr_partition/views/corr_partition_$$corner.lib $(MR1_HANDOFF)/corr_partition/; \
	  cp $(MR1)/final_$$corner.spef $(MR1_HANDOFF)/morwell_det/morwell_det_$$corner.spef; \
	  cp $(MR1)/views/morwell_det_$$corner.lib $(MR1_HANDOFF)/morwell_det/; \
	done
	for mode in $(HANDOFF_MODES); do \
	  cp build/corr_partition/views/corr_partition_$$mode.sdc build/corr_partition/views/corr_partition_$$mode.arrival \
	    $(MR1_HANDOFF)/corr_partition/; \
	  cp $(MR1)/views/morwell_det_$$mode.sdc $(MR1)/views/morwell_det_$$mode.arrival $(MR1_HANDOFF)/morwell_det/; \
	done
	cd $(MR1_HANDOFF) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS

.PHONY: handoff-mr1
handoff-mr1: $(MR1_HANDOFF)/SHA256SUMS

# The change's own test at gate level: random_hresetn with seed 1 must fail on the 1.1 netlists, with the
# first read taking another access's data, and pass on the changed netlist, as must 16 seeds in all.
ECO_XPROP_SEEDS := $(shell seq 1 16)
.PHONY: gatesim-eco
gatesim-eco: $(MR1)/design.json $(MR1)/final.v build/morwell_det/final.v build/corr_partition/final.v
	@rm -rf $(MR1)/gatesim_1v1
	! $(MAKE) --no-print-directory gatesim-xprop GATESIM_SRC=$(MR1)/src GATESIM_DIR=$(MR1)/gatesim_1v1 \
	  GATESIM_TOP_NETLIST=build/morwell_det/final.v XPROP_RANDOM_CASES=random_hresetn XPROP_SEEDS=1 \
	  GATESIM_PLUSARGS=+metal_revision=0 > $(MR1)/gatesim_eco_1v1.log 2>&1
	grep -q 'first read after the release gave OKAY 00000000' $(MR1)/gatesim_1v1/xprop_random_hresetn_1.log \
	  || { tail -n 20 $(MR1)/gatesim_eco_1v1.log; echo "gatesim-eco: the 1.1 netlists did not fail as in run r09"; exit 1; }
	@echo "gatesim-eco: random_hresetn seed 1 fails on the 1.1 netlists as in run r09"
	$(MAKE) --no-print-directory gatesim-xprop GATESIM_SRC=$(MR1)/src GATESIM_DIR=$(MR1)/gatesim_eco \
	  GATESIM_TOP_NETLIST=$(MR1)/final.v XPROP_RANDOM_CASES=random_hresetn XPROP_SEEDS="$(ECO_XPROP_SEEDS)"

# every own check on the changed top, with the 1.1 partition
MR1_CHECK_VARS = GATESIM_SRC=$(MR1)/src GATESIM_TOP_NETLIST=$(MR1)/final.v GATESIM_DIR=$(MR1)/gatesim \
  POWER_DESIGN=$(MR1)/design.json POWER_TOP_NETLIST=$(MR1)/final.v POWER_TOP_SPEF=$(MR1)/final.spef \
  POWER_DIR=$(MR1)/power UTILIZATION_DB_morwell_det=$(MR1)/final.odb \
  FLAT_TOP_NETLIST=$(MR1)/final.v FLAT_TOP_SPEF_slow=$(MR1)/final_slow.spef FLAT_TOP_SPEF_fast=$(MR1)/final_fast.spef \
  FLAT_TOP_LAYOUT=$(MR1)/final.gds FLAT_IR_TOP=build/signoff/morwell_det_mr1/report.json FLAT_DIR=$(MR1)/flat \
  FILL_TOP=morwell_det_mr1 FILL_DIR=$(MR1)/fill_timing VIEWS_DIR=$(MR1_HANDOFF) VIEWS_REPORTS=$(MR1)/views
MR1_OWN_CHECKS := gatesim gatesim-eco test-eco-stray check-power check-flat check-fill-timing check-views \
  check-sram-model check-spares-corr_partition check-spares-morwell_det_mr1

.PHONY: eco-checks
eco-checks: $(MR1)/design.json $(MR1)/final.gds $(MR1_HANDOFF)/SHA256SUMS
	$(MAKE) -k $(MR1_OWN_CHECKS) $(MR1_CHECK_VARS)

# report and picture of the change: make build/morwell_det_mr1/change.png
$(MR1)/change.png $(MR1)/change.txt &: build/morwell_det/final.def $(MR1)/final.def eco/change_map.py flow/common/congestion_map.py
	MAP_LEFS="$(SPARE_LEFS)" $(KLAYOUT_PYTHON) eco/change_map.py build/morwell_det/final.def $(MR1)/final.def \
	  $(MR1)/change.txt $(MR1)/change.png

# what continuous integration runs of the change: the change on the 1.1 top, its spare check, the RTL
# tests that force a stray access, and the bench on the patched RTL (equivalence is in make equiv)
.PHONY: eco-ci
eco-ci: check-spares-morwell_det_mr1 test-eco-stray $(MR1)/design.json
	$(SIGNOFF) run signoff/morwell_det_mr1.toml --only lock,design,bench --out build/signoff/morwell_det_mr1.ci

# RTL tests of the change that force the register file's start, which the sign-off bench may not do, as it
# never reaches inside the design: stray_access opens an access that the bridge did not start while
# transfers run, and stale_access leaves the bridge in its access state with none in the register file.
# Each must pass on the patched RTL and fail on the 1.1 RTL.
ECO_STRAY_TESTS := stray_access stale_access
MR1_STRAY := $(MR1)/stray
eco_bench_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: test-eco-stray
test-eco-stray: $(ECO_PATCHES) eco/stray_tests.patch
	rm -rf $(MR1_STRAY)
	for copy in patched base; do \
	  mkdir -p $(MR1_STRAY)/$$copy/checks && cp -r rtl tb $(MR1_STRAY)/$$copy/ && cp -r checks/gatesim $(MR1_STRAY)/$$copy/checks/ || exit 1; \
	  for patch in $(ECO_PATCHES) eco/stray_tests.patch; do \
	    [ $$copy = base ] && [ $$patch = eco/rtl.patch ] && continue; \
	    patch --quiet --batch --forward -p1 -d $(MR1_STRAY)/$$copy < $$patch || exit 1; \
	  done; \
	done
	@status=0; \
	for test in $(ECO_STRAY_TESTS); do \
	  for copy in patched base; do \
	    log=$(MR1_STRAY)/$${test}_$$copy.log; \
	    { echo +test=$$test; [ $$copy = base ] && echo +metal_revision=0; } > $(MR1_STRAY)/$${test}_$$copy.f; \
	    run=0; \
	    $(call gatesim,morwell_det_tb,$(MR1_STRAY)/$$copy/tb,$(GATESIM_CELLS) $(GATESIM_TOP_MACROS) \
	      $(addprefix $(MR1_STRAY)/$$copy/,$(eco_bench_files)),$(MR1_STRAY)/$${test}_$$copy.f,,$$log) || run=$$?; \
	    if [ $$copy = patched ] && [ $$run -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "test-eco-stray: $$test passes on the patched RTL"; \
	    elif [ $$copy = base ] && [ $$run -ne 0 ] && grep -q 'BENCH FAIL' $$log; then \
	      echo "test-eco-stray: $$test fails on the 1.1 RTL: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	    else \
	      echo "test-eco-stray: FAIL $$test on the $$copy RTL (exit $$run, $$log)"; grep -m 5 'FAIL\|rror' $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
