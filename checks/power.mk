# targets that the sign-off command does not measure: check-power-ratios, check-gating, check-utilization
# Each reads the final layout of both levels by default; the variables below name other inputs.

ifndef SIM_TOOL
include tools/tools.mk
endif
include tools/power.mk

PYTHON ?= python3
POWER_DIR ?= build/power

POWER_TOP_NETLIST ?= build/morwell_det/final.v
POWER_PARTITION_NETLIST ?= build/corr_partition/final.v
POWER_TOP_SPEF ?= build/morwell_det/final.spef
POWER_PARTITION_SPEF ?= build/corr_partition/final.spef

POWER_CELL_LIBRARY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# limits of the specification
IDLE_CELL_LIMIT_PCT := 15
SEARCH_TOTAL_LIMIT_PCT := 35
GATED_MIN_PCT := 92
IR_SCALE := 1.25
IR_PARTITION_LIMIT_PCT := 0.8
IR_TOP_LIMIT_PCT := 1.2
UTILIZATION_TARGET_corr_partition := 63
UTILIZATION_TARGET_morwell_det := 62
UTILIZATION_TOLERANCE_PCT ?= 2

.PHONY: check-power check-power-ratios check-gating check-utilization \
  check-utilization-corr_partition check-utilization-morwell_det memory-power check-memory-power-cases power-ir-accessed

check-power: check-power-ratios check-gating check-utilization check-memory-power-cases

# power ratios

# POWER_DESIGN names the design description whose bench runs on the netlists
POWER_DESIGN ?= design.json

power_bench_field = $(shell $(PYTHON) -c 'import json, sys; b = json.load(open(sys.argv[2]))["bench"]; print(" ".join(b[sys.argv[1]]) if isinstance(b[sys.argv[1]], list) else b[sys.argv[1]])' $(1) $(POWER_DESIGN))
POWER_BENCH_TOP := $(call power_bench_field,top)
POWER_BENCH_FILES := $(call power_bench_field,files)
POWER_BENCH_INC := $(call power_bench_field,inc)
POWER_PACKAGES := $(filter %_pkg.sv,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_DESIGN)))
POWER_PLUSARGS ?= +test=workload +period_ns=$(CLK_PERIOD_NS)
# window times are whole ns and the simulator counts 1 ps ticks
POWER_TIMESCALE := 1ns/1ps
POWER_SCOPE := morwell_det_tb/dut

POWER_SOURCES := $(POWER_CELL_MODELS)/sg13g2_udp.v $(POWER_CELL_MODELS)/sg13g2_stdcell.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(addprefix $(POWER_SRAM_MODELS)/,$(addsuffix .v,$(POWER_MACROS))) \
  $(POWER_PACKAGES) $(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST) $(POWER_BENCH_FILES)

