# ECO 1 on the released database: the patched RTL and bench in a copy, its synthesis, and the layout stage
# that lays the changed cones into the routed block. Each step reruns when the checksum of its inputs changes.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES ?= eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_FINAL := $(FINAL_1.1)
ECO1_SOURCES = $(RTL_LIST) $(RTL_FILES) $(wildcard rtl/models/*.sv tb/*.sv tb/*.rst tb/cells/*.sv) design.json

.PHONY: eco1 eco1-src eco1-synth
eco1: $(ECO1_FINAL).odb $(ECO1_FINAL).gds
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1)/synth/alic.v

# $(call patched_sources,FOLDER,PATCHES,STAMP): a patched copy, with the design description pointing into it
define patched_sources
$(1)/design.json: $(STAMPS)/$(3).sum
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -d $(1) -p1 < $$$$patch || exit 1; done
	sed -i -e 's@"rtl/@"$(1)/rtl/@' -e 's@"tb/@"$(1)/tb/@' $$@
	sed -e 's@^\([[:space:]]*\)rtl/@\1$(1)/rtl/@' $(1)/rtl/alic.f > $(1)/alic.f
endef

$(eval $(call content,eco1_src,$(ECO1_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(ECO1_SRC),$(ECO1_PATCHES),eco1_src))

# synthesis of the patched RTL, with the settings of the released netlist
$(eval $(call content,eco1_synth,$(STAMPS)/eco1_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(ECO1)/synth,$(ECO1_SRC)/alic.f,eco1_synth,$(ECO1_SRC)/design.json))

# scan chains of the released database, and the patched netlist with the same chains
$(eval $(call content,eco1_chains,$(RELEASED).odb flow/eco1_chains.tcl $(FLOW_SETTINGS)))

$(ECO1)/chains.txt: $(STAMPS)/eco1_chains.sum
	ALIC_IN=$(RELEASED).odb ALIC_CHAINS=$@ $(LAYPNR) -log $(ECO1)/chains.log flow/eco1_chains.tcl > /dev/null \
	  || { tail -20 $(ECO1)/chains.log; exit 1; }

$(eval $(call content,eco1_target,$(ECO1)/synth/alic.v $(ECO1)/chains.txt flow/eco1_netlist.tcl flow/scan_swap.tcl $(FLOW_SETTINGS)))

$(ECO1)/target.v: $(STAMPS)/eco1_target.sum
	ALIC_NETLIST=$(ECO1)/synth/alic.v ALIC_CHAINS=$(ECO1)/chains.txt ALIC_OUT=$@ \
	  $(LAYPNR) -log $(ECO1)/target.log flow/eco1_netlist.tcl > /dev/null || { tail -20 $(ECO1)/target.log; exit 1; }
	@grep '^eco netlist' $(ECO1)/target.log

# the layout stage on the released database
$(eval $(call content,eco1_layout,$(RELEASED).odb $(RELEASED).spef $(ECO1)/target.v $(ECO1)/chains.txt flow/eco1.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)))

$(ECO1_FINAL).odb: $(STAMPS)/eco1_layout.sum
	@mkdir -p $(ECO1)/layout/reports
	$(LAYOUT_ENV) ALIC_IN=$(RELEASED).odb ALIC_OUT=$(ECO1_FINAL) ALIC_TARGET=$(ECO1)/target.v ALIC_CHAINS=$(ECO1)/chains.txt \
	  ALIC_REPORTS=$(ECO1)/layout/reports $(LAYPNR) -log $(ECO1_FINAL).log flow/eco1.tcl > /dev/null \
	  || { tail -20 $(ECO1_FINAL).log; exit 1; }
	@grep -E '^eco: [0-9]' $(ECO1_FINAL).log

$(ECO1_FINAL).def $(ECO1_FINAL).v $(ECO1_FINAL).spef: $(ECO1_FINAL).odb
	@test -f $@

$(ECO1_FINAL).gds: $(ECO1_FINAL).odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(ECO1_FINAL).def $@
