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

# patched copy, with the design description pointing into it
$(eval $(call content,eco1_src,$(ECO1_PATCHES) $(ECO1_SOURCES)))

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	sed -i -e 's@"rtl/@"$(ECO1_SRC)/rtl/@' -e 's@"tb/@"$(ECO1_SRC)/tb/@' $@
	sed -e 's@^\([[:space:]]*\)rtl/@\1$(ECO1_SRC)/rtl/@' $(ECO1_SRC)/rtl/alic.f > $(ECO1_SRC)/alic.f

# synthesis of the patched RTL, with the settings of the released netlist
$(eval $(call content,eco1_synth,$(STAMPS)/eco1_src.sum tools/synth.tcl $(CONSTRAINTS)))

$(ECO1)/synth/alic.v: $(STAMPS)/eco1_synth.sum $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1)/synth
	rm -rf $(ECO1)/synth/stages
	ALIC_FILELIST=$(ECO1_SRC)/alic.f ALIC_SYNTH_DIR=$(ECO1)/synth ALIC_THREADS=$(THREADS) \
	  $(GATESYN) --run-record $(ECO1)/synth/record.json tools/synth.tcl > $(ECO1)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ECO1)/synth/synth.log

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