# the file list is rewritten only when it changes, so that an edit here redoes no simulation
FORCE:
$(POWER_DIR)/gate.f: FORCE $(POWER_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the whole run on the netlists, which must pass and gives the windows; it is redone when a netlist
# or a bench file is newer
$(POWER_DIR)/gate_run.log: $(POWER_DIR)/gate.f $(POWER_SOURCES) tools/power.mk
	$(call gate_sim,$<,$(POWER_BENCH_INC),$(POWER_TIMESCALE),$(POWER_BENCH_TOP),$(POWER_PLUSARGS),$@.new,$(POWER_DIR)/gate_run.status) \
	  || { tail -n 20 $@.new; echo "power: the gate-level run failed" >&2; exit 1; }
	grep -q '^BENCH PASS$$' $@.new && ! grep -q 'BENCH FAIL' $@.new \
	  || { echo "power: the gate-level run did not pass" >&2; exit 1; }
	mv $@.new $@

power_figure = $(strip $(shell sed -n 's/^FIGURE $(1) \([0-9][0-9]*\)$$/\1/p' $(POWER_DIR)/gate_run.log))
power_window_start = $(call power_figure,$(1)_start_ns)
power_window_end = $(call power_figure,$(1)_end_ns)

POWER_WINDOWS := full search idle

# activity of one window: the run again, up to the window's end
$(POWER_DIR)/%_nets.saif: $(POWER_DIR)/gate_run.log
	@test -n "$(call power_window_start,$*)" -a -n "$(call power_window_end,$*)" \
	  || { echo "power: the run printed no $*_start_ns or $*_end_ns" >&2; exit 1; }
	$(call gate_activity,$(POWER_DIR)/gate.f,$(POWER_BENCH_INC),$(POWER_TIMESCALE),$(POWER_BENCH_TOP),$(POWER_PLUSARGS),$(POWER_DIR)/$*_activity.log,$(POWER_DIR)/$*_activity.status,$@.new,$(subst /,.,$(POWER_SCOPE)),$(call power_window_start,$*),$(call power_window_end,$*)) \
	  || { tail -n 20 $(POWER_DIR)/$*_activity.log; echo "power: the $* window's run failed" >&2; exit 1; }
	! grep -q 'BENCH FAIL' $(POWER_DIR)/$*_activity.log || { echo "power: the $* window's run failed" >&2; exit 1; }
	mv $@.new $@

$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/%_nets.saif checks/power/saif_pins.py checks/power/netlist.py
	$(PYTHON) checks/power/saif_pins.py --saif $< --top $(POWER_TOP_NETLIST) --partition $(POWER_PARTITION_NETLIST) \
	  --scope $(POWER_SCOPE) --output $@ --stats $(POWER_DIR)/$*_activity.txt

# Without parasitics (a stage netlist) wires are not counted, which the report states.
$(POWER_DIR)/%_power.txt: $(POWER_DIR)/%_pins.saif checks/power/power.tcl $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF)
	WINDOW=$* SAIF=$< SCOPE=$(POWER_SCOPE) REPORT=$@ TOP_NETLIST=$(POWER_TOP_NETLIST) PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
	  TOP_SPEF=$(POWER_TOP_SPEF) PARTITION_SPEF=$(POWER_PARTITION_SPEF) SDC=constraints/morwell_det.sdc \
	  $(PNR_TOOL) -exit checks/power/power.tcl > $(POWER_DIR)/$*_power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*_power.log; echo "power: the $* window's power failed" >&2; exit 1; }

# The same analysis in OpenSTA, the sign-off command's power engine, for comparison only: its
# flip-flops take twice the clock-pin internal power at the same activity (the power checks' README).
STA ?= sta

.PHONY: power-sta
power-sta: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_power_sta.txt)
	@for window in $(POWER_WINDOWS); do \
	  grep -H '_mw ' $(POWER_DIR)/$${window}_power_sta.txt; \
	done

$(POWER_DIR)/%_power_sta.txt: $(POWER_DIR)/%_pins.saif checks/power/power.tcl $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF)
	WINDOW=$* SAIF=$< SCOPE=$(POWER_SCOPE) REPORT=$@ TOP_NETLIST=$(POWER_TOP_NETLIST) PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
	  TOP_SPEF=$(POWER_TOP_SPEF) PARTITION_SPEF=$(POWER_PARTITION_SPEF) SDC=constraints/morwell_det.sdc \
	  $(STA) -no_splash -exit checks/power/power.tcl > $(POWER_DIR)/$*_power_sta.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*_power_sta.log; echo "power: the $* window's OpenSTA power failed" >&2; exit 1; }

.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_nets.saif $(POWER_DIR)/$(window)_pins.saif)

# memory power from the macros' accesses: the whole run once more, with a counter bound to every clock
# pin of every macro, which counts its rising edges in each state of that port's MEN, WEN and REN in each
# window of the first run
POWER_ACCESS_SOURCES := checks/power/memory_access_counter.sv checks/power/memory_access_bind.sv
POWER_CORNER := typ_1p20V_25C

