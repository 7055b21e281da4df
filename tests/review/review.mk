# review of release 2.0 on the RTL and on copies with a deliberate fault: make review (after checks/gatesim.mk)
REVIEW := build/review2
REVIEW_JOBS ?= 4
REVIEW_THREADS ?= 1
REVIEW_SEEDS ?= 1 2 3

# runs of review_tb, each +case=NAME unless REVIEW_ARGS_NAME gives its plus arguments; long runs add RECIP
# accesses, which wait for a period's end, while samples arrive
REVIEW_RUNS ?= together together_long together_random orders orders_long orders_random core_mid core_mid_long \
  bus_mid bus_mid_long bus_first all_three bist_hold bist_hold_long bist_reset_length tap_alone tap_release \
  tap_core_fall tap_core_fall_fine core_bus core_bus_long core_bus_random bist_bus bist_end reads \
  idle_bus idle_samples idle_tap idle_resets idle_load idle_bist gate_tails gate_scan gate_resets gate_resets_random \
  queue_held queue_held_random pulse_power_up staged_load staged_gates staged_scan
REVIEW_ARGS_together_long := +case=together +long
REVIEW_ARGS_together_random := +case=together
REVIEW_ARGS_orders_long := +case=orders +long
REVIEW_ARGS_orders_random := +case=orders
REVIEW_ARGS_core_mid_long := +case=core_mid +long
REVIEW_ARGS_bus_mid_long := +case=bus_mid +long
REVIEW_ARGS_bist_hold_long := +case=bist_hold +long
REVIEW_ARGS_tap_core_fall_fine := +case=tap_core_fall +fall_from=40 +fall_span=20 +trials=80
REVIEW_ARGS_core_bus_long := +case=core_bus +long
REVIEW_ARGS_core_bus_random := +case=core_bus
REVIEW_ARGS_gate_resets_random := +case=gate_resets
REVIEW_ARGS_queue_held_random := +case=queue_held

# runs that start every register of the design in a state drawn from the seed
REVIEW_RANDOM := together_random orders_random core_bus_random gate_resets_random queue_held_random

# the bench's own runs, named bench_TEST
REVIEW_BENCH_TESTS ?= registers resets tap

# Every run must pass on the RTL, and on busy_free, which gives the busy copy release 1.3's polarity. copies_up
# (tests/faults) restores release 1.2's copies of the core's state, and each run of REVIEW_MUST_FAIL_copies_up must
# fail on it with a violation of the kind named there, after running to its summary. Its other runs are printed and
# judge nothing. read_early opens the read gates in the cycle of the read, and bridge_okay lets transfers end OKAY
# in a core reset or a BIST. The review's own checks of these must fail on each. gate_late enables five gates of
# release 3.0 too late or closes them too early, and each case of events at closed gates must fail on it.
# gate_cause leaves five causes out of release 3.0's gates, and the cases that work the gates' tails, scan,
# resets and a report held at the port must fail on it.
# Release 4.0's cases compare the retimed stages with release 3.0's forms. select_ahead, round_mask, square_add,
# first_flag and replica_select each break one retimed stage of the partition, and staged_load must fail on
# each. gate_lag takes two causes out of the early gates' registered enables, and staged_gates must fail on it.
# scan_registered puts a registered term in place of scan_en in the core gate's test enable, and staged_scan
# must fail on it. top_read_early opens the context and queue wrappers' read gates in the cycle of the read, and
# the read register check of staged_load must fail on it.
REVIEW_COPIES := rtl busy_free copies_up read_early bridge_okay gate_late gate_cause select_ahead round_mask \
  square_add first_flag replica_select gate_lag scan_registered top_read_early
