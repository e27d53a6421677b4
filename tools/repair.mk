# Release 1.7, the port repairs: release 1.6's RTL and bench with the repair patch, the revision patch for 0x17 and
# the bench patch, in a copy, its synthesis against release 1.3's constraints, and release 1.6's flow with the
# spare pool, settings and pins, in a folder of its own. Each step reruns when the checksum of its inputs changes.
REPAIR_SRC := $(REPAIR)/src
REPAIR_PATCHES := $(WMEM_PATCHES) repair/rtl_repair.patch repair/rtl_revision.patch repair/bench.patch

.PHONY: repair repair-src repair-synth repair-place
repair: $(FINAL_1.7).odb $(FINAL_1.7).gds
repair-src: $(REPAIR_SRC)/design.json
repair-synth: $(NETLIST_1.7)
repair-place: $(REPAIR_LAYOUT)/3_place.odb

$(eval $(call content,repair_src,$(REPAIR_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(REPAIR_SRC),$(REPAIR_PATCHES),repair_src))

$(eval $(call content,repair_synth,$(STAMPS)/repair_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(REPAIR)/synth,$(REPAIR_SRC)/alic.f,repair_synth,$(REPAIR_SRC)/design.json))

$(eval $(call flow,$(REPAIR_LAYOUT),$(NETLIST_1.7),repair_,$(WMEM_FLOW_ENV),flow/spares.tcl,$(WMEM_OUTLINE) $(WMEM_PINS)))
