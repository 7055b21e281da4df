# Changes in metal alone on the routed top (the specification's section Engineering changes). Change N
# starts from ECO_START_N, the routed and filled top before it (build/morwell_det for the first change of
# a release), applies its patches to a copy of the RTL and the tests, runs its edit script on the layout
# and routes the changed nets with every other net held, so that the router moves no other wire: the
# edit writes the changed nets' names and a DEF, eco/hold_nets.py makes the other nets special, the
# router routes the changed nets there, and their wires go back into the edited database. A change is
# declared by ECO_START_N, ECO_PATCHES_N, ECO_SCRIPT_N, ECO_BENCH_TESTS_N and ECO_SPARES_N and
# $(eval $(call metal_change,N)); release 4.0 has none yet. The router's count in the scratch design
# also lists faults of the held nets, which come from writing regular wires as special ones, so the
# changed top is judged by make check-route-morwell_det_mrN on its final database. The changes of
# releases 1.2 and 1.3 were made this way on the tops of releases 1.1 and 1.2, and their patches stay
# in eco/ as their record.
ECO_COPIED := rtl tb checks/gatesim
ECO_HELD_FILES := eco/hold_nets.py eco/route_held.tcl eco/splice_wires.py eco/apply_wires.tcl
# $(call eco_held_route,DIR,LEVEL)
define eco_held_route
	$(PYTHON) eco/hold_nets.py $(1)/eco_edit.def $(1)/eco_nets.txt > $(1)/eco_scratch.def 2> $(1)/eco_hold.log \
	  || (cat $(1)/eco_hold.log; false)
	$(call flow_env,$(2)) $(PNR_TOOL) -exit eco/route_held.tcl > $(1)/eco_route.log 2>&1 \
	  || (tail -n 40 $(1)/eco_route.log; false)
	$(PYTHON) eco/splice_wires.py $(1)/eco_routed.def $(1)/eco_nets.txt > $(1)/eco_wires.tcl
	$(call flow_env,$(2)) $(PNR_TOOL) -exit eco/apply_wires.tcl > $(1)/eco_apply.log 2>&1 \
	  || (tail -n 40 $(1)/eco_apply.log; false)
endef
# GDS fill is redone on the metal layers that a change touches
ECO_FILL_LAYERS ?= Metal1 Metal2 Metal3

# $(call metal_change,N): the patched copy, its synthesis, the change on the layout, the final netlist
# and parasitics, the GDS with its fill redone, the hand-off views and the spare check, in
# build/morwell_det_mrN, for metal revision N of the release
define metal_change
MR$(1)_DIR := build/morwell_det_mr$(1)
morwell_det_mr$(1)_SDC := constraints/morwell_det.sdc
morwell_det_mr$(1)_NETLIST := $$(MR$(1)_DIR)/synth.v
MR$(1)_SYNTH_RTL = $$(addprefix $$(MR$(1)_DIR)/src/,$$(TOP_SYNTH_RTL))
ECO_ROUTE_$(1) ?= $$(call eco_held_route,$$(MR$(1)_DIR),morwell_det_mr$(1))
MR$(1)_SYNTH_ARGS = morwell_det $$(MR$(1)_DIR) constraints/morwell_det.sdc corr_partition rst_n,hresetn,trst_n $$(MR$(1)_SYNTH_RTL)
MR$(1)_ECO_FILES := $$(ECO_START_$(1))/final.odb $$(ECO_SCRIPT_$(1)) $$(ECO_HELD_FILES) eco/eco_lib.tcl tools/eco_route.tcl $$(FLOW_COMMON) \
  flow/morwell_det/setup.tcl flow/morwell_det_mr$(1)/setup.tcl constraints/morwell_det.sdc $$(PARTITION_VIEW_FILES)
MR$(1)_FINAL_FILES := $$(MR$(1)_DIR)/eco.odb $$(FLOW_COMMON) flow/common/run_final.tcl flow/common/macro_clock.tcl \
  flow/common/guides.tcl flow/common/parasitics.tcl flow/scale_spef.py flow/morwell_det/setup.tcl flow/morwell_det_mr$(1)/setup.tcl \
  constraints/morwell_det.sdc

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
  FILL_TOP=morwell_det_mr$(1) FILL_DIR=$$(MR$(1)_DIR)/fill_timing VIEWS_DIR=$$(MR$(1)_HANDOFF) VIEWS_REPORTS=$$(MR$(1)_DIR)/views \
  RELEASE_METAL_REVISION=$(1) RELEASE_DIR=$$(MR$(1)_DIR)/release_tests

# the router's DRC count, antennas and slack on the changed top, as CI judges a level's route; CI's
# layout checks take the change's route and spares with the levels'
.PHONY: check-route-morwell_det_mr$(1)
check-route-morwell_det_mr$(1): $$(MR$(1)_DIR)/final.odb flow/check_route.py
	$$(PYTHON) flow/check_route.py morwell_det_mr$(1)

flow-check: check-route-morwell_det_mr$(1) check-spares-morwell_det_mr$(1)

$$(eval $$(call change_spares,$(1)))
$$(eval $$(call equiv_change,morwell_det_mr$(1)))
endef


# Spare cells of a changed top: exactly the cells that its changes name (ECO_SPARES_N) are in use, and the
# reach of the clusters that keep unused cells.
define change_spares
.PHONY: check-spares-morwell_det_mr$(1) check-spares-negative-morwell_det_mr$(1)
check-spares-morwell_det_mr$(1): build/morwell_det_mr$(1)/final.odb flow/check_spares.tcl
	SPARES_IN_USE="$$(ECO_SPARES_$(1))" DB=$$< $$(call flow_env,morwell_det_mr$(1)) $$(PNR_TOOL) -exit flow/check_spares.tcl

check-spares-negative-morwell_det_mr$(1): build/morwell_det_mr$(1)/final.odb flow/check_spares.tcl
	! SPARES_IN_USE="$$(ECO_SPARES_$(1))" DROP_CLUSTER=nearest DB=$$< $$(call flow_env,morwell_det_mr$(1)) \
	  $$(PNR_TOOL) -exit flow/check_spares.tcl > build/morwell_det_mr$(1)/check_spares_negative.log 2>&1
	grep FAIL build/morwell_det_mr$(1)/check_spares_negative.log
endef
