# Changes in metal alone on the routed top (the specification's section Engineering changes): change 1
# makes release 1.2 from the 1.1 top, and change 2 makes release 1.3 from the 1.2 top. Each change's
# patches apply, after those of the change before it, to a copy of the RTL and the tests. rtl/ and tb/
# stay as release 1.1, so that make rebuilds release 1.1, then 1.2, then 1.3.
MR1 := build/morwell_det_mr1
MR2 := build/morwell_det_mr2
ECO_COPIED := rtl tb checks/gatesim
ECO_PATCHES_1 := eco/rtl.patch eco/tests.patch
ECO_PATCHES_2 := $(ECO_PATCHES_1) eco/mr2_rtl.patch eco/mr2_tests.patch
ECO_PATCHES := $(ECO_PATCHES_1)
ECO_START_1 := build/morwell_det
ECO_START_2 := $(MR1)
ECO_SCRIPT_1 := eco/metal_eco.tcl
ECO_SCRIPT_2 := eco/metal_eco_mr2.tcl
# Change 2 routes its nets in a scratch design where every other net is held, so that the router moves
# no other wire: the edit writes the changed nets' names and a DEF, eco/hold_nets.py makes the other nets
# special, the router routes the changed nets there, and their wires go back into the edited database.
ECO_HELD_FILES_2 := eco/hold_nets.py eco/route_held.tcl eco/splice_wires.py eco/apply_wires.tcl
define eco_held_route
	$(PYTHON) eco/hold_nets.py $(MR2)/eco_edit.def $(MR2)/eco_nets.txt > $(MR2)/eco_scratch.def 2> $(MR2)/eco_hold.log \
	  || (cat $(MR2)/eco_hold.log; false)
	$(call flow_env,morwell_det_mr2) $(PNR_TOOL) -exit eco/route_held.tcl > $(MR2)/eco_route.log 2>&1 \
	  || (tail -n 40 $(MR2)/eco_route.log; false)
	$(PYTHON) eco/splice_wires.py $(MR2)/eco_routed.def $(MR2)/eco_nets.txt > $(MR2)/eco_wires.tcl
	$(call flow_env,morwell_det_mr2) $(PNR_TOOL) -exit eco/apply_wires.tcl > $(MR2)/eco_apply.log 2>&1 \
	  || (tail -n 40 $(MR2)/eco_apply.log; false)
endef
ECO_ROUTE_2 = $(eco_held_route)
# the bench's runs that a change adds
ECO_BENCH_TESTS_1 :=
ECO_BENCH_TESTS_2 :=
# GDS fill is redone on the metal layers that a change touches
ECO_FILL_LAYERS := Metal1 Metal2 Metal3

morwell_det_mr1_SDC := constraints/morwell_det.sdc
morwell_det_mr1_NETLIST := $(MR1)/synth.v
morwell_det_mr2_SDC := constraints/morwell_det.sdc
morwell_det_mr2_NETLIST := $(MR2)/synth.v
MR1_SYNTH_RTL = $(addprefix $(MR1)/src/,$(TOP_SYNTH_RTL))
MR2_SYNTH_RTL = $(addprefix $(MR2)/src/,$(TOP_SYNTH_RTL))

# $(call metal_change,N): the patched copy, its synthesis, the change on the layout, the final netlist
# and parasitics, the GDS with its fill redone and the hand-off views, in build/morwell_det_mrN
define metal_change
MR$(1)_DIR := build/morwell_det_mr$(1)
MR$(1)_SYNTH_ARGS = morwell_det $$(MR$(1)_DIR) constraints/morwell_det.sdc corr_partition rst_n,hresetn,trst_n $$(MR$(1)_SYNTH_RTL)
MR$(1)_ECO_FILES := $$(ECO_START_$(1))/final.odb $$(ECO_SCRIPT_$(1)) $$(ECO_HELD_FILES_$(1)) eco/eco_lib.tcl tools/eco_route.tcl $$(FLOW_COMMON) \
  flow/morwell_det/setup.tcl flow/morwell_det_mr$(1)/setup.tcl constraints/morwell_det.sdc $$(PARTITION_VIEW_FILES)