$(POWER_DIR)/access.f: FORCE $(POWER_SOURCES) $(POWER_ACCESS_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_SOURCES) $(POWER_ACCESS_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

power_access_windows = $(foreach window,$(POWER_WINDOWS),+memory_$(window)_start_ns=$(call power_window_start,$(window)) \
  +memory_$(window)_end_ns=$(call power_window_end,$(window)))

$(POWER_DIR)/memory_access.log: $(POWER_DIR)/access.f $(POWER_DIR)/gate_run.log $(POWER_SOURCES) $(POWER_ACCESS_SOURCES) tools/power.mk
	@for window in $(POWER_WINDOWS); do \
	  grep -q "^FIGURE $${window}_start_ns [0-9]" $(POWER_DIR)/gate_run.log && grep -q "^FIGURE $${window}_end_ns [0-9]" $(POWER_DIR)/gate_run.log \
	    || { echo "power: the run printed no $${window}_start_ns or $${window}_end_ns" >&2; exit 1; }; \
	done
	$(call gate_sim,$<,$(POWER_BENCH_INC),$(POWER_TIMESCALE),$(POWER_BENCH_TOP),$(POWER_PLUSARGS) $(power_access_windows),$@.new,$(POWER_DIR)/memory_access.status) \
	  || { tail -n 20 $@.new; echo "power: the memory access run failed" >&2; exit 1; }
	grep -q '^BENCH PASS$$' $@.new && ! grep -q 'BENCH FAIL' $@.new \
	  || { echo "power: the memory access run did not pass" >&2; exit 1; }
	mv $@.new $@

# the kit's Liberty of a macro at the power corner, the platform's copy where there is one
power_macro_liberty = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1)_$(POWER_CORNER).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_$(POWER_CORNER).lib))
POWER_MACRO_LIBERTY = $(foreach macro,$(POWER_MACROS),$(macro)=$(call power_macro_liberty,$(macro)))

memory_power = $(PYTHON) checks/power/memory_power.py --access $(1) --log $(2) --top $(3) --partition $(4) \
  --scope $(POWER_SCOPE) --liberty $(5) --report $(6)

$(POWER_DIR)/memory_power.txt: $(POWER_DIR)/memory_access.log $(POWER_DIR)/gate_run.log checks/power/memory_power.py \
  checks/clock_pin_power.py checks/power/netlist.py $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)
	$(call memory_power,$<,$(POWER_DIR)/gate_run.log,$(POWER_TOP_NETLIST),$(POWER_PARTITION_NETLIST),$(POWER_MACRO_LIBERTY),$@)

memory-power: $(POWER_DIR)/memory_power.txt

