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

# The partitions' fill against the top's wires, and the top's fill against the partitions' shapes, along
# every partition edge of the top's GDS: the kit's metal filler tables on strips cut out there. It stands
# in for that part of the sign-off command's drc check (signoff/pending, drc.morwell_det.fill_edges).
# The fault run plants a Metal1 filler box 0.2 um from a top wire in one strip and must fail on M1Fil.c.
FILL_EDGES_DIR := build/fill_edges
FILL_EDGES = $(KLAYOUT_PYTHON) checks/fill/edges.py build/$(FILL_TOP)/final.gds morwell_det corr_partition

.PHONY: check-fill-edges check-fill-edges-fault

check-fill-edges: build/$(FILL_TOP)/final.gds checks/fill/edges.py
	rm -rf $(FILL_EDGES_DIR)/top
	$(FILL_EDGES) $(FILL_EDGES_DIR)/top

check-fill-edges-fault: build/$(FILL_TOP)/final.gds checks/fill/edges.py
	rm -rf $(FILL_EDGES_DIR)/fault
	mkdir -p $(FILL_EDGES_DIR)/fault
	status=0; $(FILL_EDGES) $(FILL_EDGES_DIR)/fault --plant > $(FILL_EDGES_DIR)/fault.log 2>&1 || status=$$?; \
	grep -v '^pass' $(FILL_EDGES_DIR)/fault.log; \
	if [ $$status -eq 1 ] && grep -q 'planted Metal1 filler box' $(FILL_EDGES_DIR)/fault.log \
	    && grep -q '^  M1Fil.c at' $(FILL_EDGES_DIR)/fault.log; then \
	  echo "check-fill-edges-fault: the check fails on the planted filler box as it must"; \
	else \
	  echo "check-fill-edges-fault: the check did not fail with M1Fil.c on the planted filler box (exit $$status)"; \
	  exit 1; \
	fi