MR$(1)_FINAL_FILES := $$(MR$(1)_DIR)/eco.odb $$(FLOW_COMMON) flow/common/run_final.tcl flow/common/parasitics.tcl \
  flow/scale_spef.py flow/morwell_det/setup.tcl flow/morwell_det_mr$(1)/setup.tcl constraints/morwell_det.sdc

$$(MR$(1)_DIR)/src.stamp: FORCE
	$$(call stamp,$$(ECO_PATCHES_$(1)) eco/design_json.py design.json $$(shell find $$(ECO_COPIED) -type f | sort),$$(ECO_BENCH_TESTS_$(1)))

$$(MR$(1)_DIR)/design.json: $$(MR$(1)_DIR)/src.stamp
	rm -rf $$(MR$(1)_DIR)/src
	mkdir -p $$(MR$(1)_DIR)/src/checks
	cp -r rtl tb $$(MR$(1)_DIR)/src/
	cp -r checks/gatesim $$(MR$(1)_DIR)/src/checks/
	for patch in $$(ECO_PATCHES_$(1)); do patch --quiet --batch --forward -p1 -d $$(MR$(1)_DIR)/src < $$$$patch || exit 1; done
	$$(PYTHON) eco/design_json.py design.json $$(MR$(1)_DIR)/src $$(ECO_BENCH_TESTS_$(1)) > $$@

$$(MR$(1)_DIR)/synth.stamp: FORCE $$(MR$(1)_DIR)/design.json
	$$(call stamp,$$(MR$(1)_SYNTH_RTL) constraints/morwell_det.sdc $$(SYNTH_SCRIPT),$$(SYNTH_VERSION) $$(MR$(1)_SYNTH_ARGS))

$$(MR$(1)_DIR)/synth.v: $$(MR$(1)_DIR)/synth.stamp
	rm -rf $$(MR$(1)_DIR)/stages
	$$(call synthesize,$$(MR$(1)_SYNTH_ARGS)) > $$(MR$(1)_DIR)/synth.log 2>&1 || { tail -40 $$(MR$(1)_DIR)/synth.log; exit 1; }

$$(MR$(1)_DIR)/eco.stamp: FORCE $$(MR$(1)_ECO_FILES)
	$$(call stamp,$$(MR$(1)_ECO_FILES),$$(PNR_VERSION) $$(THREADS))

$$(MR$(1)_DIR)/final.stamp: FORCE $$(MR$(1)_FINAL_FILES)
	$$(call stamp,$$(MR$(1)_FINAL_FILES),$$(PNR_VERSION) $$(THREADS))

$$(MR$(1)_DIR)/eco.odb: $$(MR$(1)_DIR)/eco.stamp
	START_DB=$$(ECO_START_$(1))/final.odb $$(call flow_env,morwell_det_mr$(1)) $$(PNR_TOOL) -exit $$(ECO_SCRIPT_$(1)) \
	  > $$(MR$(1)_DIR)/eco.log 2>&1 || (tail -n 40 $$(MR$(1)_DIR)/eco.log; false)
	$$(ECO_ROUTE_$(1))

$$(MR$(1)_DIR)/final.odb $$(MR$(1)_DIR)/final.def $$(MR$(1)_DIR)/final.v $$(MR$(1)_DIR)/final.spef &: $$(MR$(1)_DIR)/final.stamp
	$$(call flow_run,morwell_det_mr$(1),run_final)

$$(foreach corner,$$(HANDOFF_CORNERS),$$(MR$(1)_DIR)/final_$$(corner).spef): $$(MR$(1)_DIR)/final.spef ;

$$(MR$(1)_DIR)/routed.gds: $$(MR$(1)_DIR)/final.def flow/common/gds.py build/corr_partition/final.gds
	$$(GDS_MERGE) morwell_det $$(MR$(1)_DIR)/final.def $$@ build/corr_partition/final.gds > $$(MR$(1)_DIR)/gds.log 2>&1 \
	  || (tail -n 20 $$(MR$(1)_DIR)/gds.log; false)

