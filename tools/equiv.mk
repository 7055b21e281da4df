# equivalence of each level's last netlist with its rtl: make equiv, equiv-LEVEL
# EQUIV_NETLIST_LEVEL names the netlist; the synthesis stages of that level guide the proof. A top changed
# in metal alone is proved against its patched RTL as morwell_det_mrN: eco/eco.mk's metal_change calls
# equiv_change for it, since a change is declared after this file is read.

EQUIV_LEVELS := corr_partition morwell_det
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600

EQUIV_NETLIST_corr_partition ?= build/corr_partition/final.v
EQUIV_NETLIST_morwell_det ?= build/morwell_det/final.v

EQUIV_DESIGN_corr_partition := designs/corr_partition.json
EQUIV_DESIGN_morwell_det := design.json
EQUIV_SOURCES_corr_partition = $(PART_RTL)
EQUIV_SOURCES_morwell_det = $(TOP_SYNTH_RTL)
EQUIV_BLACK_BOX_corr_partition := -
EQUIV_BLACK_BOX_morwell_det := corr_partition

# clocks and kit memories from the design description, functional views at the slow corner
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
EQUIV_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
equiv_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join($(2) for item in json.load(open(sys.argv[1]))["$(3)"]))' $(1))
equiv_join = $(subst $(equiv_space),$(equiv_comma),$(strip $(1)))
equiv_clocks = $(call equiv_join,$(call equiv_field,$(EQUIV_DESIGN_$(1)),item["port"],clocks))
equiv_libraries = $(call equiv_join,$(EQUIV_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(filter RM_%,$(call equiv_field,$(EQUIV_DESIGN_$(1)),item,macros)), \
  $(EQUIV_LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib))

.PHONY: equiv

equiv_rule = \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	  tools/equiv.sh $(or $(EQUIV_TOP_$*),$*) $(EQUIV_NETLIST_$*) build/$*/stages build/equiv/$* $(EQUIV_BLACK_BOX_$*) \
	  $(call equiv_clocks,$*) $(call equiv_libraries,$*) $(EQUIV_SOURCES_$*)

# $(call equiv_level,LEVEL)
define equiv_level
.PHONY: equiv-$(1)
equiv: equiv-$(1)
equiv-$(1): equiv-%: $$$$(EQUIV_NETLIST_$$$$*) build/%/synth.v
	$$(equiv_rule)
endef

# $(call equiv_change,morwell_det_mrN): a changed top against its patched copy of the RTL
define equiv_change
EQUIV_LEVELS += $(1)
EQUIV_NETLIST_$(1) ?= build/$(1)/final.v
EQUIV_DESIGN_$(1) := design.json
EQUIV_SOURCES_$(1) = $$(addprefix build/$(1)/src/,$$(TOP_SYNTH_RTL))
EQUIV_BLACK_BOX_$(1) := corr_partition
EQUIV_TOP_$(1) := morwell_det
$$(eval $$(call equiv_level,$(1)))
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

# netlist of a layout stage (place, clock, route), with its scan flops and chains, from its database
EQUIV_STAGES := place clock route
EQUIV_LAYOUT_NETLISTS := $(foreach level,$(EQUIV_LEVELS),$(foreach stage,$(EQUIV_STAGES),build/$(level)/$(stage).v))

$(EQUIV_LAYOUT_NETLISTS): build/%.v: build/%.odb tools/layout_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR_TOOL) -exit tools/layout_netlist.tcl > build/$*_netlist.log 2>&1 \
	  || (tail -n 20 build/$*_netlist.log; false)
