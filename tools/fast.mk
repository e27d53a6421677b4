# Release 1.4, the 1.1 GHz speed grade: release 1.3's RTL and bench with the grade's patches, in a copy, its
# synthesis and the release flow with the spare pool, both against the grade's constraints, in a folder of its
# own. Each step reruns when the checksum of its inputs changes.
FAST_SRC := $(FAST)/src
FAST_SDC := $(wildcard constraints/fast/*.sdc)
FAST_RTL_PATCHES ?= $(sort $(wildcard fast/rtl_*.patch))
FAST_PATCHES := $(ECO2_PATCHES) $(FAST_RTL_PATCHES) fast/bench.patch fast/design.patch
FAST_ENV := ALIC_SDC=constraints/fast/alic_func.sdc
FAST_FLOW_ENV := ALIC_SPARES=1 ALIC_SDC=constraints/fast/alic_flow.sdc ALIC_PINS=fast/pins.tcl

.PHONY: fast fast-src fast-synth fast-place fast-constraints fast-pins
fast: $(FINAL_1.4).odb $(FINAL_1.4).gds
fast-src: $(FAST_SRC)/design.json
fast-synth: $(NETLIST_1.4)
fast-place: $(FAST_LAYOUT)/3_place.odb

# the grade's constraints are generated from the others and committed
fast-constraints:
	python3 scripts/fast_constraints.py
	git diff --exit-code --stat -- constraints/fast

# the grade keeps release 1.3's pins: their places are generated from its final DEF and committed
fast-pins: $(FINAL_1.3).def
	python3 scripts/pin_places.py $< fast/pins.tcl --source "the final DEF of release 1.3 (ECO 2)"
	git diff --exit-code --stat -- fast/pins.tcl

$(eval $(call content,fast_src,$(FAST_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(FAST_SRC),$(FAST_PATCHES),fast_src))

$(eval $(call content,fast_synth,$(STAMPS)/fast_src.sum tools/synth.tcl $(CONSTRAINTS) $(FAST_SDC)))
$(eval $(call synthesis,$(FAST)/synth,$(FAST_SRC)/alic.f,fast_synth,$(FAST_SRC)/design.json,$(FAST_ENV)))

$(eval $(call flow,$(FAST_LAYOUT),$(NETLIST_1.4),fast_,$(FAST_FLOW_ENV),flow/spares.tcl,$(FAST_SDC) fast/pins.tcl))

# the grade's failing endpoints by unit and stage, as they were recorded
.PHONY: fast-endpoints
fast-endpoints:
	$(MAKE) --no-print-directory RELEASE=1.4 endpoints