$$(MR$(1)_DIR)/final.gds $$(MR$(1)_DIR)/fill_shapes.txt &: $$(MR$(1)_DIR)/routed.gds $$(ECO_START_$(1))/final.gds \
  $$(ECO_START_$(1))/fill_shapes.txt flow/common/fill.py eco/refill.py
	$$(KLAYOUT_PYTHON) eco/refill.py --base $$(ECO_START_$(1))/final.gds --base-shapes $$(ECO_START_$(1))/fill_shapes.txt \
	  --routed $$< --layers $$(ECO_FILL_LAYERS) --work $$(MR$(1)_DIR)/refill --output $$(MR$(1)_DIR)/final.gds \
	  --shapes $$(MR$(1)_DIR)/fill_shapes.txt --report $$(MR$(1)_DIR)/reports/fill.txt > $$(MR$(1)_DIR)/fill.log 2>&1 \
	  || (tail -n 20 $$(MR$(1)_DIR)/fill.log; false)

$$(MR$(1)_DIR)/fill_slow.spef $$(MR$(1)_DIR)/fill_typ.spef $$(MR$(1)_DIR)/fill_fast.spef &: $$(MR$(1)_DIR)/final.odb \
  $$(MR$(1)_DIR)/fill_shapes.txt flow/common/run_fill_rc.tcl flow/common/parasitics.tcl flow/scale_spef.py
	$$(call flow_run,morwell_det_mr$(1),run_fill_rc)

# hand-off views: the partition's as in 1.1, the top's from the changed layout
MR$(1)_HANDOFF := build/handoff_mr$(1)
MR$(1)_VIEW_FILES := $$(MR$(1)_DIR)/views/morwell_det.lef $$(foreach corner,$$(HANDOFF_CORNERS),$$(MR$(1)_DIR)/views/morwell_det_$$(corner).lib)
MR$(1)_CONSTRAINT_VIEWS := $$(foreach mode,$$(HANDOFF_MODES),$$(MR$(1)_DIR)/views/morwell_det_$$(mode).sdc $$(MR$(1)_DIR)/views/morwell_det_$$(mode).arrival)
MR$(1)_ABSTRACT_FILES := $$(MR$(1)_DIR)/final.odb $$(foreach corner,$$(HANDOFF_CORNERS),$$(MR$(1)_DIR)/final_$$(corner).spef) $$(FLOW_COMMON) \
  flow/common/run_abstract.tcl flow/morwell_det/setup.tcl flow/morwell_det_mr$(1)/setup.tcl constraints/morwell_det.sdc \
  $$(SDC_HELPER) $$(PARTITION_VIEW_FILES)

$$(MR$(1)_DIR)/abstract.stamp: FORCE $$(MR$(1)_ABSTRACT_FILES)
	$$(call stamp,$$(MR$(1)_ABSTRACT_FILES),$$(PNR_VERSION) $$(HANDOFF_CORNERS) $$(HANDOFF_MODES))

# one corner a session, so that each timing view has its own corner's delays
$$(MR$(1)_VIEW_FILES) $$(MR$(1)_CONSTRAINT_VIEWS) &: $$(MR$(1)_DIR)/abstract.stamp
	$$(foreach corner,$$(HANDOFF_CORNERS),CORNER=$$(corner) $$(call flow_run,morwell_det_mr$(1),run_abstract) &&) true
	$$(foreach mode,$$(HANDOFF_MODES),CONSTRAINT_MODE=$$(mode) CORNER="$$(HANDOFF_CORNERS)" $$(call flow_env,morwell_det_mr$(1)) \
	  $$(PNR_TOOL) -exit flow/common/run_abstract.tcl > $$(MR$(1)_DIR)/constraints_$$(mode).log 2>&1 \
	  || (tail -n 40 $$(MR$(1)_DIR)/constraints_$$(mode).log; false) &&) true
	touch $$(MR$(1)_VIEW_FILES) $$(MR$(1)_CONSTRAINT_VIEWS)

