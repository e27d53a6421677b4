# The flow's tools: synthesis by gatesyn, layout by laypnr, equivalence by eqcheck. Every stage reruns when the
# checksum of its inputs changes, not when a date does.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
VIEWS ?= $(BUILD)/views
# the ECO stage's database is the one that is signed off and handed over
FINAL = $(LAYOUT)/7_eco
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/alic.toml

GATESYN := gatesyn
LAYPNR := laypnr -exit -no_splash -threads $(THREADS)
EQCHECK := eqcheck

RTL_LIST := rtl/alic.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_SETTINGS := flow/settings.tcl

LIB_DIR := $(PLATFORM)/lib/NLDM
SS_LIBS = $(foreach vt,R L SL,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
MACRO_LIBS := $(foreach macro,fakeregfile_64x64 fakeram7_64x256 fakeram_256x64,$(LIB_DIR)/$(macro).lib)

# content stamps
# $(call content,NAME,FILES) rewrites $(STAMPS)/NAME.sum only when the checksum of FILES changes.
define content
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(STAMPS)
	@sum=$$$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	  if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$sum" ]; then echo $$$$sum > $$@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(eval $(call content,synth,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)))

$(SYNTH)/alic.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH)
	rm -rf $(SYNTH)/stages
	ALIC_FILELIST=$(RTL_LIST) ALIC_SYNTH_DIR=$(SYNTH) ALIC_THREADS=$(THREADS) \
	  $(GATESYN) --run-record $(SYNTH)/record.json tools/synth.tcl > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH)/synth.log

# layout stages
# $(call stage,NUMBER_NAME,SCRIPT,INPUT,MORE_FILES)
# checks through placement, with laypnr's own warnings for constraints that match nothing
CHECK_HOOK := tools/layout_checks.tcl
STAGE_CHECKS := flow/check_place.tcl $(CHECK_HOOK)
LAYOUT_ENV = ALIC_SDC=constraints/alic_flow.sdc ALIC_THREADS=$(THREADS) ALIC_REPORTS=$(LAYOUT)/reports \
  ALIC_CHECK_HOOK=$(CHECK_HOOK)

define stage
$(eval $(call content,$(1),$(3) $(2) $(FLOW_SETTINGS) $(CONSTRAINTS) $(4)))
$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LAYOUT)/reports
	$(LAYOUT_ENV) ALIC_NETLIST=$(SYNTH)/alic.v ALIC_IN=$(3) ALIC_OUT=$(LAYOUT)/$(1) \
	  $(LAYPNR) -log $(LAYOUT)/$(1).log $(2) > /dev/null || { tail -20 $(LAYOUT)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(SYNTH)/alic.v,flow/scan_swap.tcl scripts/outline.py $(STAGE_CHECKS)))
$(eval $(call stage,2_pdn,flow/pdn.tcl,$(LAYOUT)/1_floorplan.odb,$(STAGE_CHECKS)))
$(eval $(call stage,3_place,flow/place.tcl,$(LAYOUT)/2_pdn.odb,flow/scan_stitch.tcl $(STAGE_CHECKS)))
$(eval $(call stage,4_cts,flow/cts.tcl,$(LAYOUT)/3_place.odb))
$(eval $(call stage,5_route,flow/route.tcl,$(LAYOUT)/4_cts.odb))
$(eval $(call stage,6_final,flow/finish.tcl,$(LAYOUT)/5_route.odb))
$(eval $(call stage,7_eco,flow/eco.tcl,$(LAYOUT)/6_final.odb))

$(LAYOUT)/%.def: $(LAYOUT)/%.odb
	@test -f $@

$(LAYOUT)/%.gds: $(LAYOUT)/%.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(LAYOUT)/$*.def $@

# stitched netlist of the placed design, for the scan shift simulation
$(LAYOUT)/3_place.v: $(LAYOUT)/3_place.odb tools/netlist.tcl
	ALIC_IN=$< ALIC_OUT=$@ $(LAYPNR) -log $(LAYOUT)/3_place.netlist.log tools/netlist.tcl > /dev/null \
	  || { tail -20 $(LAYOUT)/3_place.netlist.log; exit 1; }

# equivalence
# The checker refuses paths through links and inputs in its own folder, so each job runs in the real build
# folder with its inputs one level below. The scan ports are taken off both sides and scan_en is held low.
EQ_ROOT := $(shell realpath -m $(BUILD))/eqcheck
comma := ,
space := $(subst ,, )
EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))
EQ_IGNORED = 'TAPCELL*', 'FILLER*', 'DECAP*'

