# proofs of units on their rtl: make prove outside continuous integration, prove-bridge and prove-tap in it

SBY ?= sby
FORMAL_DIR ?= build/formal

# Another copy of the report queue's rtl can be given here, to see the proof fail on a faulty one.
FORMAL_QUEUE_RTL ?= rtl/top_report_queue.sv

.PHONY: prove

# abc can stall under a long TMPDIR, so the proofs run with /tmp
prove:
	@mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp FORMAL_QUEUE_RTL=$(FORMAL_QUEUE_RTL) $(SBY) -f -j 3 --prefix $(FORMAL_DIR)/drop_count tests/formal/drop_count.sby

# The bridge, the register file and the TAP from any power-up state. Another rtl folder can be given,
# such as a copy with a fault of tests/faults, to see which proofs fail there.
FORMAL_BRIDGE_RTL ?= rtl
BRIDGE_TASKS ?= alone apart together midway reach ends_alone ends_apart ends_together
TAP_TASKS ?= together core_alone reach

.PHONY: prove-bridge prove-tap

prove-bridge:
	@mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp FORMAL_BRIDGE_RTL=$(FORMAL_BRIDGE_RTL) $(SBY) -f -j 3 --prefix $(FORMAL_DIR)/bridge tests/formal/bridge.sby $(BRIDGE_TASKS)

prove-tap:
	@mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp FORMAL_BRIDGE_RTL=$(FORMAL_BRIDGE_RTL) $(SBY) -f -j 3 --prefix $(FORMAL_DIR)/tap tests/formal/tap.sby $(TAP_TASKS)

# The drop counter's proof on a copy of the queue whose unit gate leaves out a read in flight must fail at its
# check that the queue holds while the gate is closed.
.PHONY: prove-queue-gate-fault
prove-queue-gate-fault:
	rm -rf $(FORMAL_DIR)/queue_gate_early
	mkdir -p $(FORMAL_DIR)/queue_gate_early/rtl
	cp rtl/top_report_queue.sv $(FORMAL_DIR)/queue_gate_early/rtl/
	patch --batch --forward -p1 -d $(FORMAL_DIR)/queue_gate_early < tests/faults/queue_gate_early.patch
	status=0; TMPDIR=/tmp FORMAL_QUEUE_RTL=$(FORMAL_DIR)/queue_gate_early/rtl/top_report_queue.sv \
	  $(SBY) -f --prefix $(FORMAL_DIR)/queue_gate_early/drop_count tests/formal/drop_count.sby count \
	  > $(FORMAL_DIR)/queue_gate_early/sby.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'failed assertion drop_count_check.gate_closed_holds' $(FORMAL_DIR)/queue_gate_early/sby.log; then \
	  echo "prove: the faulty queue gate fails gate_closed_holds, as it must"; \
	else \
	  tail -n 5 $(FORMAL_DIR)/queue_gate_early/sby.log; echo "prove: the faulty queue gate was not caught (exit $$status)"; exit 1; \
	fi

# Each unit gate of the top, the bridge's read data gate and the TAP's load gates against release 2.0's next
# state: a register that would change at an edge its gate stops is a counterexample. Another rtl folder can
# be given, such as a copy with tests/review/gate_cause.patch, to see them fail.
FORMAL_GATE_RTL ?= rtl

.PHONY: prove-gates
prove-gates:
	@mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp FORMAL_GATE_RTL=$(FORMAL_GATE_RTL) $(SBY) -f -j 2 --prefix $(FORMAL_DIR)/unit_gate_hold tests/formal/unit_gate_hold.sby
	TMPDIR=/tmp FORMAL_GATE_RTL=$(FORMAL_GATE_RTL) $(SBY) -f --prefix $(FORMAL_DIR)/load_gate tests/formal/load_gate.sby