MR$(1)_HANDOFF_SOURCES := $$(call handoff_sources,corr_partition) $$(MR$(1)_DIR)/final.gds $$(MR$(1)_DIR)/final.v \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$(MR$(1)_DIR)/final_$$(corner).spef) $$(MR$(1)_VIEW_FILES) $$(MR$(1)_CONSTRAINT_VIEWS)

$$(MR$(1)_DIR)/handoff.stamp: FORCE $$(MR$(1)_HANDOFF_SOURCES)
	$$(call stamp,$$(MR$(1)_HANDOFF_SOURCES),$$(HANDOFF_CORNERS) $$(HANDOFF_MODES))

$$(MR$(1)_HANDOFF)/SHA256SUMS: $$(MR$(1)_DIR)/handoff.stamp
	rm -rf $$(MR$(1)_HANDOFF)
	mkdir -p $$(MR$(1)_HANDOFF)/corr_partition $$(MR$(1)_HANDOFF)/morwell_det
	cp build/corr_partition/final.gds $$(MR$(1)_HANDOFF)/corr_partition/corr_partition.gds
	cp build/corr_partition/final.v $$(MR$(1)_HANDOFF)/corr_partition/corr_partition.v
	cp build/corr_partition/views/corr_partition.lef $$(MR$(1)_HANDOFF)/corr_partition/
	cp $$(MR$(1)_DIR)/final.gds $$(MR$(1)_HANDOFF)/morwell_det/morwell_det.gds
	cp $$(MR$(1)_DIR)/final.v $$(MR$(1)_HANDOFF)/morwell_det/morwell_det.v
	cp $$(MR$(1)_DIR)/views/morwell_det.lef $$(MR$(1)_HANDOFF)/morwell_det/
	for corner in $$(HANDOFF_CORNERS); do \
	  cp build/corr_partition/final_$$$$corner.spef $$(MR$(1)_HANDOFF)/corr_partition/corr_partition_$$$$corner.spef; \
	  cp build/corr_partition/views/corr_partition_$$$$corner.lib $$(MR$(1)_HANDOFF)/corr_partition/; \
	  cp $$(MR$(1)_DIR)/final_$$$$corner.spef $$(MR$(1)_HANDOFF)/morwell_det/morwell_det_$$$$corner.spef; \
	  cp $$(MR$(1)_DIR)/views/morwell_det_$$$$corner.lib $$(MR$(1)_HANDOFF)/morwell_det/; \
	done
	for mode in $$(HANDOFF_MODES); do \
	  cp build/corr_partition/views/corr_partition_$$$$mode.sdc build/corr_partition/views/corr_partition_$$$$mode.arrival \
	    $$(MR$(1)_HANDOFF)/corr_partition/; \
	  cp $$(MR$(1)_DIR)/views/morwell_det_$$$$mode.sdc $$(MR$(1)_DIR)/views/morwell_det_$$$$mode.arrival $$(MR$(1)_HANDOFF)/morwell_det/; \
	done
	cd $$(MR$(1)_HANDOFF) && sha256sum $$$$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS

# report and picture of the change against the layout that it starts from
$$(MR$(1)_DIR)/change.png $$(MR$(1)_DIR)/change.txt &: $$(ECO_START_$(1))/final.def $$(MR$(1)_DIR)/final.def eco/change_map.py \
  flow/common/congestion_map.py
	MAP_LEFS="$$(SPARE_LEFS)" $$(KLAYOUT_PYTHON) eco/change_map.py $$(ECO_START_$(1))/final.def $$(MR$(1)_DIR)/final.def \
	  $$(MR$(1)_DIR)/change.txt $$(MR$(1)_DIR)/change.png

