# ECO 2 on the release 1.3 base: the patched RTL and bench in a copy, its synthesis, and the metal-only stage on
# the routed base. Each step reruns when the checksum of its inputs changes.
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(SPARES_PATCHES) eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_FINAL := $(FINAL_1.3)
ECO2_BASE := $(FINAL_1.3-base)
ECO2_SCRATCH := $(ECO2)/layout/scratch

.PHONY: eco2 eco2-src eco2-synth
eco2: $(ECO2_FINAL).odb $(ECO2_FINAL).gds
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(NETLIST_1.3)

$(eval $(call content,eco2_src,$(ECO2_PATCHES) $(ECO1_SOURCES)))
$(eval $(call patched_sources,$(ECO2_SRC),$(ECO2_PATCHES),eco2_src))

$(eval $(call content,eco2_synth,$(STAMPS)/eco2_src.sum tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(ECO2)/synth,$(ECO2_SRC)/alic.f,eco2_synth,$(ECO2_SRC)/design.json))

# the changed revision bits routed in a scratch session, with the revision value of the patched RTL
$(eval $(call content,eco2_route,$(ECO2_BASE).def $(STAMPS)/eco2_src.sum flow/eco2.tcl $(FLOW_SETTINGS)))

$(ECO2_SCRATCH).def: $(STAMPS)/eco2_route.sum $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2)/layout/reports
	revision=$$(sed -n "s/.*REVISION = 8'h\([0-9A-Fa-f]*\);.*/0x\1/p" $(ECO2_SRC)/rtl/alic_register_file.sv); \
	  test -n "$$revision" || { echo "eco2: no revision value in the patched RTL"; exit 1; }; \
	  ALIC_THREADS=$(THREADS) ALIC_IN=$(ECO2_BASE).def ALIC_OUT=$(ECO2_SCRATCH) ALIC_REVISION=$$revision \
	  ALIC_REPORTS=$(ECO2)/layout/reports $(LAYPNR) -log $(ECO2_SCRATCH).log flow/eco2.tcl > /dev/null \
	  || { tail -20 $(ECO2_SCRATCH).log; exit 1; }
	@grep -E '^eco2: ' $(ECO2_SCRATCH).log

$(ECO2_SCRATCH).nets: $(ECO2_SCRATCH).def
	@test -f $@

$(ECO2_FINAL).def: $(ECO2_SCRATCH).def $(ECO2_SCRATCH).nets $(ECO2_BASE).def scripts/splice_def.py
	python3 scripts/splice_def.py $(ECO2_BASE).def $(ECO2_SCRATCH).def $(ECO2_SCRATCH).nets $@

$(ECO2_FINAL).odb: $(ECO2_FINAL).def flow/eco2_finish.tcl
	$(LAYOUT_ENV) ALIC_IN=$(ECO2_FINAL).def ALIC_OUT=$(ECO2_FINAL) ALIC_REPORTS=$(ECO2)/layout/reports \
	  $(LAYPNR) -log $(ECO2_FINAL).log flow/eco2_finish.tcl > /dev/null || { tail -20 $(ECO2_FINAL).log; exit 1; }

$(ECO2_FINAL).v $(ECO2_FINAL).spef: $(ECO2_FINAL).odb
	@test -f $@

$(ECO2_FINAL).gds: $(ECO2_FINAL).def scripts/merge_gds.py
	python3 scripts/merge_gds.py $(ECO2_FINAL).def $@
