# Release 1.2: the RTL and testbench of release 1.1 with the memory clock gates, in a copy, its synthesis, and
# the release flow on that netlist in a folder of its own. Each step reruns when the checksum of its inputs
# changes.
LP_SRC := $(LP)/src
LP_PATCHES := $(ECO1_PATCHES) lp/clock_gates.patch

.PHONY: lp lp-src lp-synth
lp: $(FINAL_1.2).odb $(FINAL_1.2).gds
lp-src: $(LP_SRC)/design.json
lp-synth: $(NETLIST_1.2)

$(eval $(call content,lp_src,$(LP_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(LP_SRC),$(LP_PATCHES),lp_src))

$(eval $(call content,lp_synth,$(STAMPS)/lp_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(LP)/synth,$(LP_SRC)/alic.f,lp_synth,$(LP_SRC)/design.json))

$(eval $(call flow,$(LP_LAYOUT),$(NETLIST_1.2),lp_))
