# clock edges that the top's gates pass in the windows of the sustained run: check-gate-activity, and
# check-gate-activity-fault, which must see that check fail on a copy of the RTL with a gate left open
# This file reads the power checks' variables and the release tests' fault copies, so the Makefile includes
# it after checks/power.mk and tests/release/release.mk.

ifndef POWER_SCOPE
$(error checks/gate_activity.mk needs checks/power.mk included first)
endif
ifndef RELEASE_DIR
$(error checks/gate_activity.mk needs tests/release/release.mk included first)
endif

GATE_ACTIVITY_EXPECTATIONS := checks/power/gate_expectations.txt
GATE_ACTIVITY_SCRIPTS := checks/power/gate_activity.py checks/power/gating.py checks/power/netlist.py \
  checks/power/saif_pins.py

# $(call gate_activity_check,TOP_NETLIST,SAIF_AND_WINDOW_OPTIONS,REPORT)
gate_activity_check = $(PYTHON) checks/power/gate_activity.py --netlist $(1) --liberty $(POWER_CELL_LIBRARY) \
  --design $(POWER_DESIGN) --expectations $(GATE_ACTIVITY_EXPECTATIONS) --log $(POWER_DIR)/gate_run.log \
  --scope $(POWER_SCOPE) $(2) --report $(3)

.PHONY: check-gate-activity check-gate-activity-fault

check-gate-activity: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)_nets.saif) \
  $(GATE_ACTIVITY_SCRIPTS) $(GATE_ACTIVITY_EXPECTATIONS) $(POWER_TOP_NETLIST)
	$(call gate_activity_check,$(POWER_TOP_NETLIST),$(foreach window,$(POWER_WINDOWS),--saif $(window)=$(POWER_DIR)/$(window)_nets.saif),$(POWER_DIR)/gate_activity.txt)

# The fault's copy of the RTL is synthesized as the release tests synthesize theirs, and runs the workload
# on the partition's netlist to the end of the idle window, with the activity of that window. The window
# comes from the run on the netlists under test, since the fault changes no cycle at the ports.
GATE_ACTIVITY_FAULT := gate_open
GATE_ACTIVITY_FAULT_GATE := u_report_queue.u_unit_gate
GATE_ACTIVITY_FAULT_NETLIST := $(RELEASE_DIR)/fault_$(GATE_ACTIVITY_FAULT)/synth.v
GATE_ACTIVITY_FAULT_DIR := $(POWER_DIR)/fault_$(GATE_ACTIVITY_FAULT)
GATE_ACTIVITY_FAULT_SOURCES := $(patsubst $(POWER_TOP_NETLIST),$(GATE_ACTIVITY_FAULT_NETLIST),$(POWER_SOURCES))

.SECONDARY: $(addprefix $(RELEASE_DIR)/fault_$(GATE_ACTIVITY_FAULT)/,src.stamp rtl.done synth.v)

$(GATE_ACTIVITY_FAULT_DIR)/gate.f: FORCE $(GATE_ACTIVITY_FAULT_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(GATE_ACTIVITY_FAULT_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_ACTIVITY_FAULT_DIR)/idle_nets.saif: $(GATE_ACTIVITY_FAULT_DIR)/gate.f $(GATE_ACTIVITY_FAULT_SOURCES) \
  $(POWER_DIR)/gate_run.log tools/power.mk
	@test -n "$(call power_window_start,idle)" -a -n "$(call power_window_end,idle)" \
	  || { echo "gate activity: the run printed no idle_start_ns or idle_end_ns" >&2; exit 1; }
	$(call gate_activity,$<,$(POWER_BENCH_INC),$(POWER_TIMESCALE),$(POWER_BENCH_TOP),$(POWER_PLUSARGS),$(@D)/idle_activity.log,$(@D)/idle_activity.status,$@.new,$(subst /,.,$(POWER_SCOPE)),$(call power_window_start,idle),$(call power_window_end,idle)) \
	  || { tail -n 20 $(@D)/idle_activity.log; echo "gate activity: the idle window's run on $(GATE_ACTIVITY_FAULT) failed" >&2; exit 1; }
	! grep -q 'BENCH FAIL' $(@D)/idle_activity.log || { echo "gate activity: the idle window's run on $(GATE_ACTIVITY_FAULT) failed" >&2; exit 1; }
	mv $@.new $@

# passes only when the check fails, and fails on the open gate in the idle window
check-gate-activity-fault: $(GATE_ACTIVITY_FAULT_DIR)/idle_nets.saif $(GATE_ACTIVITY_SCRIPTS) $(GATE_ACTIVITY_EXPECTATIONS)
	status=0; \
	$(call gate_activity_check,$(GATE_ACTIVITY_FAULT_NETLIST),--window idle --saif idle=$<,$(GATE_ACTIVITY_FAULT_DIR)/gate_activity.txt) \
	  > $(GATE_ACTIVITY_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	cat $(GATE_ACTIVITY_FAULT_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -qF 'miss: idle $(GATE_ACTIVITY_FAULT_GATE) passes' $(GATE_ACTIVITY_FAULT_DIR)/check.log; then \
	  echo "check-gate-activity-fault: the check fails on $(GATE_ACTIVITY_FAULT) as it must:" \
	    "$$(grep -m 1 -F 'miss: idle $(GATE_ACTIVITY_FAULT_GATE) passes' $(GATE_ACTIVITY_FAULT_DIR)/check.log)"; \
	else \
	  echo "check-gate-activity-fault: the check did not fail on $(GATE_ACTIVITY_FAULT) with a miss of" \
	    "$(GATE_ACTIVITY_FAULT_GATE) in the idle window (exit $$status)"; \
	  exit 1; \
	fi
