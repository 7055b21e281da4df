# Release 1.3's own tests at gate level: the release of the resets against a bus transfer and a BIST request,
# the four-state runs from random start states and the ID. Each run of release_tb sweeps its cases and lists
# every miss before it fails. The release 1.2 netlist runs release 1.3's benches with +metal_revision=1.
MR2_TESTS := $(MR2)/tests_gl
MR2_TESTS_SRC ?= $(MR2)/src
MR2_TESTS_1V2 ?= $(MR1)/final.v
MR2_TESTS_1V3 ?= $(MR2)/final.v
MR2_TESTS_THREADS ?= 1
MR2_BUS_PHASES := 0 1 2 3 4 5 6 7
MR2_TAP_PHASES := 0 1 2 3 4 5 6 7
MR2_XPROP_SEEDS := $(shell seq 1 16)

MR2_TESTS_DEPS := $(GATESIM_PART_NETLIST) $(MR2_TESTS_1V2) $(MR2_TESTS_1V3) \
  $(if $(filter $(MR2)/src,$(MR2_TESTS_SRC)),$(MR2)/design.json)
mr2_tests_netlist = $(if $(filter 1v2,$(1)),$(MR2_TESTS_1V2),$(MR2_TESTS_1V3))
mr2_tests_revision = $(if $(filter 1v2,$(1)),+metal_revision=1)

# One run of release_tb, named CASE_NETLIST_PART: its log, and its exit status in a file of its own, so that a
# run expected to fail does not stop make. The verdict is taken by the target that collects the runs.
# $(call mr2_release_run,NAME,PLUSARGS)
define mr2_release_run
	@mkdir -p $(MR2_TESTS)
	@echo "$(2)" | tr ' ' '\n' > $(MR2_TESTS)/$(1).f
	@start=$$SECONDS; status=0; \
	$(call gatesim,release_tb,$(MR2_TESTS_SRC)/checks/gatesim $(MR2_TESTS_SRC)/tb,rtl/morwell_pkg.sv $(GATESIM_CELLS) \
	  $(GATESIM_TOP_MACROS) $(GATESIM_PART_NETLIST) $(call mr2_tests_netlist,$(word 2,$(subst _, ,$(1)))) \
	  $(MR2_TESTS_SRC)/checks/gatesim/release_tb.sv,$(MR2_TESTS)/$(1).f,,$(MR2_TESTS)/$(1).log) || status=$$?; \
	echo "$$status $$(( SECONDS - start ))" > $(MR2_TESTS)/$(1).status
endef

# verdicts: $(call mr2_expect_pass,NAME) and $(call mr2_expect_fail,NAME,TEXT)
mr2_expect_pass = \
  read status seconds < $(MR2_TESTS)/$(1).status; \
  if [ $$status -eq 0 ] && grep -q '^RELEASE PASS' $(MR2_TESTS)/$(1).log && ! grep -q 'FAIL' $(MR2_TESTS)/$(1).log; then \
    echo "gatesim-mr2: $(1) passed in $$seconds s: $$(grep -m 1 '^RELEASE PASS' $(MR2_TESTS)/$(1).log)"; \
  else \
    grep -m 10 -e 'FAIL' -e 'rror' $(MR2_TESTS)/$(1).log || tail -n 10 $(MR2_TESTS)/$(1).log; \
    echo "gatesim-mr2: $(1) failed (exit $$status)"; failed=$$((failed + 1)); \
  fi
mr2_expect_fail = \
  read status seconds < $(MR2_TESTS)/$(1).status; \
  if [ $$status -ne 0 ] && grep -q '$(2)' $(MR2_TESTS)/$(1).log; then \
    echo "gatesim-mr2: $(1) failed as it must in $$seconds s: $$(grep -c '^RELEASE FAIL.*$(2)' $(MR2_TESTS)/$(1).log) misses"; \
  else \
    tail -n 10 $(MR2_TESTS)/$(1).log; \
    echo "gatesim-mr2: $(1) did not fail with '$(2)' (exit $$status)"; failed=$$((failed + 1)); \
  fi

.PHONY: gatesim-mr2 gatesim-mr2-bus gatesim-mr2-tap gatesim-mr2-tap-reset gatesim-mr2-xprop gatesim-mr2-id

gatesim-mr2: gatesim-mr2-bus gatesim-mr2-tap gatesim-mr2-tap-reset gatesim-mr2-xprop gatesim-mr2-id

# hresetn released at eight phases of clk and four offsets after an hclk edge, rst_n with it or 10 ns later,
# and back-to-back transfers, a write or a read first, from each of the first eight hclk edges after the
# release. Release 1.2 must fail (case C4 of the review) and release 1.3 pass.
MR2_BUS_RUNS := $(foreach netlist,1v2 1v3,$(foreach phase,$(MR2_BUS_PHASES),bus_$(netlist)_$(phase)))

