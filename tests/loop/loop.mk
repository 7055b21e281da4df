# The cancellation loop's cycles on the RTL, from a pass's last accumulation (B's last tap) to the first
# residual written back, over the sustained workload, whose full-load phase cancels in every pass. The
# specification's limit is 20 cycles. The fault copy loop_stages brings B's last accumulation to the
# metric five cycles late, and the check must fail on it.
LOOP_DIR := build/loop
LOOP_LIMIT := 20
LOOP_FAULT := loop_stages

.PHONY: check-loop-cycles check-loop-cycles-fault

# $(call loop_run,SOURCE_PREFIX,LOG)
define loop_run
	@mkdir -p $(LOOP_DIR)
	printf '%s\n' +test=workload +period_ns=$(CLK_PERIOD_NS) > $(LOOP_DIR)/plusargs.f
	$(call gatesim,morwell_det_tb,tb,$(GATESIM_CELLS) $(GATESIM_TOP_MACROS) $(foreach file,$(TOP_RTL),$(1)$(file)) \
	  $(release_bench_files) tests/loop/loop_cycles_check.sv,$(LOOP_DIR)/plusargs.f,,$(2)) || true
endef

check-loop-cycles:
	$(call loop_run,,$(LOOP_DIR)/rtl.log)
	@$(PYTHON) tests/loop/loop_figure.py $(LOOP_DIR)/rtl.log --limit $(LOOP_LIMIT)

check-loop-cycles-fault: $(RELEASE_DIR)/fault_$(LOOP_FAULT)/rtl.done
	$(call loop_run,$(RELEASE_DIR)/fault_$(LOOP_FAULT)/,$(LOOP_DIR)/fault.log)
	@! $(PYTHON) tests/loop/loop_figure.py $(LOOP_DIR)/fault.log --limit $(LOOP_LIMIT) \
	  && grep -q 'cancellation loop took' $(LOOP_DIR)/fault.log \
	  && echo "check-loop-cycles-fault: the loop check fails on the fault copy $(LOOP_FAULT), as it must"
