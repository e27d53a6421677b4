# Release 1.3 base: the RTL of release 1.2 with the revision cells, in a copy, its synthesis, and the release
# flow with the spare pool in a folder of its own. Each step reruns when the checksum of its inputs changes.
SPARES := $(BUILD)/spares
SPARES_SRC := $(SPARES)/src
SPARES_PATCHES := $(LP_PATCHES) spares/revision_cells.patch

.PHONY: spares spares-src spares-synth
spares: $(FINAL_1.3-base).odb $(FINAL_1.3-base).gds
spares-src: $(SPARES_SRC)/design.json
spares-synth: $(NETLIST_1.3-base)

$(eval $(call content,spares_src,$(SPARES_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(SPARES_SRC),$(SPARES_PATCHES),spares_src))

$(eval $(call content,spares_synth,$(STAMPS)/spares_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(SPARES)/synth,$(SPARES_SRC)/alic.f,spares_synth,$(SPARES_SRC)/design.json))

$(eval $(call flow,$(SPARES_LAYOUT),$(NETLIST_1.3-base),spares_,ALIC_SPARES=1,flow/spares.tcl))