# Each case in tests/cases/memory_power edits the good access log, the run's log or a macro's Liberty,
# and must fail with the message that its expect file holds. The good inputs must pass.
MEMORY_POWER_CASES_DIR := tests/cases/memory_power
MEMORY_POWER_CASES := $(notdir $(patsubst %/,%,$(dir $(wildcard $(MEMORY_POWER_CASES_DIR)/*/expect))))

check-memory-power-cases:
	@test -n "$(MEMORY_POWER_CASES)" || { echo "check-memory-power-cases: no cases in $(MEMORY_POWER_CASES_DIR)" >&2; exit 1; }
	@mkdir -p $(POWER_DIR)/memory_power_cases
	@status=0; \
	for case in good $(MEMORY_POWER_CASES); do \
	  source=$(MEMORY_POWER_CASES_DIR); folder=$(POWER_DIR)/memory_power_cases/$$case; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  access_edit=$$source/$$case/access.sed; log_edit=$$source/$$case/gate_run.sed; \
	  sed -f $$( [ -f $$access_edit ] && echo $$access_edit || echo /dev/null ) $$source/access.log > $$folder/access.log; \
	  sed -f $$( [ -f $$log_edit ] && echo $$log_edit || echo /dev/null ) $$source/gate_run.log > $$folder/gate_run.log; \
	  liberty=""; \
	  for entry in $(POWER_MACRO_LIBERTY); do \
	    macro=$${entry%%=*}; file=$${entry#*=}; \
	    if [ -f $$source/$$case/$$macro.sed ]; then sed -f $$source/$$case/$$macro.sed $$file > $$folder/$$macro.lib; file=$$folder/$$macro.lib; fi; \
	    liberty="$$liberty $$macro=$$file"; \
	  done; \
	  code=0; \
	  $(call memory_power,$$folder/access.log,$$folder/gate_run.log,$$source/top.v,$$source/partition.v,$$liberty,$$folder/memory_power.txt) \
	    > $$folder/output.txt 2>&1 || code=$$?; \
	  if [ $$case = good ]; then \
	    if [ $$code -eq 0 ]; then echo "good inputs: pass, as they must"; \
	    else echo "good inputs: exit $$code, where they must pass"; cat $$folder/output.txt; status=1; fi; \
	  elif [ $$code -eq 2 ] && grep -qF -f $$source/$$case/expect $$folder/output.txt; then \
	    echo "$$case: fails as it must: $$(tail -n 1 $$folder/output.txt)"; \
	  else \
	    echo "$$case: exit $$code, where it must fail with: $$(cat $$source/$$case/expect)"; cat $$folder/output.txt; status=1; \
	  fi; \
	done; \
	exit $$status

# the sign-off command's static drop of each level, restated with the memory power from accesses (an estimate)
POWER_IR_PARTITION ?= build/signoff/corr_partition/report.json
POWER_IR_TOP ?= build/signoff/morwell_det/report.json

power-ir-accessed: $(POWER_DIR)/memory_power.txt
	status=0; \
	$(PYTHON) checks/power/ir_accessed.py --partition $(POWER_IR_PARTITION) --top $(POWER_IR_TOP) --memory-power $< \
	  --scale $(IR_SCALE) --partition-limit $(IR_PARTITION_LIMIT_PCT) --top-limit $(IR_TOP_LIMIT_PCT) \
	  > $(POWER_DIR)/ir_accessed.txt || status=$$?; \
	cat $(POWER_DIR)/ir_accessed.txt; \
	exit $$status

check-power-ratios: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_power.txt) $(POWER_DIR)/memory_power.txt
	$(PYTHON) checks/power/ratios.py --log $(POWER_DIR)/gate_run.log --power-dir $(POWER_DIR) \
	  --memory-power $(POWER_DIR)/memory_power.txt \
	  --idle-limit-pct $(IDLE_CELL_LIMIT_PCT) --search-limit-pct $(SEARCH_TOTAL_LIMIT_PCT) \
	  --report $(POWER_DIR)/power_ratios.txt

# clock gating

check-gating: $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)
	@mkdir -p $(POWER_DIR)
	$(PYTHON) checks/power/gating.py --top $(POWER_TOP_NETLIST) --partition $(POWER_PARTITION_NETLIST) \
	  --liberty $(POWER_CELL_LIBRARY) --min-pct $(GATED_MIN_PCT) --report $(POWER_DIR)/gating.txt

# utilization of each level, from the final database, else the placed one

power_utilization_database = $(or $(UTILIZATION_DB_$(1)),$(wildcard build/$(1)/final.odb),build/$(1)/place.odb)

check-utilization: check-utilization-corr_partition check-utilization-morwell_det

check-utilization-corr_partition check-utilization-morwell_det: check-utilization-%:
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/utilization_$*.txt
	status=0; \
	DATABASE=$(call power_utilization_database,$*) TARGET_PCT=$(UTILIZATION_TARGET_$*) \
	  TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) REPORT=$(POWER_DIR)/utilization_$*.txt \
	  $(PNR_TOOL) -exit checks/power/utilization.tcl > $(POWER_DIR)/utilization_$*.log 2>&1 || status=$$?; \
	  if [ -s $(POWER_DIR)/utilization_$*.txt ]; then cat $(POWER_DIR)/utilization_$*.txt; else tail -n 20 $(POWER_DIR)/utilization_$*.log; fi; \
	  exit $$status

# the top's own power by unit and by clock-tree stage, in each window, from the inputs of the power
# ratios; POWER_SPLIT_ACTIVITY_DIR may name the activity of another build
POWER_SPLIT_UNITS := u_clock_reset u_ahb_bridge u_regfile u_tap u_bist_ctrl u_sample_input u_scheduler \
  u_report_queue u_metric_sum u_threshold u_interp u_context
POWER_SPLIT_CLOCK_UNITS := u_ahb_bridge
POWER_SPLIT_MIN_ANNOTATED_PCT := 95
POWER_SPLIT_ACTIVITY_DIR ?= $(POWER_DIR)
POWER_SPLIT_THREADS ?= 4

power_split_environment = WINDOW=$(1) SAIF=$(POWER_SPLIT_ACTIVITY_DIR)/$(1)_pins.saif SCOPE=$(POWER_SCOPE) REPORT=$(2) \
  TOP_NETLIST=$(POWER_TOP_NETLIST) PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
  TOP_SPEF=$(POWER_TOP_SPEF) PARTITION_SPEF=$(POWER_PARTITION_SPEF) SDC=constraints/morwell_det.sdc \
  UNITS="$(POWER_SPLIT_UNITS)" CLOCK_SPLIT_UNITS="$(POWER_SPLIT_CLOCK_UNITS)" MIN_ANNOTATED_PCT=$(POWER_SPLIT_MIN_ANNOTATED_PCT)
power_split_inputs = $(POWER_SPLIT_ACTIVITY_DIR)/%_pins.saif checks/power/split.tcl checks/power/read_flat.tcl \
  constraints/morwell_det.sdc $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF)

$(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_power.txt $(POWER_DIR)/$(window)_power_sta.txt): checks/power/read_flat.tcl

.PHONY: power-split power-split-sta

power-split: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_split.txt)
	@for window in $(POWER_WINDOWS); do \
	  grep -H -E '^(top_mw|unit_difference_mw|stage_difference_mw) ' $(POWER_DIR)/$${window}_split.txt; \
	done

$(POWER_DIR)/%_split.txt: $(power_split_inputs)
	@mkdir -p $(@D)
	$(call power_split_environment,$*,$@) $(PNR_TOOL) -threads $(POWER_SPLIT_THREADS) -exit checks/power/split.tcl \
	  > $(POWER_DIR)/$*_split.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/$*_split.log; echo "power: the $* window's split failed" >&2; exit 1; }

# the same split in OpenSTA, whose flip-flops take twice the clock-pin internal power
power-split-sta: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_split_sta.txt)
	@for window in $(POWER_WINDOWS); do \
	  grep -H -E '^(top_mw|unit_difference_mw|stage_difference_mw) ' $(POWER_DIR)/$${window}_split_sta.txt; \
	done

$(POWER_DIR)/%_split_sta.txt: $(power_split_inputs)
	@mkdir -p $(@D)
	$(call power_split_environment,$*,$@) $(STA) -no_splash -threads $(POWER_SPLIT_THREADS) -exit checks/power/split.tcl \
	  > $(POWER_DIR)/$*_split_sta.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/$*_split_sta.log; echo "power: the $* window's OpenSTA split failed" >&2; exit 1; }

# maps of the static IR drop of each level, from the sign-off command's node voltages, for the power and
# IR report
IR_MAP_PIXEL_corr_partition := 4
IR_MAP_PIXEL_morwell_det := 8
.PHONY: ir-maps
ir-maps: $(foreach level,$(LEVELS),doc/figures/ir_$(level).png)

doc/figures/ir_%.png: build/signoff/%/report.json build/%/final.def checks/power/ir_map.py
	$(PYTHON) checks/power/ir_map.py build/signoff/$*/ir $@ --def build/$*/final.def --pixel $(IR_MAP_PIXEL_$*)
