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
# Release 1.0 is the database of the ECO stage, and release 1.1 is ECO 1 laid into it. RELEASE chooses the
# database that is signed off and handed over, with its sign-off configuration and its sources.
RELEASE ?= 1.1
ifeq ($(filter 1.0 1.1,$(RELEASE)),)
$(error RELEASE is 1.0 or 1.1)
endif
RELEASED := $(LAYOUT)/7_eco
FINAL_1.0 := $(RELEASED)
FINAL_1.1 := $(BUILD)/eco1/layout/8_eco1
FINAL = $(FINAL_$(RELEASE))
SOURCES_1.0 := design.json
SOURCES_1.1 := $(BUILD)/eco1/src/design.json
RELEASE_SOURCES = $(SOURCES_$(RELEASE))
RTL_DIR_1.0 := rtl
RTL_DIR_1.1 := $(BUILD)/eco1/src/rtl
RTL_DIR = $(RTL_DIR_$(RELEASE))
RELEASE_LIST_1.0 := rtl/alic.f
RELEASE_LIST_1.1 := $(BUILD)/eco1/src/alic.f
RELEASE_LIST = $(RELEASE_LIST_$(RELEASE))
NETLIST_1.0 := $(SYNTH)/alic.v
NETLIST_1.1 := $(BUILD)/eco1/synth/alic.v
RELEASE_NETLIST = $(NETLIST_$(RELEASE))
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG_1.0 := signoff/alic.toml
SIGNOFF_CONFIG_1.1 := signoff/alic_eco1.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(RELEASE))
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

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
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
# the stages up to placement are release 1.0's flow, so their early runs take its configuration
EARLY := signoff run $(SIGNOFF_CONFIG_1.0) -j $(THREADS) --early
# --release and --record for a release run
SIGNOFF_FLAGS ?=

signoff-early-synth: $(SYNTH)/alic.v
	$(EARLY) $< --out $(BUILD)/signoff/alic.early-synth

signoff-early-place: $(LAYOUT)/3_place.def
	$(EARLY) $< --out $(BUILD)/signoff/alic.early

signoff-bench: $(RELEASE_SOURCES)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(SIGNOFF_NAME).bench

signoff-full: $(FINAL).gds $(FINAL).def $(SYNTH)/alic.v $(RELEASE_SOURCES) $(RELEASE_NETLIST)
	$(SIGNOFF) $(SIGNOFF_FLAGS)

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
