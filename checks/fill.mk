# the fill's cost in timing: each level in every mode at both corners with the routed parasitics and
# with the fill's, and the flat analysis with the fill's parasitics of both levels

FILL_DIR := build/fill_timing
# FILL_TOP names another top's layout folder
FILL_TOP ?= morwell_det
FILL_LEVELS := corr_partition $(FILL_TOP)
FILL_MODES := func shift bist
FILL_CORNERS := slow fast
FILL_RC_FILES := $(foreach level,$(FILL_LEVELS),$(foreach corner,$(FILL_CORNERS),build/$(level)/fill_$(corner).spef))

.PHONY: check-fill-timing check-fill-levels check-fill-flat

check-fill-timing: check-fill-levels check-fill-flat

check-fill-levels: $(FILL_RC_FILES)
	rm -rf $(FILL_DIR)/levels
	@$(foreach level,$(FILL_LEVELS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach rc,final fill, \
	  mkdir -p $(FILL_DIR)/levels/$(level)_$(mode)_$(corner)_$(rc); \
	  LEVEL=$(level) SDC=$($(level)_SDC) SDC_MODE=$(mode) CORNER=$(corner) RC=$(rc) THREADS=$(THREADS) \
	    OUT=$(FILL_DIR)/levels/$(level)_$(mode)_$(corner)_$(rc) $(PNR_TOOL) -exit checks/fill/level_timing.tcl \
	    > $(FILL_DIR)/levels/$(level)_$(mode)_$(corner)_$(rc)/session.log 2>&1 \
	    || tail -n 5 $(FILL_DIR)/levels/$(level)_$(mode)_$(corner)_$(rc)/session.log;))))
	$(PYTHON) checks/fill/summary.py $(FILL_DIR)/levels --levels $(FILL_LEVELS) --modes $(FILL_MODES) \
	  --corners $(FILL_CORNERS) | tee $(FILL_DIR)/levels/summary.txt

check-fill-flat: $(FILL_RC_FILES)
	$(MAKE) check-flat-timing FLAT_DIR=$(FILL_DIR)/flat \
	  $(foreach corner,$(FILL_CORNERS),FLAT_TOP_SPEF_$(corner)=build/$(FILL_TOP)/fill_$(corner).spef \
	    FLAT_PARTITION_SPEF_$(corner)=build/corr_partition/fill_$(corner).spef)