$(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_BUS_RUNS))): $(MR2_TESTS)/bus_%.status: FORCE $(MR2_TESTS_DEPS)
	$(call mr2_release_run,bus_$*,+case=bus +phases=$(words $(MR2_BUS_PHASES)) +phase=$(lastword $(subst _, ,$*)) $(call mr2_tests_revision,$(firstword $(subst _, ,$*))))

gatesim-mr2-bus: GATESIM_THREADS = $(MR2_TESTS_THREADS)
gatesim-mr2-bus: $(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_BUS_RUNS)))
	@failed=0; misses=0; \
	for phase in $(MR2_BUS_PHASES); do \
	  read status seconds < $(MR2_TESTS)/bus_1v2_$$phase.status; \
	  if [ $$status -ne 0 ] && grep -q '^RELEASE FAIL bus phase' $(MR2_TESTS)/bus_1v2_$$phase.log; then \
	    misses=$$((misses + 1)); \
	  elif [ $$status -ne 0 ] || ! grep -q '^RELEASE PASS' $(MR2_TESTS)/bus_1v2_$$phase.log; then \
	    tail -n 5 $(MR2_TESTS)/bus_1v2_$$phase.log; echo "gatesim-mr2: bus_1v2_$$phase did not run"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^RELEASE FAIL bus phase' $(MR2_TESTS)/bus_1v2_*.log > $(MR2_TESTS)/bus_1v2_misses.txt || true; \
	echo "gatesim-mr2: release 1.2 fails at $$(wc -l < $(MR2_TESTS)/bus_1v2_misses.txt) points in $$misses of" \
	  "$(words $(MR2_BUS_PHASES)) phases ($(MR2_TESTS)/bus_1v2_misses.txt)"; \
	[ $$misses -gt 0 ] || { echo "gatesim-mr2: release 1.2 passed the bus release sweep"; failed=$$((failed + 1)); }; \
	for phase in $(MR2_BUS_PHASES); do \
	  $(call mr2_expect_pass,bus_1v3_$$phase); \
	done; \
	[ $$failed -eq 0 ]

# trst_n released at eight phases of clk, rst_n from two tck periods before to 22 after it, and a BIST request
# started through the TAP at once. Release 1.3 must pass and fail with its copy of the core's state in tck held
# at up. Release 1.2 is run and its verdict printed: its copy reads the core as up for two tck edges after
# trst_n, and the request takes 17, so the case cannot be reached there.
MR2_TAP_RUNS := $(foreach run,1v2 1v3 1v3fault,$(foreach phase,$(MR2_TAP_PHASES),tap_$(run)_$(phase)))

$(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_TAP_RUNS))): $(MR2_TESTS)/tap_%.status: FORCE $(MR2_TESTS_DEPS)
	$(call mr2_release_run,tap_$*,+case=tap +phases=$(words $(MR2_TAP_PHASES)) +phase=$(lastword $(subst _, ,$*)) \
	  $(call mr2_tests_revision,$(firstword $(subst _, ,$*))) $(if $(findstring fault,$*),+tap_fault))

gatesim-mr2-tap: GATESIM_THREADS = $(MR2_TESTS_THREADS)
gatesim-mr2-tap: $(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_TAP_RUNS)))
	@failed=0; \
	for phase in $(MR2_TAP_PHASES); do \
	  $(call mr2_expect_pass,tap_1v3_$$phase); \
	  $(call mr2_expect_fail,tap_1v3fault_$$phase,core in reset: taken); \
	  read status seconds < $(MR2_TESTS)/tap_1v2_$$phase.status; \
	  echo "gatesim-mr2: tap_1v2_$$phase on release 1.2 (exit $$status, $$seconds s):" \
	    "$$(grep -m 1 -e '^RELEASE PASS' -e '^RELEASE FAIL tap:' $(MR2_TESTS)/tap_1v2_$$phase.log || echo 'no verdict')"; \
	  grep -q -e '^RELEASE PASS' -e '^RELEASE FAIL tap:' $(MR2_TESTS)/tap_1v2_$$phase.log || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# rst_n alone asserted from eight tck periods before a BIST request's update edge to two after it, at eight
# phases of clk. A request still in its handshake when rst_n falls, or updated in the core's reset, must start
# no BIST after the release (the interface's outcome for a request in its handshake when rst_n falls). Both
# releases are run, since the change leaves this path as it was.
MR2_TAP_RESET_RUNS := $(foreach netlist,1v2 1v3,$(foreach phase,$(MR2_TAP_PHASES),tapreset_$(netlist)_$(phase)))

