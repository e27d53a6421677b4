# Release 1.6, one weight memory: release 1.3's RTL and bench with the weight memory patch and the revision patch
# for 0x16, in a copy, its synthesis against release 1.3's constraints, and the release flow with the spare pool
# in the compact outline with release 1.6's own settings, in a folder of its own. Each step reruns when the
# checksum of its inputs changes.
WMEM_SRC := $(WMEM)/src
WMEM_PATCHES := $(ECO2_PATCHES) wmem/rtl_weight_mem.patch wmem/rtl_revision.patch wmem/bench.patch
WMEM_OUTLINE ?= flow/wmem.tcl
# release 1.5's pin file; empty for a floorplan trial, which lets the pin placer place them
WMEM_PINS ?= compact/pins.tcl
WMEM_FLOW_ENV := ALIC_SPARES=1 ALIC_OUTLINE=$(WMEM_OUTLINE) $(if $(WMEM_PINS),ALIC_PINS=$(WMEM_PINS))

.PHONY: wmem wmem-src wmem-synth wmem-place wmem-pins
wmem: $(FINAL_1.6).odb $(FINAL_1.6).gds
wmem-src: $(WMEM_SRC)/design.json
wmem-synth: $(NETLIST_1.6)
wmem-place: $(WMEM_LAYOUT)/3_place.odb

$(eval $(call content,wmem_src,$(WMEM_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(WMEM_SRC),$(WMEM_PATCHES),wmem_src))

$(eval $(call content,wmem_synth,$(STAMPS)/wmem_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(WMEM)/synth,$(WMEM_SRC)/alic.f,wmem_synth,$(WMEM_SRC)/design.json))

$(eval $(call flow,$(WMEM_LAYOUT),$(NETLIST_1.6),wmem_,$(WMEM_FLOW_ENV),flow/spares.tcl,$(WMEM_OUTLINE) $(WMEM_PINS)))

# Releases 1.6 and 1.7 keep release 1.5's pins: every signal pin of the release's floorplan is where release 1.5's
# pin file puts it, in any order
PINS_CHECKED = $(FLOW_LAYOUT:%/layout=%)
wmem-pins: $(FLOW_LAYOUT)/1_floorplan.def
	python3 scripts/pin_places.py $< $(PINS_CHECKED)/pins.tcl --source "the floorplan DEF of release $(RELEASE)"
	grep -v '^#' compact/pins.tcl | sort > $(PINS_CHECKED)/pins.release-1.5
	@grep -v '^#' $(PINS_CHECKED)/pins.tcl | sort | diff -q $(PINS_CHECKED)/pins.release-1.5 - > /dev/null \
	  || { echo "wmem-pins: release $(RELEASE)'s pins differ from compact/pins.tcl"; exit 1; }
	@echo "wmem-pins: the $$(grep -c '^place_pin' $(PINS_CHECKED)/pins.tcl) signal pins of release $(RELEASE) are those of compact/pins.tcl"

# A floorplan trial, judged before detailed routing, as the compact outline's: the placement's endpoints under
# +60 ps, the tree, the global routes with repair, and the congestion map of the first global route. A trial
# takes its own BUILD and settings: make BUILD=build/trials/NAME WMEM_OUTLINE=wmem/trials/NAME.tcl
.PHONY: wmem-trial
wmem-trial: $(WMEM_LAYOUT)/4_cts.odb
	$(MAKE) --no-print-directory RELEASE=1.6 endpoints ENDPOINT_MARGIN=60 -o $(WMEM_LAYOUT)/3_place.odb
	$(LAYOUT_ENV) $(WMEM_FLOW_ENV) ALIC_GLOBAL_ONLY=1 ALIC_REPORTS=$(WMEM_LAYOUT)/reports \
	  ALIC_IN=$(WMEM_LAYOUT)/4_cts.odb ALIC_OUT=$(WMEM_LAYOUT)/5_route \
	  $(LAYPNR) -log $(WMEM_LAYOUT)/5_route_global.log flow/route.tcl > /dev/null \
	  || { tail -20 $(WMEM_LAYOUT)/5_route_global.log; exit 1; }
	@grep -E '^Total  |GRT-0018|GRT-9010|^worst slack|^tns' $(WMEM_LAYOUT)/5_route_global.log
	@grep -E 'RSZ-0032|correlation fence' $(WMEM_LAYOUT)/4_cts.log $(WMEM_LAYOUT)/3_place.log
	python3 scripts/congestion_map.py $(WMEM_LAYOUT)/4_cts.def $(WMEM_LAYOUT)/reports/congestion.rpt \
	  $(WMEM_LAYOUT)/reports/congestion.png --macros 11
	$(MAKE) --no-print-directory RELEASE=1.6 weight-paths ENDPOINT_STAGE=4_cts -o $(WMEM_LAYOUT)/4_cts.odb

# Releases 1.6 and 1.7 keep release 1.5's power grid and mesh, so their feed points are release 1.5's: they are
# written again from the release's final DEF and compared with the committed file
.PHONY: wmem-feed-points
wmem-feed-points: $(FINAL).def
	python3 scripts/power_sources.py $< $(PINS_CHECKED)/power.toml
	@cmp -s $(PINS_CHECKED)/power.toml signoff/alic_compact.power.toml \
	  || { echo "wmem-feed-points: the feed points of release $(RELEASE) differ from signoff/alic_compact.power.toml"; exit 1; }
	@echo "wmem-feed-points: the feed points of release $(RELEASE) are those of signoff/alic_compact.power.toml"