define equivalence
$(BUILD)/eqcheck/$(1)/report.json: $(2) $(SYNTH)/alic.v tools/eqcheck/alic.yaml.in tools/eqcheck/drop_ports.py
	rm -rf $(EQ_ROOT)/$(1)
	mkdir -p $(EQ_ROOT)/$(1)/in
	$(GATESYN) ref --top alic $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_ROOT)/$(1)/in/findings.txt -o $(EQ_ROOT)/$(1)/in/alic_ref.v -f $(RTL_LIST) \
	  > $(EQ_ROOT)/$(1)/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $(2) $(EQ_ROOT)/$(1)/in/alic_net.v alic scan_out
	cp -r $(SYNTH)/stages $(EQ_ROOT)/$(1)/in/stages
	sed -e "s#@LIBERTY@#$(EQ_LIBS)#" -e "s/@IGNORED@/$(EQ_IGNORED)/" \
	  -e "s/@THREADS@/$(THREADS)/" tools/eqcheck/alic.yaml.in > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep Verdict $(EQ_ROOT)/$(1)/run.log
endef

$(eval $(call equivalence,synth,$(SYNTH)/alic.v))
$(eval $(call equivalence,place,$(LAYOUT)/3_place.v))

# sign-off runs
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
# --release and --record for a release run
SIGNOFF_FLAGS ?=

signoff-early-synth: $(SYNTH)/alic.v
	$(SIGNOFF) --early $< --out $(BUILD)/signoff/alic.early-synth

signoff-early-place: $(LAYOUT)/3_place.def
	$(SIGNOFF) --early $< --out $(BUILD)/signoff/alic.early

signoff-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/alic.bench

signoff-full: $(FINAL).gds $(FINAL).def $(SYNTH)/alic.v
	$(SIGNOFF) $(SIGNOFF_FLAGS)

# hand-off views
MODES := func shift capture
CORNERS := SS TT FF
# sign-off judges setup and hold at the slow and the fast corner
READ_BACK_CORNERS := SS FF
VIEW_ENV = ALIC_IN=$(FINAL).odb ALIC_SPEF=$(VIEWS)/alic.spef ALIC_THREADS=$(THREADS)
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
TIMER := sta -no_splash -exit

# laypnr's own extraction gives a tenth more wire capacitance than sign-off's and no via resistance, so the
# SPEF comes from OpenROAD's extraction of the DEF, which sign-off runs. The kit has one set of rules, so
# one file serves every corner.
$(VIEWS)/alic.spef: $(FINAL).def scripts/extract_parasitics.tcl
	@mkdir -p $(VIEWS)
	ALIC_DEF=$(FINAL).def ALIC_SPEF=$@ ALIC_THREADS=$(THREADS) \
	  $(OPENROAD) -log $(VIEWS)/alic.spef.log scripts/extract_parasitics.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/alic.spef.log; exit 1; }

# The timing models are written one corner a session, from a copy of the constraints without driving cells,
# because the model would count the driver into every arc.
UNDRIVEN := $(VIEWS)/undriven

$(UNDRIVEN)/constraints/alic_func.sdc: $(CONSTRAINTS)
	@mkdir -p $(UNDRIVEN)/constraints
	for file in $(CONSTRAINTS); do \
	  sed -e '/^[[:space:]]*set_driving_cell/d' -e 's#constraints/#$(UNDRIVEN)/constraints/#g' $$file > $(UNDRIVEN)/$$file; \
	done

$(VIEWS)/alic_%.lib: $(FINAL).odb $(VIEWS)/alic.spef tools/views.tcl $(UNDRIVEN)/constraints/alic_func.sdc
	$(VIEW_ENV) ALIC_CORNER=$* ALIC_SDC=$(UNDRIVEN)/constraints/alic_func.sdc ALIC_OUT=$@ \
	  $(LAYPNR) -log $(VIEWS)/alic_$*.lib.log tools/views.tcl > /dev/null || { tail -20 $(VIEWS)/alic_$*.lib.log; exit 1; }

$(VIEWS)/alic.lef: $(FINAL).odb tools/abstract.tcl
	@mkdir -p $(VIEWS)
	ALIC_IN=$(FINAL).odb ALIC_OUT=$@ $(LAYPNR) -log $(VIEWS)/alic.lef.log tools/abstract.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/alic.lef.log; exit 1; }

# OpenSTA passes no rising clock edge through an ICG cell whose enable is held high, by the when condition
# of its clock arc, so its sessions read copies of the sequential libraries without that condition.
LIBRARY_COPIES := $(VIEWS)/liberty
SEQUENTIAL_COPIES := $(foreach vt,R L SL,$(foreach corner,$(CORNERS),$(LIBRARY_COPIES)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
VIEW_TIMER_ENV = ALIC_LIBRARY_COPIES=$(LIBRARY_COPIES) ALIC_NETLIST=$(VIEWS)/alic.v ALIC_SPEF=$(VIEWS)/alic.spef

$(LIBRARY_COPIES)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(LIBRARY_COPIES)
	awk '{ if (previous ~ /timing_type : combinational/ && $$0 ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/) sub(/when : .*/, ""); \
	  print; previous = $$0 }' $< > $@

# The constraints are written flat at SS. Each clock's port delays then count from the one register whose
# early and late arrival at SS and at FF lie closest to those of the register that sign-off takes at each
# corner, nearest the mean arrival.
$(VIEWS)/work/alic_%.sdc: $(FINAL).odb $(VIEWS)/alic.spef tools/constraints.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)/work
	$(VIEW_ENV) ALIC_MODE=$* ALIC_OUT=$@ $(LAYPNR) -log $@.log tools/constraints.tcl > /dev/null \
	  || { tail -20 $@.log; exit 1; }

define arrivals
$(VIEWS)/work/arrivals_$(1)_$(2).tsv: $(VIEWS)/work/alic_$(1).sdc $(VIEWS)/alic.v $(VIEWS)/alic.spef scripts/time_views.tcl $(SEQUENTIAL_COPIES)
	$(VIEW_TIMER_ENV) ALIC_CORNER=$(2) ALIC_SDC=$$< ALIC_ARRIVALS=$$@ $(TIMER) scripts/time_views.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(READ_BACK_CORNERS),$(eval $(call arrivals,$(mode),$(corner)))))

