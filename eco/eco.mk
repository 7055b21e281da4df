# Release 1.2: a change in metal alone on the routed top of release 1.1 (the specification's section
# Engineering changes). The patches make a patched copy of the RTL and the tests; the 1.1 files stay as
# they are, so that the flow rebuilds the 1.1 layouts first.
MR1 := build/morwell_det_mr1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch) $(wildcard eco/review.patch)
ECO_COPIED := rtl tb checks/gatesim
# the bench's runs that the change adds
ECO_BENCH_TESTS :=

.PHONY: eco-src bench-mr1

# the patched copy and its design description
$(MR1)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) eco/design_json.py design.json $(shell find $(ECO_COPIED) -type f | sort),$(ECO_BENCH_TESTS))

$(MR1)/design.json: $(MR1)/src.stamp
	rm -rf $(MR1)/src
	mkdir -p $(MR1)/src/checks
	cp -r rtl tb $(MR1)/src/
	cp -r checks/gatesim $(MR1)/src/checks/
	for patch in $(ECO_PATCHES); do patch --quiet --batch --forward -p1 -d $(MR1)/src < $$patch || exit 1; done
	$(PYTHON) eco/design_json.py design.json $(MR1)/src $(ECO_BENCH_TESTS) > $@

eco-src: $(MR1)/design.json

# the testbench on the patched RTL
bench-mr1: $(MR1)/design.json
	$(SIGNOFF) run signoff/morwell_det_mr1.toml --only $(BENCH_CHECKS) --out build/signoff/morwell_det_mr1.bench