$(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_TAP_RESET_RUNS))): $(MR2_TESTS)/tapreset_%.status: FORCE $(MR2_TESTS_DEPS)
	$(call mr2_release_run,tapreset_$*,+case=tap_core_reset +phases=$(words $(MR2_TAP_PHASES)) +phase=$(lastword $(subst _, ,$*)) \
	  $(call mr2_tests_revision,$(firstword $(subst _, ,$*))))

gatesim-mr2-tap-reset: GATESIM_THREADS = $(MR2_TESTS_THREADS)
gatesim-mr2-tap-reset: $(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_TAP_RESET_RUNS)))
	@failed=0; \
	for phase in $(MR2_TAP_PHASES); do \
	  $(call mr2_expect_pass,tapreset_1v3_$$phase); \
	  read status seconds < $(MR2_TESTS)/tapreset_1v2_$$phase.status; \
	  echo "gatesim-mr2: tapreset_1v2_$$phase on release 1.2 (exit $$status, $$seconds s):" \
	    "$$(grep -m 1 -e '^RELEASE PASS' -e '^RELEASE FAIL tap_core_reset:' $(MR2_TESTS)/tapreset_1v2_$$phase.log || echo 'no verdict')"; \
	done; \
	[ $$failed -eq 0 ]

# The ID reads 0x4D440102 on release 1.3, and release 1.2's netlist must fail that read unless the bench is
# told its revision.
MR2_ID_RUNS := id_1v3_all id_1v2_all id_1v2_unnamed

$(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_ID_RUNS))): $(MR2_TESTS)/id_%.status: FORCE $(MR2_TESTS_DEPS)
	$(call mr2_release_run,id_$*,+case=id $(if $(filter 1v2_all,$*),+metal_revision=1))

gatesim-mr2-id: GATESIM_THREADS = $(MR2_TESTS_THREADS)
gatesim-mr2-id: $(addprefix $(MR2_TESTS)/,$(addsuffix .status,$(MR2_ID_RUNS)))
	@failed=0; \
	$(call mr2_expect_pass,id_1v3_all); \
	grep -q '^RELEASE ID 4d440102' $(MR2_TESTS)/id_1v3_all.log || { echo "gatesim-mr2: no ID 4d440102"; failed=$$((failed + 1)); }; \
	$(call mr2_expect_pass,id_1v2_all); \
	$(call mr2_expect_fail,id_1v2_unnamed,ID read gave OKAY 4d440101); \
	[ $$failed -eq 0 ]

# random_hresetn and random_all, all three resets asserted and released together, over 16 seeds each on the
# release 1.3 netlist, in four parts. A seed that fails is listed and fails the target.
MR2_XPROP_PARTS := random_hresetn-1 random_hresetn-2 random_all-1 random_all-2
mr2_xprop_seeds = $(if $(filter 1,$(1)),$(wordlist 1,8,$(MR2_XPROP_SEEDS)),$(wordlist 9,$(words $(MR2_XPROP_SEEDS)),$(MR2_XPROP_SEEDS)))

$(MR2_TESTS)/xprop_%.status: FORCE $(MR2_TESTS_DEPS)
	@mkdir -p $(MR2_TESTS)
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory gatesim-xprop GATESIM_SRC=$(MR2_TESTS_SRC) GATESIM_DIR=$(MR2_TESTS)/xprop_$* \
	  GATESIM_TOP_NETLIST=$(MR2_TESTS_1V3) GATESIM_THREADS=$(MR2_TESTS_THREADS) \
	  XPROP_RANDOM_CASES=$(firstword $(subst -, ,$*)) XPROP_SEEDS="$(call mr2_xprop_seeds,$(lastword $(subst -, ,$*)))" \
	  > $(MR2_TESTS)/xprop_$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( SECONDS - start ))" > $@

gatesim-mr2-xprop: $(foreach part,$(MR2_XPROP_PARTS),$(MR2_TESTS)/xprop_$(part).status)
	@failed=0; \
	for part in $(MR2_XPROP_PARTS); do \
	  read status seconds < $(MR2_TESTS)/xprop_$$part.status; \
	  grep -h 'gatesim: .* four-state runs passed' $(MR2_TESTS)/xprop_$$part.log | sed "s/^/$$part: /" || true; \
	  grep -h 'gatesim: .*failed' $(MR2_TESTS)/xprop_$$part.log | sed "s/^/$$part: /" || true; \
	  grep -q 'four-state runs passed' $(MR2_TESTS)/xprop_$$part.log || { tail -n 5 $(MR2_TESTS)/xprop_$$part.log; \
	    echo "gatesim-mr2: xprop part $$part did not run"; }; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
