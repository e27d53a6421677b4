# Release 1.5, the compact outline: release 1.3's RTL and bench with the revision patch for 0x15, in a copy, its
# synthesis against release 1.3's constraints, and the release flow with the spare pool in the compact outline's
# settings, in a folder of its own. Each step reruns when the checksum of its inputs changes.
COMPACT_SRC := $(COMPACT)/src
COMPACT_PATCHES := $(ECO2_PATCHES) compact/rtl_revision.patch compact/bench.patch
COMPACT_OUTLINE := flow/compact.tcl
# the pin file of the compact outline; empty for a floorplan trial, which lets the pin placer place them
COMPACT_PINS ?= compact/pins.tcl
COMPACT_FLOW_ENV := ALIC_SPARES=1 ALIC_OUTLINE=$(COMPACT_OUTLINE) $(if $(COMPACT_PINS),ALIC_PINS=$(COMPACT_PINS))

.PHONY: compact compact-src compact-synth compact-place compact-pins
compact: $(FINAL_1.5).odb $(FINAL_1.5).gds
compact-src: $(COMPACT_SRC)/design.json
compact-synth: $(NETLIST_1.5)
compact-place: $(COMPACT_LAYOUT)/3_place.odb

$(eval $(call content,compact_src,$(COMPACT_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(COMPACT_SRC),$(COMPACT_PATCHES),compact_src))

$(eval $(call content,compact_synth,$(STAMPS)/compact_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(COMPACT)/synth,$(COMPACT_SRC)/alic.f,compact_synth,$(COMPACT_SRC)/design.json))

$(eval $(call flow,$(COMPACT_LAYOUT),$(NETLIST_1.5),compact_,$(COMPACT_FLOW_ENV),flow/spares.tcl,$(COMPACT_OUTLINE) $(COMPACT_PINS)))

# release 1.3's pins in its order along each edge, fitted into the compact floorplan's pin regions: generated and
# committed
compact-pins: $(FINAL_1.3).def $(COMPACT_LAYOUT)/1_floorplan.def
	python3 scripts/pin_places.py $< compact/pins.tcl --source "the final DEF of release 1.3 (ECO 2)" \
	  --fit $(COMPACT_LAYOUT)/1_floorplan.def
	git diff --exit-code --stat -- compact/pins.tcl

# A floorplan trial, judged before detailed routing: the placement's endpoints under +60 ps, the tree, the global
# routes with repair, and the congestion map of the first global route. A trial takes its own BUILD and outline,
# and the pin placer's pins: make BUILD=build/trials/NAME COMPACT_OUTLINE=compact/trials/NAME.tcl COMPACT_PINS=
.PHONY: compact-trial
compact-trial: $(COMPACT_LAYOUT)/4_cts.odb
	$(MAKE) --no-print-directory RELEASE=1.5 endpoints ENDPOINT_MARGIN=60 -o $(COMPACT_LAYOUT)/3_place.odb
	$(LAYOUT_ENV) $(COMPACT_FLOW_ENV) ALIC_GLOBAL_ONLY=1 ALIC_REPORTS=$(COMPACT_LAYOUT)/reports \
	  ALIC_IN=$(COMPACT_LAYOUT)/4_cts.odb ALIC_OUT=$(COMPACT_LAYOUT)/5_route \
	  $(LAYPNR) -log $(COMPACT_LAYOUT)/5_route_global.log flow/route.tcl > /dev/null \
	  || { tail -20 $(COMPACT_LAYOUT)/5_route_global.log; exit 1; }
	@grep -E '^Total  |GRT-0018|GRT-9010|^worst slack|^tns' $(COMPACT_LAYOUT)/5_route_global.log
	@grep -E 'RSZ-0032|correlation fence' $(COMPACT_LAYOUT)/4_cts.log $(COMPACT_LAYOUT)/3_place.log
	python3 scripts/congestion_map.py $(COMPACT_LAYOUT)/4_cts.def $(COMPACT_LAYOUT)/reports/congestion.rpt \
	  $(COMPACT_LAYOUT)/reports/congestion.png
