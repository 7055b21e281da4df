# gate-level simulation of the final netlists: make gatesim-scan, gatesim-xprop, gatesim-bist
include tools/gatesim.mk

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

GATESIM_PART_NETLIST ?= build/corr_partition/final.v
GATESIM_TOP_NETLIST ?= build/morwell_det/final.v
GATESIM_DIR ?= build/gatesim
# GATESIM_SRC names a patched copy of the benches (tb and checks/gatesim)
GATESIM_SRC ?= .
GATESIM_BIST_FAULT ?=

# kit models; the memories take their functional view
GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_CELLS := $(addprefix $(GATESIM_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
GATESIM_PART_MACROS := $(addprefix $(GATESIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
GATESIM_TOP_MACROS := $(GATESIM_PART_MACROS) $(addprefix $(GATESIM_KIT)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

GATESIM_PART := rtl/morwell_pkg.sv $(GATESIM_CELLS) $(GATESIM_PART_MACROS) $(GATESIM_PART_NETLIST)
GATESIM_TOP := rtl/morwell_pkg.sv $(GATESIM_CELLS) $(GATESIM_TOP_MACROS) $(GATESIM_PART_NETLIST) $(GATESIM_TOP_NETLIST)
GATESIM_INCLUDES := $(GATESIM_SRC)/checks/gatesim $(GATESIM_SRC)/tb

# A run passes only with exit 0, its pass line and no failure line in the log.
# $(call gatesim_verdict,LOG,WORD)
gatesim_verdict = \
  if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1) && ! grep -q 'FAIL' $(1); then \
    echo "gatesim: $(1) passed in $$(( SECONDS - start )) s"; \
  else \
    grep -m 20 -e 'FAIL' -e 'rror' $(1) || tail -n 20 $(1); \
    echo "gatesim: $(1) failed (exit $$status)"; exit 1; \
  fi

.PHONY: gatesim gatesim-scan gatesim-xprop gatesim-bist

gatesim: gatesim-scan gatesim-xprop gatesim-bist

# Each chain's length is traced in the netlist, and the shift must return its pattern after exactly
# that many flops.
gatesim-scan: $(GATESIM_PART_NETLIST) $(GATESIM_TOP_NETLIST)
	@mkdir -p $(GATESIM_DIR)
	$(PYTHON) $(GATESIM_SRC)/checks/gatesim/scan_chains.py $(GATESIM_PART_NETLIST) corr_partition > $(GATESIM_DIR)/scan_corr_partition.f
	$(PYTHON) $(GATESIM_SRC)/checks/gatesim/scan_chains.py $(GATESIM_TOP_NETLIST) morwell_det $(GATESIM_PART_NETLIST) \
	  > $(GATESIM_DIR)/scan_morwell_det.f
	@start=$$SECONDS; status=0; \
	$(call gatesim,scan_partition_tb,$(GATESIM_INCLUDES),$(GATESIM_PART) $(GATESIM_SRC)/checks/gatesim/scan_partition_tb.sv, \
	  $(GATESIM_DIR)/scan_corr_partition.f,,$(GATESIM_DIR)/scan_corr_partition.log) || status=$$?; \
	$(call gatesim_verdict,$(GATESIM_DIR)/scan_corr_partition.log,SCAN)
	@start=$$SECONDS; status=0; \
	$(call gatesim,scan_top_tb,$(GATESIM_INCLUDES),$(GATESIM_TOP) $(GATESIM_SRC)/checks/gatesim/scan_top_tb.sv, \
	  $(GATESIM_DIR)/scan_morwell_det.f,,$(GATESIM_DIR)/scan_morwell_det.log) || status=$$?; \
	$(call gatesim_verdict,$(GATESIM_DIR)/scan_morwell_det.log,SCAN)
	@grep -h '^SCAN chain' $(GATESIM_DIR)/scan_corr_partition.log $(GATESIM_DIR)/scan_morwell_det.log

# Four-state reset runs, one a case and seed. x_all starts from X with all three resets together. The other
# cases start every flop, latch and memory in a random state. A random_ case then asserts its resets, and an
# x_ case first takes the design through a reset of all three and makes the domain of its one reset unknown.
# Every run prints its verdict, and the check fails at the end if one of them failed.
XPROP_RANDOM_CASES := x_rst_n x_hresetn x_trst_n random_rst_n random_hresetn random_trst_n random_all
XPROP_SEEDS ?= 1 2 3 4

gatesim-xprop: $(GATESIM_PART_NETLIST) $(GATESIM_TOP_NETLIST)
	@mkdir -p $(GATESIM_DIR)
	$(PYTHON) $(GATESIM_SRC)/checks/gatesim/xprop_domains.py $(GATESIM_TOP_NETLIST) morwell_det $(GATESIM_PART_NETLIST) \
	  $(GATESIM_DIR)/xprop_start
	@failed=0; runs=0; begin=$$SECONDS; \
	log=$(GATESIM_DIR)/xprop_x_all.log; start=$$SECONDS; status=0; runs=$$((runs + 1)); \
	echo "+case=x_all" > $(GATESIM_DIR)/xprop_x_all.f; \
	$(call gatesim,xprop_tb,$(GATESIM_INCLUDES) $(GATESIM_DIR)/xprop_start/none,$(GATESIM_TOP) $(GATESIM_SRC)/checks/gatesim/xprop_tb.sv, \
	  $(GATESIM_DIR)/xprop_x_all.f,,$$log) || status=$$?; \
	( $(call gatesim_verdict,$$log,XPROP) ) || failed=$$((failed + 1)); \
	for case in $(XPROP_RANDOM_CASES); do \
	  case $$case in x_rst_n) domain=clk;; x_hresetn) domain=hclk;; x_trst_n) domain=tck;; *) domain=none;; esac; \
	  echo "+case=$$case" > $(GATESIM_DIR)/xprop_$$case.f; \
	  for seed in $(XPROP_SEEDS); do \
	    log=$(GATESIM_DIR)/xprop_$${case}_$$seed.log; start=$$SECONDS; status=0; runs=$$((runs + 1)); \
	    $(call gatesim,xprop_tb,$(GATESIM_INCLUDES) $(GATESIM_DIR)/xprop_start/$$domain, \
	      $(GATESIM_TOP) $(GATESIM_SRC)/checks/gatesim/xprop_tb.sv,$(GATESIM_DIR)/xprop_$$case.f,,$$log,$$seed,random) || status=$$?; \
	    ( $(call gatesim_verdict,$$log,XPROP) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "gatesim: $$((runs - failed)) of $$runs four-state runs passed in $$(( SECONDS - begin )) s"; \
	[ $$failed -eq 0 ]

# GATESIM_BIST_FAULT=K sticks one read data bit of macro K, numbered as in the BIST status, at 0
gatesim-bist: $(GATESIM_PART_NETLIST) $(GATESIM_TOP_NETLIST)
	@mkdir -p $(GATESIM_DIR)
	@start=$$SECONDS; status=0; \
	$(call gatesim,bist_tb,$(GATESIM_INCLUDES),$(GATESIM_TOP) $(GATESIM_SRC)/checks/gatesim/bist_tb.sv,, \
	  $(if $(GATESIM_BIST_FAULT),BIST_FAULT=$(GATESIM_BIST_FAULT)),$(GATESIM_DIR)/bist.log) || status=$$?; \
	$(call gatesim_verdict,$(GATESIM_DIR)/bist.log,BIST)
	@grep -h '^BIST ' $(GATESIM_DIR)/bist.log

# netlists of the latest layout stage, for runs before the final netlist exists:
# GATESIM_PART_NETLIST=build/gatesim/stage/corr_partition_clock.v and so on
build/gatesim/stage/%.v: FORCE
	@mkdir -p $(@D)
	level=$$(echo $* | sed 's/_[a-z]*$$//'); stage=$$(echo $* | sed 's/.*_//'); \
	$(call gatesim_stage_netlist,build/$$level/$$stage.odb,$@)
