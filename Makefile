SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:

PYTHON ?= python3
SIGNOFF ?= signoff
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

include tools/tools.mk

LEVELS := corr_partition morwell_det

# the core clock's period, which every gate-level run of a bench takes (+period_ns)
CLK_PERIOD_NS := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)
GATESIM_PLUSARGS += +period_ns=$(CLK_PERIOD_NS)

# rtl lists, in dependency order, from the design descriptions
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/corr_partition.json)
TOP_RTL := $(call design_files,design.json)

# the top reads the partition as a black box, so only its port list is needed there
PART_ONLY_RTL := $(filter-out rtl/corr_partition.sv,$(filter rtl/corr_%,$(TOP_RTL)))
TOP_SYNTH_RTL := $(filter-out $(PART_ONLY_RTL),$(TOP_RTL))

# content stamps: a stage is redone when the text of its inputs or its command changes, not their dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth early bench floorplan place check ci clean FORCE
FORCE:

all: synth

# synthesis
PART_SYNTH_ARGS := corr_partition build/corr_partition constraints/corr_partition.sdc - rst_n $(PART_RTL)
TOP_SYNTH_ARGS := morwell_det build/morwell_det constraints/morwell_det.sdc corr_partition rst_n,hresetn,trst_n $(TOP_SYNTH_RTL)

build/corr_partition/synth.stamp: FORCE
	$(call stamp,$(PART_RTL) constraints/corr_partition.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(PART_SYNTH_ARGS))

build/morwell_det/synth.stamp: FORCE
	$(call stamp,$(TOP_SYNTH_RTL) constraints/morwell_det.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(TOP_SYNTH_ARGS))

build/corr_partition/synth.v: build/corr_partition/synth.stamp
	rm -rf build/corr_partition/stages
	$(call synthesize,$(PART_SYNTH_ARGS)) > build/corr_partition/synth.log 2>&1 || { tail -40 build/corr_partition/synth.log; exit 1; }

build/morwell_det/synth.v: build/morwell_det/synth.stamp
	rm -rf build/morwell_det/stages
	$(call synthesize,$(TOP_SYNTH_ARGS)) > build/morwell_det/synth.log 2>&1 || { tail -40 build/morwell_det/synth.log; exit 1; }

synth: build/corr_partition/synth.v build/morwell_det/synth.v

# constraints and taps before routing, on each level's placed DEF
EARLY_corr_partition ?= build/corr_partition/placed.def
EARLY_morwell_det ?= build/morwell_det/placed.def

# The top's early check times the partition by the views of its routed layout.
PARTITION_VIEWS ?= build/corr_partition/views
EARLY_FLAGS_morwell_det = -D partition_views=$(PARTITION_VIEWS)
EARLY_DEPS_morwell_det = $(if $(filter build/corr_partition/views,$(PARTITION_VIEWS)),$(PARTITION_VIEW_FILES))

# testbench on the rtl at both levels
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# the set that continuous integration runs: the bench, the layout flow through detailed routing at
# both levels with its checks, the early sign-off on the placed layouts, the proofs of the bridge, the TAP
# and the gates, the RTL runs that force state inside the design, the memory-power script's cases, and the
# equivalence of the final netlists
CHECKS := bench flow-check early prove-bridge prove-tap prove-gates test-stray check-memory-power-cases \
  check-loop-cycles check-loop-cycles-fault equiv

# layout, from the flow's own include
-include flow/flow.mk

# the project's own checks of the final layouts and netlists
include checks/gatesim.mk
include checks/power.mk
include checks/flat.mk
include checks/fill.mk
include checks/views.mk
include tests/formal/formal.mk
include checks/sram_model.mk
include checks/antenna.mk
include eco/eco.mk
include tests/release/release.mk
include checks/gate_activity.mk
include tests/review/review.mk
include checks/clock_pin_power.mk
include checks/grade.mk
include tests/loop/loop.mk

.PHONY: $(addprefix early-,$(LEVELS)) $(addprefix bench-,$(LEVELS))

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*) $$(EARLY_DEPS_$$*)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) $(EARLY_FLAGS_$*)

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/$*.bench

ifneq ($(wildcard flow/flow.mk),)
floorplan: flow-floorplan
place: flow-place
else
floorplan place:
	@echo "flow/flow.mk is missing, so there is no layout flow to run" >&2
	@exit 1
endif

# Sign-off of release 4.0: both levels to GDS, the sign-off command on the partition and then on the top,
# and the project's own checks of what the command does not measure, the release tests, the proofs, the
# gates' activity and the 128 MHz grade included. The own checks run beside the sign-off command, except
# the flat analysis and the IR drop restated with the memories' accessed power, which read its IR
# reports. A miss stops nothing, so every check runs.
OWN_CHECKS := gatesim check-power check-gate-activity check-gate-activity-fault check-fill-timing check-fill-edges check-fill-edges-fault check-views \
  check-sram-model $(addprefix check-spares-,$(LEVELS)) prove prove-queue-gate-fault prove-bridge prove-tap \
  prove-gates gatesim-release gatesim-release-fault test-stray review check-clock-pin-power \
  check-grade-128 check-grade-128-fill check-loop-cycles check-loop-cycles-fault
SIGNOFF_LEVELS := $(LEVELS)

.PHONY: signoff own-checks signoff-levels $(addprefix signoff-level-,$(LEVELS))
signoff: build/morwell_det/final.gds handoff
	status=0; \
	$(MAKE) -k -j2 signoff-levels own-checks || status=1; \
	$(MAKE) -k check-flat power-ir-accessed || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, SIGNOFF_FLAGS=--release applies
# the release bars
SIGNOFF_FLAGS ?=

# The partition runs first, since the top's levels check reads its verdict, and the top runs even when
# the partition's run fails.
signoff-levels:
	status=0; for level in $(SIGNOFF_LEVELS); do $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; done; \
	exit $$status

$(addprefix signoff-level-,$(LEVELS)): signoff-level-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

check: $(CHECKS)

ci: check

clean:
	rm -rf $(addprefix build/,$(LEVELS)) $(addprefix build/signoff/,$(LEVELS)) $(addsuffix .early,$(addprefix build/signoff/,$(LEVELS)))
