SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_THREADS ?= 4

# versions go into the stage stamps, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>&1)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>&1)
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>&1)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>&1)

# the router takes OpenROAD's command line, so the flow runs it as OPENROAD_EXE
PNR_EXE := $(shell command -v $(PNR_TOOL))

# synthesis of one level
# $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOX or -,RESETS,SOURCES)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(6)
include tools/equiv.mk