REVIEW_MUST_PASS := rtl busy_free
REVIEW_PATCH_busy_free := tests/review/busy_copy_free.patch
REVIEW_PATCH_copies_up := tests/faults/copies_up.patch
REVIEW_PATCH_read_early := tests/review/read_gate_early.patch
REVIEW_PATCH_bridge_okay := tests/review/bridge_okay.patch
REVIEW_PATCH_gate_late := tests/review/gate_late.patch
REVIEW_PATCH_gate_cause := tests/review/gate_cause.patch
REVIEW_PATCH_select_ahead := tests/review/select_ahead.patch
REVIEW_PATCH_round_mask := tests/review/round_mask.patch
REVIEW_PATCH_square_add := tests/review/square_add.patch
REVIEW_PATCH_first_flag := tests/review/first_flag.patch
REVIEW_PATCH_replica_select := tests/review/replica_select.patch
REVIEW_PATCH_gate_lag := tests/review/gate_lag.patch
REVIEW_PATCH_scan_registered := tests/review/scan_registered.patch
REVIEW_PATCH_top_read_early := tests/review/top_read_early.patch
REVIEW_RUNS_rtl = $(REVIEW_RUNS) $(addprefix bench_,$(REVIEW_BENCH_TESTS))
REVIEW_RUNS_busy_free = $(REVIEW_RUNS_rtl)
REVIEW_RUNS_copies_up = $(REVIEW_RUNS_rtl)
REVIEW_RUNS_read_early := reads
REVIEW_RUNS_bridge_okay := core_bus bist_bus
REVIEW_RUNS_gate_late := idle_bus idle_samples idle_tap idle_resets idle_load idle_bist
REVIEW_RUNS_gate_cause := gate_tails gate_scan gate_resets queue_held
REVIEW_RUNS_select_ahead := staged_load
REVIEW_RUNS_round_mask := staged_load
REVIEW_RUNS_square_add := staged_load
REVIEW_RUNS_first_flag := staged_load
REVIEW_RUNS_replica_select := staged_load
REVIEW_RUNS_gate_lag := staged_gates
REVIEW_RUNS_scan_registered := staged_scan
REVIEW_RUNS_top_read_early := staged_load

# RUN:KIND that must fail on a fault's copy, KIND being outcome, copy, crossing, read or reset
REVIEW_MUST_FAIL_copies_up := together:outcome together_long:outcome together_random:outcome orders:outcome \
  orders_long:copy orders_random:outcome all_three:outcome bist_hold:copy bist_hold_long:copy tap_release:copy \
  tap_core_fall:outcome tap_core_fall_fine:outcome core_bus:copy core_bus_long:copy core_bus_random:copy bist_bus:copy
REVIEW_MUST_FAIL_read_early := reads:read
REVIEW_MUST_FAIL_bridge_okay := core_bus:reset bist_bus:reset
REVIEW_MUST_FAIL_gate_late := idle_bus:outcome idle_samples:outcome idle_tap:outcome idle_resets:outcome \
  idle_load:outcome idle_bist:outcome
REVIEW_MUST_FAIL_gate_cause := gate_tails:outcome gate_scan:outcome gate_resets:outcome queue_held:outcome
REVIEW_MUST_FAIL_select_ahead := staged_load:outcome
REVIEW_MUST_FAIL_round_mask := staged_load:outcome
REVIEW_MUST_FAIL_square_add := staged_load:outcome
REVIEW_MUST_FAIL_first_flag := staged_load:outcome
REVIEW_MUST_FAIL_replica_select := staged_load:outcome
REVIEW_MUST_FAIL_gate_lag := staged_gates:outcome
REVIEW_MUST_FAIL_scan_registered := staged_scan:outcome
REVIEW_MUST_FAIL_top_read_early := staged_load:read

# A seeded random start of the RTL's registers is the simulator's own option, so it comes from tools/gatesim.mk
# as $(call gatesim_rtl_random,SEED,MODULE). Without it a random run fails.
review_random_start = $(if $(filter $(1),$(REVIEW_RANDOM)),$(if $(value gatesim_rtl_random),$(call \
  gatesim_rtl_random,$(2),morwell_det),REVIEW_NO_RANDOM_START))

