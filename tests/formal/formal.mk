# proofs of units on their rtl, outside continuous integration: make prove

SBY ?= sby
FORMAL_DIR ?= build/formal

# Another copy of the report queue's rtl can be given here, to see the proof fail on a faulty one.
FORMAL_QUEUE_RTL ?= rtl/top_report_queue.sv

.PHONY: prove

# abc can stall under a long TMPDIR, so the proofs run with /tmp
prove:
	@mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp FORMAL_QUEUE_RTL=$(FORMAL_QUEUE_RTL) $(SBY) -f -j 3 --prefix $(FORMAL_DIR)/drop_count tests/formal/drop_count.sby