# every own check on the changed top, with the 1.1 partition
MR$(1)_CHECK_VARS = GATESIM_SRC=$$(MR$(1)_DIR)/src GATESIM_TOP_NETLIST=$$(MR$(1)_DIR)/final.v GATESIM_DIR=$$(MR$(1)_DIR)/gatesim \
  POWER_DESIGN=$$(MR$(1)_DIR)/design.json POWER_TOP_NETLIST=$$(MR$(1)_DIR)/final.v POWER_TOP_SPEF=$$(MR$(1)_DIR)/final.spef \
  POWER_DIR=$$(MR$(1)_DIR)/power UTILIZATION_DB_morwell_det=$$(MR$(1)_DIR)/final.odb \
  FLAT_TOP_NETLIST=$$(MR$(1)_DIR)/final.v FLAT_TOP_SPEF_slow=$$(MR$(1)_DIR)/final_slow.spef FLAT_TOP_SPEF_fast=$$(MR$(1)_DIR)/final_fast.spef \
  FLAT_TOP_LAYOUT=$$(MR$(1)_DIR)/final.gds FLAT_IR_TOP=build/signoff/morwell_det_mr$(1)/report.json FLAT_DIR=$$(MR$(1)_DIR)/flat \
  FILL_TOP=morwell_det_mr$(1) FILL_DIR=$$(MR$(1)_DIR)/fill_timing VIEWS_DIR=$$(MR$(1)_HANDOFF) VIEWS_REPORTS=$$(MR$(1)_DIR)/views
endef

$(foreach change,1 2,$(eval $(call metal_change,$(change))))

.PHONY: eco-src eco-src-mr2 bench-mr1 bench-mr2 eco-layout eco-layout-mr2 handoff-mr1 handoff-mr2
eco-src: $(MR1)/design.json
eco-src-mr2: $(MR2)/design.json
eco-layout: $(MR1)/synth.v $(MR1)/final.gds
eco-layout-mr2: $(MR2)/synth.v $(MR2)/final.gds
handoff-mr1: $(MR1_HANDOFF)/SHA256SUMS
handoff-mr2: $(MR2_HANDOFF)/SHA256SUMS

# the testbench on the patched RTL
bench-mr1: $(MR1)/design.json
	$(SIGNOFF) run signoff/morwell_det_mr1.toml --only $(BENCH_CHECKS) --out build/signoff/morwell_det_mr1.bench

bench-mr2: $(MR2)/design.json
	$(SIGNOFF) run signoff/morwell_det_mr2.toml --only $(BENCH_CHECKS) --out build/signoff/morwell_det_mr2.bench

# Spare cells of a changed top: exactly the cells that its changes name are in use, and the reach of the
# clusters that keep unused cells. Change 2 keeps change 1's seven in use, one of them rewired,
# and adds four.
ECO_SPARES_1 := spare_05_nor2_1_0 spare_05_and2_1_0 spare_05_nand2_1_0 spare_05_nor2_1_1 spare_05_or2_1_0 \
  spare_08_and2_1_0 spare_08_or2_1_0
ECO_SPARES_2 := $(ECO_SPARES_1) spare_05_inv_1_0 spare_01_and2_1_0 spare_22_inv_1_0 spare_22_and2_1_0

.PHONY: $(foreach change,1 2,check-spares-morwell_det_mr$(change) check-spares-negative-morwell_det_mr$(change))
$(foreach change,1 2,check-spares-morwell_det_mr$(change)): check-spares-morwell_det_mr%: build/morwell_det_mr%/final.odb flow/check_spares.tcl
	SPARES_IN_USE="$(ECO_SPARES_$*)" DB=$< $(call flow_env,morwell_det_mr$*) $(PNR_TOOL) -exit flow/check_spares.tcl

$(foreach change,1 2,check-spares-negative-morwell_det_mr$(change)): check-spares-negative-morwell_det_mr%: build/morwell_det_mr%/final.odb flow/check_spares.tcl
	! SPARES_IN_USE="$(ECO_SPARES_$*)" DROP_CLUSTER=nearest DB=$< $(call flow_env,morwell_det_mr$*) $(PNR_TOOL) -exit flow/check_spares.tcl \
	  > build/morwell_det_mr$*/check_spares_negative.log 2>&1
	grep FAIL build/morwell_det_mr$*/check_spares_negative.log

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

