# The testbench's model of the replica macro against the kit's model, side by side on random stimulus.
# SRAM_MODEL names the model file under test.
SRAM_MODEL ?= tb/sram_replica_model.sv
SRAM_MODEL_DIR ?= build/sram_model
SRAM_MODEL_CYCLES ?= 40000

SRAM_MODEL_KIT := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: check-sram-model

# Both models carry the macro's name, so the model under test is renamed in a copy.
check-sram-model:
	@mkdir -p $(SRAM_MODEL_DIR)
	sed 's/^module RM_IHPSG13_1P_512x64_c2_bm_bist\b/module replica_model_under_test/' $(SRAM_MODEL) \
	  > $(SRAM_MODEL_DIR)/model_under_test.sv
	grep -q '^module replica_model_under_test' $(SRAM_MODEL_DIR)/model_under_test.sv
	echo "+cycles=$(SRAM_MODEL_CYCLES)" > $(SRAM_MODEL_DIR)/compare.f
	@status=0; \
	$(call gatesim,sram_model_tb,,tb/sram_fault_pkg.sv $(SRAM_MODEL_KIT) $(SRAM_MODEL_DIR)/model_under_test.sv \
	  checks/sram_model/sram_model_tb.sv,$(SRAM_MODEL_DIR)/compare.f,,$(SRAM_MODEL_DIR)/compare.log) || status=$$?; \
	grep '^SRAM_MODEL' $(SRAM_MODEL_DIR)/compare.log || tail -n 20 $(SRAM_MODEL_DIR)/compare.log; \
	if [ $$status -eq 0 ] && grep -q '^SRAM_MODEL PASS' $(SRAM_MODEL_DIR)/compare.log \
	  && ! grep -q 'FAIL' $(SRAM_MODEL_DIR)/compare.log; then \
	  echo "check-sram-model: passed"; \
	else \
	  echo "check-sram-model: failed (exit $$status)"; exit 1; \
	fi
