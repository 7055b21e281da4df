# checks of the hand-off views as chip integration reads them: check-views
# VIEWS_DIR names another hand-off folder, VIEWS_REPORTS the folder of the reports.

VIEWS_DIR ?= build/handoff
VIEWS_REPORTS ?= build/views
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

VIEWS_LEVELS := corr_partition morwell_det
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift bist
VIEWS_CELLS = slow=$(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ=$(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib fast=$(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The Liberty views are written in the functional mode, which memory BIST shares, so the port budgets of
# those two modes are compared with them and the shift mode's are not.
VIEWS_TIMED_MODES := func bist

VIEWS_SECTION_corr_partition := Partition ports
VIEWS_SECTION_morwell_det := Top ports

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .v .lef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc _$(mode).arrival))

# each comparison of one level, which sets status to 1 when it fails
define views_level
$(VIEWS_PYTHON) checks/views/layout_pins.py --lef $(VIEWS_DIR)/$(1)/$(1).lef --gds $(VIEWS_DIR)/$(1)/$(1).gds \
  --layer-map $(VIEWS_PLATFORM)/sg13g2.map --report $(VIEWS_REPORTS)/layout_pins_$(1).txt || status=1; \
$(VIEWS_PYTHON) checks/views/port_timing.py --level $(1) \
  --sdc $(foreach mode,$(VIEWS_TIMED_MODES),$(mode)=$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc) \
  --arrival $(foreach mode,$(VIEWS_TIMED_MODES),$(mode)=$(VIEWS_DIR)/$(1)/$(1)_$(mode).arrival) \
  --lib $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
  --cells $(VIEWS_CELLS) --config signoff/$(1).toml --report $(VIEWS_REPORTS)/port_timing_$(1).txt || status=1; \
$(VIEWS_PYTHON) checks/views/netlist_ports.py --netlist $(VIEWS_DIR)/$(1)/$(1).v --module $(1) \
  --interface doc/interface.rst --section "$(VIEWS_SECTION_$(1))" --config signoff/$(1).toml || status=1;
endef

.PHONY: check-views

# Every comparison runs, and the target fails at the end if any failed.
check-views:
	@mkdir -p $(VIEWS_REPORTS)
	@status=0; \
	for file in $(VIEWS_DIR)/SHA256SUMS $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level))); do \
	  test -f $$file || { echo "FAIL views: $$file is missing"; status=1; }; \
	done; \
	if [ -f $(VIEWS_DIR)/SHA256SUMS ]; then \
	  (cd $(VIEWS_DIR) && sha256sum --check --quiet --strict SHA256SUMS) || { echo "FAIL views: checksums of $(VIEWS_DIR)"; status=1; }; \
	fi; \
	$(foreach level,$(VIEWS_LEVELS),$(call views_level,$(level))) \
	if [ $$status -ne 0 ]; then echo "FAIL views"; exit 1; fi; \
	echo "PASS views"