review_rtl_dir = $(if $(filter rtl,$(1)),rtl,$(REVIEW)/$(1)/rtl)
review_rtl = $(patsubst rtl/%,$(call review_rtl_dir,$(1))/%,$(TOP_RTL))
review_bench = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
REVIEW_KIT_MACROS = $(filter-out %/RM_IHPSG13_1P_512x64_c2_bm_bist.v %/RM_IHPSG13_2P_512x32_c2_bm_bist.v,$(GATESIM_TOP_MACROS))
REVIEW_TB := tests/review/review_read_check.sv tests/review/review_staged_check.sv tests/review/review_tb.sv

# one run as COPY/RUN.SEED, or COPY/bench_TEST.1
review_run_copy = $(firstword $(subst /, ,$(1)))
review_run_name = $(basename $(notdir $(1)))
review_run_seed = $(subst .,,$(suffix $(1)))
review_statuses = $(foreach copy,$(REVIEW_COPIES),$(foreach run,$(REVIEW_RUNS_$(copy)),$(foreach seed,$(if \
  $(filter bench_%,$(run)),1,$(REVIEW_SEEDS)),$(REVIEW)/runs/$(copy)/$(run).$(seed).status)))

.PHONY: review review-runs review-copies
.SECONDARY: $(foreach copy,$(filter-out rtl,$(REVIEW_COPIES)),$(REVIEW)/$(copy)/rtl.done)

