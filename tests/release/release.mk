RELEASE_DIR := build/release_tests
RELEASE_THREADS ?= 1
RELEASE_PHASES := 0 1 2 3 4 5 6 7
RELEASE_XPROP_SEEDS := $(shell seq 1 16) 116 195
# a top changed in metal alone reads its metal revision in the ID's low byte (RELEASE_METAL_REVISION=N)
RELEASE_METAL_REVISION ?= 0
RELEASE_ID := 4d4404$(shell printf %02x $(RELEASE_METAL_REVISION))
RELEASE_WRONG_REVISION := $(shell echo $$(( $(RELEASE_METAL_REVISION) + 1 )))
RELEASE_RESETS := rst_n,hresetn,trst_n

release_bench_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# top netlists by name: top is the netlist under test, fault_NAME the synthesis of a fault's copy
release_netlist = $(if $(filter top,$(1)),$(GATESIM_TOP_NETLIST),$(RELEASE_DIR)/$(1)/synth.v)

# copies of the RTL with one deliberate fault each, from tests/faults
RELEASE_FAULTS := copies_up old_bridge
.SECONDARY: $(foreach fault,$(RELEASE_FAULTS),$(addprefix $(RELEASE_DIR)/fault_$(fault)/,src.stamp rtl.done synth.v))