# every own check on the changed top of release 1.2
MR1_OWN_CHECKS := gatesim gatesim-eco test-eco-stray check-power check-flat check-fill-timing check-views \
  check-sram-model check-spares-corr_partition check-spares-morwell_det_mr1

.PHONY: eco-checks
eco-checks: $(MR1)/design.json $(MR1)/final.gds $(MR1_HANDOFF)/SHA256SUMS
	$(MAKE) -k $(MR1_OWN_CHECKS) $(MR1_CHECK_VARS)

# every own check on the changed top of release 1.3, with release 1.2's tests, release 1.3's tests
# (eco/mr2_tests.mk) and the proofs of the bridge and the TAP on the RTL of release 1.3
MR2_OWN_CHECKS := gatesim gatesim-eco gatesim-mr2 test-eco-stray-mr2 check-power check-fill-timing check-views \
  check-sram-model check-spares-corr_partition check-spares-morwell_det_mr2 prove-bridge prove-tap

# the power analysis in OpenSTA on the 1.3 top, for comparison with the layout tool's timer
.PHONY: power-sta-mr2
power-sta-mr2: $(MR2)/design.json $(MR2)/final.v $(MR2)/final.spef
	$(MAKE) power-sta $(MR2_CHECK_VARS)

.PHONY: mr2-checks test-eco-stray-mr2
mr2-checks: $(MR2)/design.json $(MR2)/final.gds $(MR2_HANDOFF)/SHA256SUMS
	$(MAKE) -k $(MR2_OWN_CHECKS) $(MR2_CHECK_VARS)

test-eco-stray-mr2:
	$(MAKE) --no-print-directory test-eco-stray STRAY_CHANGE=2

# what continuous integration runs of the changes: each change on the top before it, its spare check,
# the RTL tests that force a stray access, and the bench on the patched RTL (equivalence is in make equiv)
.PHONY: eco-ci eco-ci-mr2
eco-ci: check-spares-morwell_det_mr1 test-eco-stray $(MR1)/design.json
	$(SIGNOFF) run signoff/morwell_det_mr1.toml --only lock,design,bench --out build/signoff/morwell_det_mr1.ci

eco-ci-mr2: check-spares-morwell_det_mr2 $(MR2)/design.json
	$(MAKE) --no-print-directory test-eco-stray STRAY_CHANGE=2
	$(SIGNOFF) run signoff/morwell_det_mr2.toml --only lock,design,bench --out build/signoff/morwell_det_mr2.ci

# RTL tests of the change that force the register file's start, which the sign-off bench may not do, as it
# never reaches inside the design: stray_access opens an access that the bridge did not start while
# transfers run, and stale_access leaves the bridge in its access state with none in the register file.
# Each must pass on the patched RTL and fail on the 1.1 RTL. STRAY_CHANGE=2 runs them on the RTL of
# release 1.3 in place of 1.2.
ECO_STRAY_TESTS := stray_access stale_access
STRAY_CHANGE ?= 1
# release 1.3 answers ERROR to a read within three hclk edges of hresetn's release, which its bench tries again
STRAY_PATCHES_1 := eco/stray_tests.patch
STRAY_PATCHES_2 := eco/stray_tests.patch eco/mr2_stray_tests.patch
MR1_STRAY = build/morwell_det_mr$(STRAY_CHANGE)/stray
eco_bench_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: test-eco-stray
test-eco-stray: $(ECO_PATCHES_$(STRAY_CHANGE)) $(STRAY_PATCHES_$(STRAY_CHANGE))
	rm -rf $(MR1_STRAY)
	for copy in patched base; do \
	  mkdir -p $(MR1_STRAY)/$$copy/checks && cp -r rtl tb $(MR1_STRAY)/$$copy/ && cp -r checks/gatesim $(MR1_STRAY)/$$copy/checks/ || exit 1; \
	  for patch in $(ECO_PATCHES_$(STRAY_CHANGE)) $(STRAY_PATCHES_$(STRAY_CHANGE)); do \
	    [ $$copy = base ] && [ $${patch%rtl.patch} != $$patch ] && continue; \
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