$(REVIEW)/%/rtl.done: $$(REVIEW_PATCH_$$*) $(TOP_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch --batch --forward -p1 -d $(@D) < $(REVIEW_PATCH_$*) > $(@D)/patch.log || { cat $(@D)/patch.log; exit 1; }
	touch $@

review-copies: $(foreach copy,$(filter-out rtl,$(REVIEW_COPIES)),$(REVIEW)/$(copy)/rtl.done)

# Each run leaves its log, and its exit status and seconds in the status file, so that a run that must fail does
# not stop make.
$(REVIEW)/runs/%.status: FORCE $$(if $$(filter rtl,$$(call review_run_copy,$$*)),,$(REVIEW)/$$(call review_run_copy,$$*)/rtl.done)
	@mkdir -p $(@D)
	@$(if $(filter bench_%,$(call review_run_name,$*)),echo +test=$(patsubst bench_%,%,$(call review_run_name,$*)), \
	  printf '%s\n' $(or $(REVIEW_ARGS_$(call review_run_name,$*)),+case=$(call review_run_name,$*))) > $(REVIEW)/runs/$*.f
	@start=$$SECONDS; status=0; \
	$(if $(filter REVIEW_NO_RANDOM_START,$(call review_random_start,$(call review_run_name,$*),1)), \
	  echo "review: a random start needs gatesim_rtl_random from tools/gatesim.mk" > $(REVIEW)/runs/$*.log; status=1;, \
	$(if $(filter bench_%,$(call review_run_name,$*)), \
	  $(call gatesim,morwell_det_tb,tb,$(GATESIM_CELLS) $(REVIEW_KIT_MACROS) tb/sram_replica_model.sv tb/sram_history_model.sv \
	    $(call review_rtl,$(call review_run_copy,$*)) $(review_bench),$(REVIEW)/runs/$*.f,,$(REVIEW)/runs/$*.log), \
	  $(call gatesim,review_tb,tests/review tb,$(call review_random_start,$(call review_run_name,$*),$(call \
	    review_run_seed,$*)) $(GATESIM_CELLS) $(GATESIM_TOP_MACROS) $(call review_rtl,$(call review_run_copy,$*)) \
	    tb/morwell_tb_pkg.sv tb/tb_ahb_master.sv tb/tb_tap_master.sv $(REVIEW_TB),$(REVIEW)/runs/$*.f,,$(REVIEW)/runs/$*.log,$(call \
	    review_run_seed,$*))) || status=$$?;) \
	echo "$$status $$(( SECONDS - start ))" > $@

review-runs: GATESIM_THREADS = $(REVIEW_THREADS)
review-runs: $(review_statuses)

# the kinds of a run's violations from its summary line, as "OUTCOME COPY CROSSING READ RESET", empty without one
review_kinds = sed -n 's/^REVIEW [a-z_ ]*: \([0-9]*\) violations of outcome, \([0-9]*\) of the copies.*, \([0-9]*\) of crossing times, \([0-9]*\) of read registers, \([0-9]*\) of transfers into a reset or a BIST$$/\1 \2 \3 \4 \5/p' $(1) | head -n 1

review: FORCE
	@rm -rf $(REVIEW)/runs
	@begin=$$SECONDS; $(MAKE) --no-print-directory -j$(REVIEW_JOBS) review-runs; \
	echo "review: $(words $(review_statuses)) runs in $$(( SECONDS - begin )) s with $(REVIEW_JOBS) at a time"
	@failed=0; passed=0; \
	$(foreach copy,$(REVIEW_COPIES),runs_$(copy)="$(REVIEW_RUNS_$(copy))"; must_fail_$(copy)="$(REVIEW_MUST_FAIL_$(copy))";) \
	for copy in $(REVIEW_COPIES); do \
	  eval runs=\$$runs_$$copy must_fail=\$$must_fail_$$copy; \
	  case " $(REVIEW_MUST_PASS) " in *" $$copy "*) must_pass=1;; *) must_pass=0;; esac; \
	  for run in $$runs; do \
	    case $$run in bench_*) seeds=1; word=BENCH;; *) seeds="$(REVIEW_SEEDS)"; word=REVIEW;; esac; \
	    kind=; for entry in $$must_fail; do [ $${entry%%:*} = $$run ] && kind=$${entry#*:}; done; \
	    line="review: $$copy $$run:"; \
	    for seed in $$seeds; do \
	      base=$(REVIEW)/runs/$$copy/$$run.$$seed; read status seconds < $$base.status; \
	      kinds=$$($(call review_kinds,$$base.log)); \
	      first=$$({ grep -m 1 -e 'REVIEW VIOLATION' -e 'REVIEW READ' -e 'BENCH FAIL' $$base.log || true; } | cut -c1-150); \
	      if [ $$status -eq 0 ] && grep -q "^$$word PASS" $$base.log && ! grep -q 'FAIL' $$base.log; then \
	        verdict=pass; \
	      elif [ -n "$$kinds" ] && [ $$status -ne 0 ]; then \
	        verdict="fails with $$kinds violations (outcome copy crossing read reset): $$first"; \
	      else \
	        verdict="ends without a verdict (exit $$status): $${first:-$$(tail -n 1 $$base.log | cut -c1-150)}"; \
	      fi; \
	      if [ $$must_pass -eq 1 ]; then \
	        case $$verdict in pass) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	      elif [ -n "$$kind" ]; then \
	        set -- $$kinds; \
	        case $$kind in outcome) count=$${1:-0};; copy) count=$${2:-0};; crossing) count=$${3:-0};; read) count=$${4:-0};; \
	          reset) count=$${5:-0};; esac; \
	        if [ $$status -ne 0 ] && [ -n "$$kinds" ] && [ $$count -gt 0 ]; then \
	          passed=$$((passed + 1)); verdict="fails as it must, $$verdict"; \
	        else \
	          failed=$$((failed + 1)); verdict="must fail with $$kind violations, but $$verdict"; \
	        fi; \
	      fi; \
	      echo "$$line seed $$seed in $$seconds s: $$verdict"; \
	    done; \
	  done; \
	done; \
	echo "review: $$passed judged runs as they must be, $$failed not"; \
	[ $$failed -eq 0 ]