$(RELEASE_DIR)/fault_%/src.stamp: FORCE
	$(call stamp,tests/faults/$*.patch $(sort $(wildcard rtl/*.sv)),)

$(RELEASE_DIR)/fault_%/rtl.done: $(RELEASE_DIR)/fault_%/src.stamp
	rm -rf $(@D)/rtl
	cp -r rtl $(@D)/
	patch --batch --forward -p1 -d $(@D) < tests/faults/$*.patch > $(@D)/patch.log || { cat $(@D)/patch.log; exit 1; }
	touch $@

# Synthesis of the top from a copy, with the partition as a black box. release-netlist synthesizes the RTL
# itself, a stand-in for the final netlist: GATESIM_TOP_NETLIST=build/release_tests/rtl_top/synth.v.
# $(call release_synth,OUT_DIR,SOURCE_PREFIX)
define release_synth
	rm -rf $(1)/stages
	$(call synthesize,morwell_det $(1) constraints/morwell_det.sdc corr_partition $(RELEASE_RESETS) \
	  $(addprefix $(2),$(TOP_SYNTH_RTL))) > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }
endef

$(RELEASE_DIR)/rtl_top/synth.stamp: FORCE
	$(call stamp,$(TOP_SYNTH_RTL) constraints/morwell_det.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION))

$(RELEASE_DIR)/rtl_top/synth.v: $(RELEASE_DIR)/rtl_top/synth.stamp
	$(call release_synth,$(@D),)

$(RELEASE_DIR)/fault_%/synth.v: $(RELEASE_DIR)/fault_%/rtl.done constraints/morwell_det.sdc $(SYNTH_SCRIPT)
	$(call release_synth,$(@D),$(@D)/)

.PHONY: release-netlist
release-netlist: $(RELEASE_DIR)/rtl_top/synth.v

# One run of release_tb, as NETLIST/CASE_PHASE, on GATESIM_PART_NETLIST and a top netlist: its log, and its
# exit status and seconds in a file of their own, so that a run expected to fail does not stop make. A run
# sweeps its cases and lists every miss before it fails, and the target that collects the runs gives the verdict.
release_plusargs = $(strip \
  $(if $(filter bus,$(1)),+case=bus +phases=$(words $(RELEASE_PHASES)) +phase=$(2)) \
  $(if $(filter tap tapfault,$(1)),+case=tap +phases=$(words $(RELEASE_PHASES)) +phase=$(2)) \
  $(if $(filter tapfault,$(1)),+tap_fault) \
  $(if $(filter tapreset,$(1)),+case=tap_core_reset +phases=$(words $(RELEASE_PHASES)) +phase=$(2)) \
  $(if $(filter id,$(1)),+case=id +metal_revision=$(RELEASE_METAL_REVISION)) \
  $(if $(filter idwrong,$(1)),+case=id +metal_revision=$(RELEASE_WRONG_REVISION)))

release_run_netlist = $(patsubst %/,%,$(dir $(1)))
release_run_case = $(firstword $(subst _, ,$(notdir $(1))))
release_run_phase = $(word 2,$(subst _, ,$(notdir $(1))))

$(RELEASE_DIR)/%.status: FORCE $(GATESIM_PART_NETLIST) $$(call release_netlist,$$(call release_run_netlist,$$*))
	@mkdir -p $(@D)
	@echo "$(call release_plusargs,$(call release_run_case,$*),$(call release_run_phase,$*))" | tr ' ' '\n' \
	  > $(RELEASE_DIR)/$*.f
	@start=$$SECONDS; status=0; \
	$(call gatesim,release_tb,tests/release tb,rtl/morwell_pkg.sv $(GATESIM_CELLS) $(GATESIM_TOP_MACROS) \
	  $(GATESIM_PART_NETLIST) $(call release_netlist,$(call release_run_netlist,$*)) \
	  tests/release/release_tb.sv,$(RELEASE_DIR)/$*.f,,$(RELEASE_DIR)/$*.log) || status=$$?; \
	echo "$$status $$(( SECONDS - start ))" > $@

release_runs = $(foreach phase,$(RELEASE_PHASES),$(RELEASE_DIR)/$(1)/$(2)_$(phase).status)

# verdicts: $(call release_expect_pass,RUN) and $(call release_expect_fail,RUN,TEXT)
release_expect_pass = \
  read status seconds < $(RELEASE_DIR)/$(1).status; \
  if [ $$status -eq 0 ] && grep -q '^RELEASE PASS' $(RELEASE_DIR)/$(1).log && ! grep -q 'FAIL' $(RELEASE_DIR)/$(1).log; then \
    echo "release: $(1) passed in $$seconds s: $$(grep -m 1 '^RELEASE PASS' $(RELEASE_DIR)/$(1).log)"; \
  else \
    grep -m 10 -e 'FAIL' -e 'rror' $(RELEASE_DIR)/$(1).log || tail -n 10 $(RELEASE_DIR)/$(1).log; \
    echo "release: $(1) failed (exit $$status)"; failed=$$((failed + 1)); \
  fi
release_expect_fail = \
  read status seconds < $(RELEASE_DIR)/$(1).status; \
  if [ $$status -ne 0 ] && grep -q '$(2)' $(RELEASE_DIR)/$(1).log; then \
    echo "release: $(1) failed as it must in $$seconds s, failing points: $$(grep -c '^RELEASE FAIL.*$(2)' $(RELEASE_DIR)/$(1).log)"; \
  else \
    tail -n 10 $(RELEASE_DIR)/$(1).log; \
    echo "release: $(1) did not fail with '$(2)' (exit $$status)"; failed=$$((failed + 1)); \
  fi

# A sweep on a fault's netlist must miss at some point with TEXT, and a phase that ends any other way fails the
# target. The misses are listed in NETLIST/CASE_misses.txt.
# $(call release_expect_misses,NETLIST,CASE,TEXT)
release_expect_misses = \
  misses=0; \
  for phase in $(RELEASE_PHASES); do \
    run=$(RELEASE_DIR)/$(1)/$(2)_$$phase; read status seconds < $$run.status; \
    if [ $$status -ne 0 ] && grep -q '^RELEASE FAIL .*$(3)' $$run.log; then \
      misses=$$((misses + 1)); \
    elif [ $$status -ne 0 ] || ! grep -q '^RELEASE PASS' $$run.log; then \
      tail -n 5 $$run.log; echo "release: $(1)/$(2)_$$phase ended without a verdict (exit $$status)"; failed=$$((failed + 1)); \
    fi; \
  done; \
  grep -h '^RELEASE FAIL .*$(3)' $(RELEASE_DIR)/$(1)/$(2)_*.log > $(RELEASE_DIR)/$(1)/$(2)_misses.txt || true; \
  echo "release: $(1) fails the $(2) sweep at $$(wc -l < $(RELEASE_DIR)/$(1)/$(2)_misses.txt) points in $$misses of" \
    "$(words $(RELEASE_PHASES)) phases ($(RELEASE_DIR)/$(1)/$(2)_misses.txt)"; \
  [ $$misses -gt 0 ] || { echo "release: $(1) passed the $(2) sweep"; failed=$$((failed + 1)); }

.PHONY: gatesim-release gatesim-release-bus gatesim-release-tap gatesim-release-tap-reset gatesim-release-xprop \
  gatesim-release-id gatesim-release-fault test-stray

gatesim-release: gatesim-release-bus gatesim-release-tap gatesim-release-tap-reset gatesim-release-xprop gatesim-release-id

# hresetn released at eight phases of clk and four offsets after an hclk edge, rst_n with it or 10 ns later,
# and back-to-back transfers, a write or a read first, from each of the first eight hclk edges after the
# release
gatesim-release-bus: GATESIM_THREADS = $(RELEASE_THREADS)
gatesim-release-bus: $(call release_runs,top,bus)
	@failed=0; \
	for phase in $(RELEASE_PHASES); do $(call release_expect_pass,top/bus_$$phase); done; \
	[ $$failed -eq 0 ]

# trst_n released at eight phases of clk, rst_n from two tck periods before to 22 after it, and a BIST request
# started through the TAP at once. The sweep must also fail with the TAP's copy of the core's state held at up.
gatesim-release-tap: GATESIM_THREADS = $(RELEASE_THREADS)
gatesim-release-tap: $(call release_runs,top,tap) $(call release_runs,top,tapfault)
	@failed=0; \
	for phase in $(RELEASE_PHASES); do \
	  $(call release_expect_pass,top/tap_$$phase); \
	  $(call release_expect_fail,top/tapfault_$$phase,core in reset: taken); \
	done; \
	[ $$failed -eq 0 ]

# rst_n alone asserted from eight tck periods before a BIST request's update edge to two after it, at eight
# phases of clk
gatesim-release-tap-reset: GATESIM_THREADS = $(RELEASE_THREADS)
gatesim-release-tap-reset: $(call release_runs,top,tapreset)
	@failed=0; \
	for phase in $(RELEASE_PHASES); do $(call release_expect_pass,top/tapreset_$$phase); done; \
	[ $$failed -eq 0 ]

# the ID after a release of all resets, and a bench told another metal revision must fail that read
gatesim-release-id: GATESIM_THREADS = $(RELEASE_THREADS)
gatesim-release-id: $(RELEASE_DIR)/top/id_all.status $(RELEASE_DIR)/top/idwrong_all.status
	@failed=0; \
	$(call release_expect_pass,top/id_all); \
	grep -q '^RELEASE ID $(RELEASE_ID)' $(RELEASE_DIR)/top/id_all.log \
	  || { echo "release: no ID $(RELEASE_ID)"; failed=$$((failed + 1)); }; \
	$(call release_expect_fail,top/idwrong_all,ID read gave OKAY $(RELEASE_ID)); \
	[ $$failed -eq 0 ]

# random_hresetn and random_all, all three resets asserted and released together, over seeds 1 to 16 and the
# two that held a transfer in release 2.0 (116 and 195), in four parts. A seed that fails is listed and fails
# the target.
RELEASE_XPROP_PARTS := random_hresetn-1 random_hresetn-2 random_all-1 random_all-2
release_xprop_seeds = $(if $(filter 1,$(1)),$(wordlist 1,8,$(RELEASE_XPROP_SEEDS)),$(wordlist 9,$(words $(RELEASE_XPROP_SEEDS)),$(RELEASE_XPROP_SEEDS)))

$(RELEASE_DIR)/top/xprop_%.status: FORCE $(GATESIM_PART_NETLIST) $(GATESIM_TOP_NETLIST)
	@mkdir -p $(@D)
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory gatesim-xprop GATESIM_DIR=$(@D)/xprop_$* GATESIM_THREADS=$(RELEASE_THREADS) \
	  XPROP_RANDOM_CASES=$(firstword $(subst -, ,$*)) XPROP_SEEDS="$(call release_xprop_seeds,$(lastword $(subst -, ,$*)))" \
	  > $(@D)/xprop_$*.log 2>&1 || status=$$?; \
	echo "$$status $$(( SECONDS - start ))" > $@

gatesim-release-xprop: $(foreach part,$(RELEASE_XPROP_PARTS),$(RELEASE_DIR)/top/xprop_$(part).status)
	@failed=0; \
	for part in $(RELEASE_XPROP_PARTS); do \
	  read status seconds < $(RELEASE_DIR)/top/xprop_$$part.status; \
	  grep -h 'gatesim: .* four-state runs passed' $(RELEASE_DIR)/top/xprop_$$part.log | sed "s/^/release: $$part: /" || true; \
	  grep -h 'gatesim: .*failed' $(RELEASE_DIR)/top/xprop_$$part.log | sed "s/^/release: $$part: /" || true; \
	  grep -q 'four-state runs passed' $(RELEASE_DIR)/top/xprop_$$part.log || { tail -n 5 $(RELEASE_DIR)/top/xprop_$$part.log; \
	    echo "release: xprop part $$part did not run"; }; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# The checks on the faults' netlists, synthesized from patched copies of the RTL with the partition's netlist
# as it is. With the copies of the core's state reading it as up after their own reset (copies_up), the bus
# sweep must take a transfer into a core in reset and the TAP must keep a request through a core reset.
# With the bridge keeping a stale access that the register file does not hold (old_bridge), random_hresetn
# from seed 31 starts the bridge's clk half in its access state with the register file idle, so the bus
# write after the first read is never answered.
RELEASE_FAULT_SEED := 31
RELEASE_FAULT_TEXT := AHB write of 000c not answered
RELEASE_FAULT_XPROP := $(RELEASE_DIR)/fault_old_bridge/xprop

gatesim-release-fault: GATESIM_THREADS = $(RELEASE_THREADS)
gatesim-release-fault: $(call release_runs,fault_copies_up,bus) $(call release_runs,fault_copies_up,tapreset) \
  $(RELEASE_DIR)/fault_old_bridge/synth.v $(GATESIM_PART_NETLIST)
	@failed=0; \
	$(call release_expect_misses,fault_copies_up,bus,bus phase); \
	$(call release_expect_misses,fault_copies_up,tapreset,BIST starts after the core); \
	rm -rf $(RELEASE_FAULT_XPROP); status=0; \
	$(MAKE) --no-print-directory gatesim-xprop GATESIM_DIR=$(RELEASE_FAULT_XPROP) \
	  GATESIM_TOP_NETLIST=$(RELEASE_DIR)/fault_old_bridge/synth.v XPROP_RANDOM_CASES=random_hresetn \
	  XPROP_SEEDS=$(RELEASE_FAULT_SEED) > $(RELEASE_FAULT_XPROP).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(RELEASE_FAULT_TEXT)' $(RELEASE_FAULT_XPROP)/xprop_random_hresetn_$(RELEASE_FAULT_SEED).log; then \
	  echo "release: fault_old_bridge fails random_hresetn seed $(RELEASE_FAULT_SEED):" \
	    "$$(grep -m 1 '$(RELEASE_FAULT_TEXT)' $(RELEASE_FAULT_XPROP)/xprop_random_hresetn_$(RELEASE_FAULT_SEED).log)"; \
	else \
	  tail -n 10 $(RELEASE_FAULT_XPROP).log; \
	  echo "release: fault_old_bridge did not fail random_hresetn seed $(RELEASE_FAULT_SEED) (exit $$status)"; \
	  failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ]

# RTL runs that force state inside the design, which the sign-off bench may not do, as it never reaches
# inside it: stray_access opens a register access that the bridge did not start while transfers run, and
# stale_access leaves the bridge in its access state with none in the register file. neighbour_stuck holds
# the context engine in its scan, the scheduler in a search and a partition with a pass active, as power-up
# states can, in a core that is then not reset: each access to that neighbour must end with ERROR at the
# register file's wait limit, and the next one to a local register with OKAY. Each run must pass on the RTL
# and fail with a failing check on its own fault copy (STRAY_FAULT_run). STRAY_COPIES lists rtl, fault for
# each run's own copy, or a named copy, and STRAY_COPIES=rtl runs the RTL alone.
STRAY_TESTS := stray_access stale_access neighbour_stuck
STRAY_FAULT_stray_access := fault_old_bridge
STRAY_FAULT_stale_access := fault_old_bridge
STRAY_FAULT_neighbour_stuck := fault_no_wait_limit
STRAY_COPIES ?= rtl fault
STRAY_DIR := $(RELEASE_DIR)/stray

# runs as TEST:COPY
stray_runs := $(foreach test,$(STRAY_TESTS),$(foreach copy,$(STRAY_COPIES), \
  $(test):$(if $(filter fault,$(copy)),$(STRAY_FAULT_$(test)),$(copy))))
stray_fault_copies := $(sort $(filter fault_%,$(foreach run,$(stray_runs),$(lastword $(subst :, ,$(run))))))
.SECONDARY: $(foreach copy,$(stray_fault_copies),$(addprefix $(RELEASE_DIR)/$(copy)/,src.stamp rtl.done))

# The bench's run selection names stray_access and stale_access alone, so the later runs go under
# stray_access with +stray_run.
test-stray: $(addsuffix /rtl.done,$(addprefix $(RELEASE_DIR)/,$(stray_fault_copies)))
	@mkdir -p $(STRAY_DIR)
	@failed=0; \
	for run in $(stray_runs); do \
	  test=$${run%%:*}; copy=$${run#*:}; \
	  log=$(STRAY_DIR)/$${test}_$$copy.log; prefix=; [ $$copy = rtl ] || prefix=$(RELEASE_DIR)/$$copy/; \
	  case $$test in \
	    stray_access|stale_access) echo +test=$$test;; \
	    *) printf '%s\n' +test=stray_access +stray_run=$$test;; \
	  esac > $(STRAY_DIR)/$${test}_$$copy.f; \
	  start=$$SECONDS; status=0; \
	  $(call gatesim,morwell_det_tb,tb tests/release,$(GATESIM_CELLS) $(GATESIM_TOP_MACROS) \
	    $(foreach file,$(TOP_RTL),$${prefix}$(file)) \
	    $(release_bench_files),$(STRAY_DIR)/$${test}_$$copy.f,STRAY_TESTS,$$log) || status=$$?; \
	  seconds=$$(( SECONDS - start )); verdict=; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  elif [ $$status -ne 0 ] && grep -q 'BENCH FAIL' $$log; then \
	    verdict=fail; \
	  fi; \
	  case $$copy,$$verdict in \
	    rtl,pass) echo "test-stray: $$test passes on the RTL in $$seconds s";; \
	    rtl,fail) echo "test-stray: $$test fails on the RTL: $$(grep -m 1 'BENCH FAIL' $$log) ($$log)"; \
	      failed=$$((failed + 1));; \
	    *,fail) echo "test-stray: $$test fails on $$copy as it must, in $$seconds s: $$(grep -m 1 'BENCH FAIL' $$log)";; \
	    *,pass) echo "test-stray: $$test passes on $$copy, which must fail it ($$log)"; failed=$$((failed + 1));; \
	    *) grep -m 5 -e 'FAIL' -e 'rror' $$log || tail -n 10 $$log; \
	      echo "test-stray: $$test on $$copy ended without a verdict (exit $$status, $$log)"; failed=$$((failed + 1));; \
	  esac; \
	done; \
	[ $$failed -eq 0 ]
