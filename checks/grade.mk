# The 128 MHz grade on the 144 MHz layout: each level and the flat design in func and bist at both
# corners, with the routed parasitics (GRADE_RC=final) or the fill's (GRADE_RC=fill), and the paths of
# each session by class.

GRADE ?= 128
GRADE_RC ?= final
GRADE_DIR ?= build/grade_$(GRADE)_$(GRADE_RC)
GRADE_MODES := func bist
GRADE_CORNERS := slow fast
# endpoints within this slack of failing are listed by class
GRADE_PATH_LIMIT ?= 0.2
# the release's margins at the 128 MHz grade: setup with the routed parasitics, and with the fill's
GRADE_128_MARGIN_final := 0.150
GRADE_128_MARGIN_fill := 0.100

grade_spef = build/$(1)/$(GRADE_RC)_$(2).spef

.PHONY: check-grade check-grade-128 check-grade-128-fill

check-grade-128:
	$(MAKE) check-grade GRADE=128 GRADE_RC=final

check-grade-128-fill:
	$(MAKE) check-grade GRADE=128 GRADE_RC=fill

GRADE_INPUTS = $(if $(filter fill,$(GRADE_RC)),$(foreach level,$(LEVELS),$(foreach corner,$(GRADE_CORNERS),build/$(level)/fill_$(corner).spef)), \
  $(foreach level,$(LEVELS),build/$(level)/final.spef))

check-grade: $(GRADE_INPUTS)
	@for level in $(LEVELS); do for corner in $(GRADE_CORNERS); do \
	  test -f build/$$level/$(GRADE_RC)_$$corner.spef || { echo "FAIL $@: build/$$level/$(GRADE_RC)_$$corner.spef is missing" >&2; exit 1; }; \
	done; done
	rm -rf $(GRADE_DIR)
	@$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS), \
	  echo "grade $(GRADE): $(mode) mode, $(corner) corner"; \
	  $(foreach level,$(LEVELS), \
	    mkdir -p $(GRADE_DIR)/$(level)_$(mode)_$(corner); \
	    CLK_GRADE=$(GRADE) LEVEL=$(level) SDC=$($(level)_SDC) SDC_MODE=$(mode) CORNER=$(corner) THREADS=$(THREADS) \
	      SPEF=$(call grade_spef,$(level),$(corner)) PATH_LIMIT=$(GRADE_PATH_LIMIT) \
	      OUT=$(GRADE_DIR)/$(level)_$(mode)_$(corner) $(PNR_TOOL) -exit checks/grade/level.tcl \
	      > $(GRADE_DIR)/$(level)_$(mode)_$(corner)/session.log 2>&1 \
	      || tail -n 5 $(GRADE_DIR)/$(level)_$(mode)_$(corner)/session.log;) \
	  mkdir -p $(GRADE_DIR)/flat_$(mode)_$(corner); \
	  CLK_GRADE=$(GRADE) THREADS=$(FLAT_THREADS) CORNER=$(corner) SDC_MODE=$(mode) \
	    TOP_NETLIST=build/morwell_det/final.v PARTITION_NETLIST=build/corr_partition/final.v \
	    TOP_SPEF=$(call grade_spef,morwell_det,$(corner)) PARTITION_SPEF=$(call grade_spef,corr_partition,$(corner)) \
	    PATH_LIMIT=$(GRADE_PATH_LIMIT) OUT=$(GRADE_DIR)/flat_$(mode)_$(corner) $(PNR_TOOL) -exit checks/grade/flat.tcl \
	    > $(GRADE_DIR)/flat_$(mode)_$(corner)/session.log 2>&1 || tail -n 5 $(GRADE_DIR)/flat_$(mode)_$(corner)/session.log;))
	$(PYTHON) checks/grade/classes.py $(GRADE_DIR) --limit $(or $(GRADE_$(GRADE)_MARGIN_$(GRADE_RC)),0.05) \
	  --sessions $(foreach level,$(LEVELS) flat,$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(level)_$(mode)_$(corner)))) \
	  | tee $(GRADE_DIR)/summary.txt
