# review of release 1.3's change on the patched RTL of releases 1.3 and 1.2: make review-mr2
# (after eco/eco.mk and checks/gatesim.mk)
REVIEW := build/review_mr2
REVIEW_PATCHES_mr1 := $(ECO_PATCHES)
REVIEW_PATCHES_mr2 := $(ECO_PATCHES) eco/mr2_rtl.patch eco/mr2_tests.patch
# the copies run, each with its metal revision and its name in the verdicts
REVIEW_COPIES ?= mr2 mr1
review_copy_setup = case $$copy in mr1) revision=1; release=1.2;; mr2) revision=2; release=1.3;; \
  *) revision=2; release=$$copy;; esac

# a run is its case and its plus arguments, joined by commas; random starts every register of the design in
# a random state before the power-up reset
REVIEW_RUNS ?= together together,long together,random orders orders,long orders,random core_mid core_mid,long \
  bus_mid bus_mid,long bus_first all_three bist_hold bist_hold,long bist_reset_length tap_alone tap_release tap_core_fall \
  tap_core_fall,fall_from=40,fall_span=20,trials=80
REVIEW_SEEDS ?= 1 2 3

# the bench's own runs of resets, registers and the TAP, on the same copies
REVIEW_BENCH_TESTS ?= registers resets tap

review_rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
review_bench_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
REVIEW_KIT_MACROS := $(filter-out %/RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(GATESIM_TOP_MACROS))

.PHONY: review-mr2 review-src-mr2

$(REVIEW)/src.stamp: $(REVIEW_PATCHES_mr2) $(shell find rtl tb checks/gatesim -type f)
	for copy in mr1 mr2; do \
	  rm -rf $(REVIEW)/$$copy && mkdir -p $(REVIEW)/$$copy/checks || exit 1; \
	  cp -r rtl tb $(REVIEW)/$$copy/ && cp -r checks/gatesim $(REVIEW)/$$copy/checks/ || exit 1; \
	done
	for patch in $(REVIEW_PATCHES_mr1); do patch --quiet --batch --forward -p1 -d $(REVIEW)/mr1 < $$patch || exit 1; done
	for patch in $(REVIEW_PATCHES_mr2); do patch --quiet --batch --forward -p1 -d $(REVIEW)/mr2 < $$patch || exit 1; done
	touch $@

review-src-mr2: $(REVIEW)/src.stamp

# Every run must pass on the first copy, release 1.3. The verdicts of the others are printed beside it and do not
# fail the target.
review-mr2: $(REVIEW)/src.stamp
	@mkdir -p $(REVIEW)/logs
	@failed=0; runs=0; \
	for run in $(REVIEW_RUNS); do \
	  name=$$(echo $$run | tr ',' '_'); \
	  for seed in $(REVIEW_SEEDS); do \
	    line="review: $$name seed $$seed:"; \
	    for copy in $(REVIEW_COPIES); do \
	      $(review_copy_setup); \
	      base=$(REVIEW)/logs/$${name}_$${seed}_$$copy; \
	      { echo "+case=$$(echo $$run | cut -d, -f1)"; echo $$run | cut -s -d, -f2- | tr ',' '\n' | sed 's/^/+/'; \
	        echo "+metal_revision=$$revision"; } | grep -v '^+$$' > $$base.f; \
	      status=0; start_state=; \
	      case ,$$run, in *,random,*) start_state="--two-state=random:$$seed --two-state-module morwell_det";; esac; \
	      $(call gatesim,review_tb,tests/review $(REVIEW)/$$copy/tb,$$start_state $(GATESIM_CELLS) $(GATESIM_TOP_MACROS) \
	        $(addprefix $(REVIEW)/$$copy/,$(review_rtl_files)) $(addprefix $(REVIEW)/$$copy/tb/,morwell_tb_pkg.sv \
	        tb_ahb_master.sv tb_tap_master.sv) tests/review/review_tb.sv,$$base.f,,$$base.log,$$seed) || status=$$?; \
	      if [ $$status -eq 0 ] && grep -q '^REVIEW PASS' $$base.log && ! grep -q 'FAIL' $$base.log; then \
	        verdict=pass; \
	      else \
	        kinds=$$(sed -n 's/^REVIEW [a-z_ ]*: \([0-9]*\) violations of outcome, \([0-9]*\) of the copies.*, \([0-9]*\) of crossing times$$/\1 outcome, \2 copy, \3 crossing/p' $$base.log | head -n 1); \
	        verdict="FAIL ($${kinds:+$$kinds; }$$(grep -m 1 -e 'REVIEW VIOLATION' -e 'BENCH FAIL' $$base.log | cut -c1-160))"; \
	        [ $$copy = $(firstword $(REVIEW_COPIES)) ] && failed=$$((failed + 1)); \
	      fi; \
	      line="$$line $$release $$verdict;"; \
	    done; \
	    runs=$$((runs + 1)); echo "$$line"; \
	  done; \
	done; \
	for test in $(REVIEW_BENCH_TESTS); do \
	  line="review: bench +test=$$test:"; \
	  for copy in $(REVIEW_COPIES); do \
	    $(review_copy_setup); \
	    base=$(REVIEW)/logs/bench_$${test}_$$copy; \
	    { echo "+test=$$test"; echo "+metal_revision=$$revision"; } > $$base.f; \
	    status=0; \
	    $(call gatesim,morwell_det_tb,$(REVIEW)/$$copy/tb,$(GATESIM_CELLS) $(REVIEW_KIT_MACROS) \
	      $(REVIEW)/$$copy/tb/sram_replica_model.sv $(addprefix $(REVIEW)/$$copy/,$(review_rtl_files) $(review_bench_files)), \
	      $$base.f,,$$base.log) || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$base.log && ! grep -q 'BENCH FAIL' $$base.log; then \
	      verdict=pass; \
	    else \
	      verdict="FAIL ($$(grep -m 1 'BENCH FAIL' $$base.log | cut -c1-160))"; \
	      [ $$copy = $(firstword $(REVIEW_COPIES)) ] && failed=$$((failed + 1)); \
	    fi; \
	    line="$$line $$release $$verdict;"; \
	  done; \
	  runs=$$((runs + 1)); echo "$$line"; \
	done; \
	copy=$(firstword $(REVIEW_COPIES)); $(review_copy_setup); \
	echo "review: $$((runs - failed)) of $$runs runs pass on release $$release"; \
	[ $$failed -eq 0 ]