$(VIEWS)/alic_%.sdc: $(VIEWS)/work/alic_%.sdc $(VIEWS)/work/arrivals_%_SS.tsv $(VIEWS)/work/arrivals_%_FF.tsv scripts/reference_pins.py
	python3 scripts/reference_pins.py $< $@ --arrivals SS=$(word 2,$^) FF=$(word 3,$^)

# view checks
# Each mode's constraints are read back with the netlist and SPEF, and the timing model is timed under a top
# that holds the block as one cell, with the port budgets counted from the reference arrivals read back.
VIEW_CHECKS := $(VIEWS)/check
BUDGETED_PORTS := rx_* tx_* out_* ring_*
FLAT_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(READ_BACK_CORNERS),$(VIEW_CHECKS)/flat_$(mode)_$(corner).txt)) \
  $(VIEW_CHECKS)/flat_func_TT.txt
MODEL_REPORTS := $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/model_$(corner).txt)

define flat_report
$(VIEW_CHECKS)/flat_$(1)_$(2).txt: $(VIEWS)/alic_$(1).sdc $(VIEWS)/alic.v $(VIEWS)/alic.spef scripts/time_views.tcl $(SEQUENTIAL_COPIES)
	@mkdir -p $(VIEW_CHECKS)
	$(VIEW_TIMER_ENV) ALIC_CORNER=$(2) ALIC_SDC=$$< ALIC_REPORT=$$@ ALIC_PORTS='$(if $(filter func,$(1)),$(BUDGETED_PORTS))' \
	  $(TIMER) scripts/time_views.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call flat_report,$(mode),$(corner)))))

$(VIEW_CHECKS)/wrapper.v: $(VIEWS)/alic.v $(VIEWS)/alic_func.sdc $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/flat_func_$(corner).txt) \
    scripts/check_views.py
	python3 scripts/check_views.py wrapper --netlist $(VIEWS)/alic.v --sdc-func $(VIEWS)/alic_func.sdc --out $(VIEW_CHECKS) \
	  --flat $(foreach corner,$(CORNERS),$(corner)=$(VIEW_CHECKS)/flat_func_$(corner).txt)

$(VIEW_CHECKS)/model_%.txt: $(VIEWS)/alic_%.lib $(VIEW_CHECKS)/wrapper.v scripts/time_views.tcl $(SEQUENTIAL_COPIES)
	ALIC_LIBRARY_COPIES=$(LIBRARY_COPIES) ALIC_CORNER=$* ALIC_MODEL=$< ALIC_TOP=alic_wrapper ALIC_NETLIST=$(VIEW_CHECKS)/wrapper.v \
	  ALIC_SDC=$(VIEW_CHECKS)/wrapper_$*.sdc ALIC_REPORT=$@ ALIC_PORTS='$(BUDGETED_PORTS)' \
	  $(TIMER) scripts/time_views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# clock insertion and skew behind each OCC, on the routed design
CLOCK_CHECKS := $(foreach mode,func capture,$(foreach corner,ss ff,clock-$(mode)-$(corner)))

.PHONY: $(CLOCK_CHECKS)
$(CLOCK_CHECKS): clock-%: $(FINAL).odb
	@mkdir -p $(LAYOUT)/reports
	ALIC_MODE=$(word 1,$(subst -, ,$*)) ALIC_CORNER=$(word 2,$(subst -, ,$*)) ALIC_SDC=constraints/alic_$(word 1,$(subst -, ,$*)).sdc \
	  ALIC_IN=$(FINAL).odb ALIC_SPEF=$(FINAL).spef ALIC_REPORTS=$(LAYOUT)/reports \
	  $(LAYPNR) -log $(LAYOUT)/reports/clock_tree_$*.log scripts/clock_tree_report.tcl > /dev/null; \
	status=$$?; sed -n '/^clk_[a-z]* /,/left out/p' $(LAYOUT)/reports/clock_tree_$*.log; exit $$status

.PHONY: eqcheck-synth eqcheck-place signoff-early-synth signoff-early-place signoff-bench signoff-full
eqcheck-synth: $(BUILD)/eqcheck/synth/report.json
eqcheck-place: $(BUILD)/eqcheck/place/report.json
