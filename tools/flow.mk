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
# Release 1.0 is the database of the ECO stage, and release 1.1 is ECO 1 laid into it. Release 1.2 is a new
# layout of release 1.1's RTL with the memory clock gates, by the same flow in a folder of its own. The base of
# release 1.3 (1.3-base) is release 1.2's RTL with the revision cells, laid out with the spare pool, and release
# 1.3 is ECO 2 on it. Release 1.4, the 1.1 GHz speed grade, is release 1.3's RTL with the grade's patches, laid
# out anew with the spare pool against the grade's constraints. Release 1.5, the compact outline, is release 1.3's
# RTL with its own revision, laid out anew with the spare pool in a smaller outline. Release 1.6 merges the two
# weight memories, and release 1.7 is release 1.6 with the port repairs, laid out anew. RELEASE chooses the database
# that is signed off and handed over, with its sign-off configuration and its sources.
RELEASE ?= 1.7
ifeq ($(filter 1.0 1.1 1.2 1.3-base 1.3 1.4 1.5 1.6 1.7,$(RELEASE)),)
$(error RELEASE is 1.0, 1.1, 1.2, 1.3-base, 1.3, 1.4, 1.5, 1.6 or 1.7)
endif
LP := $(BUILD)/lp
LP_LAYOUT := $(LP)/layout
SPARES_LAYOUT := $(BUILD)/spares/layout
ECO2 := $(BUILD)/eco2
FAST := $(BUILD)/fast
FAST_LAYOUT := $(FAST)/layout
COMPACT := $(BUILD)/compact
COMPACT_LAYOUT := $(COMPACT)/layout
WMEM := $(BUILD)/wmem
WMEM_LAYOUT := $(WMEM)/layout
REPAIR := $(BUILD)/repair
REPAIR_LAYOUT := $(REPAIR)/layout
RELEASED := $(LAYOUT)/7_eco
FINAL_1.0 := $(RELEASED)
FINAL_1.1 := $(BUILD)/eco1/layout/8_eco1
FINAL_1.2 := $(LP_LAYOUT)/7_eco
FINAL_1.3-base := $(SPARES_LAYOUT)/7_eco
FINAL_1.3 := $(ECO2)/layout/8_eco2
FINAL_1.4 := $(FAST_LAYOUT)/7_eco
FINAL_1.5 := $(COMPACT_LAYOUT)/7_eco
FINAL_1.6 := $(WMEM_LAYOUT)/7_eco
FINAL_1.7 := $(REPAIR_LAYOUT)/7_eco
FINAL = $(FINAL_$(RELEASE))
SOURCES_1.0 := design.json
SOURCES_1.1 := $(BUILD)/eco1/src/design.json
SOURCES_1.2 := $(LP)/src/design.json
SOURCES_1.3-base := $(BUILD)/spares/src/design.json
SOURCES_1.3 := $(ECO2)/src/design.json
SOURCES_1.4 := $(FAST)/src/design.json
SOURCES_1.5 := $(COMPACT)/src/design.json
SOURCES_1.6 := $(WMEM)/src/design.json
SOURCES_1.7 := $(REPAIR)/src/design.json
RELEASE_SOURCES = $(SOURCES_$(RELEASE))
RTL_DIR_1.0 := rtl
RTL_DIR_1.1 := $(BUILD)/eco1/src/rtl
RTL_DIR_1.2 := $(LP)/src/rtl
RTL_DIR_1.3-base := $(BUILD)/spares/src/rtl
RTL_DIR_1.3 := $(ECO2)/src/rtl
RTL_DIR_1.4 := $(FAST)/src/rtl
RTL_DIR_1.5 := $(COMPACT)/src/rtl
RTL_DIR_1.6 := $(WMEM)/src/rtl
RTL_DIR_1.7 := $(REPAIR)/src/rtl
RTL_DIR = $(RTL_DIR_$(RELEASE))
RELEASE_LIST_1.0 := rtl/alic.f
RELEASE_LIST_1.1 := $(BUILD)/eco1/src/alic.f
RELEASE_LIST_1.2 := $(LP)/src/alic.f
RELEASE_LIST_1.3-base := $(BUILD)/spares/src/alic.f
RELEASE_LIST_1.3 := $(ECO2)/src/alic.f
RELEASE_LIST_1.4 := $(FAST)/src/alic.f
RELEASE_LIST_1.5 := $(COMPACT)/src/alic.f
RELEASE_LIST_1.6 := $(WMEM)/src/alic.f
RELEASE_LIST_1.7 := $(REPAIR)/src/alic.f
RELEASE_LIST = $(RELEASE_LIST_$(RELEASE))
NETLIST_1.0 := $(SYNTH)/alic.v
NETLIST_1.1 := $(BUILD)/eco1/synth/alic.v
NETLIST_1.2 := $(LP)/synth/alic.v
NETLIST_1.3-base := $(BUILD)/spares/synth/alic.v
NETLIST_1.3 := $(ECO2)/synth/alic.v
NETLIST_1.4 := $(FAST)/synth/alic.v
NETLIST_1.5 := $(COMPACT)/synth/alic.v
NETLIST_1.6 := $(WMEM)/synth/alic.v
NETLIST_1.7 := $(REPAIR)/synth/alic.v
RELEASE_NETLIST = $(NETLIST_$(RELEASE))
# the layout flow that made each release's database, with the netlist and file list it started from
FLOW_LAYOUT_1.0 := $(LAYOUT)
FLOW_LAYOUT_1.1 := $(LAYOUT)
FLOW_LAYOUT_1.2 := $(LP_LAYOUT)
FLOW_LAYOUT_1.3-base := $(SPARES_LAYOUT)
FLOW_LAYOUT_1.3 := $(SPARES_LAYOUT)
FLOW_LAYOUT_1.4 := $(FAST_LAYOUT)
FLOW_LAYOUT_1.5 := $(COMPACT_LAYOUT)
FLOW_LAYOUT_1.6 := $(WMEM_LAYOUT)
FLOW_LAYOUT_1.7 := $(REPAIR_LAYOUT)
FLOW_LAYOUT = $(FLOW_LAYOUT_$(RELEASE))
FLOW_SYNTH_1.0 := $(SYNTH)
FLOW_SYNTH_1.1 := $(SYNTH)
FLOW_SYNTH_1.2 := $(LP)/synth
FLOW_SYNTH_1.3-base := $(BUILD)/spares/synth
FLOW_SYNTH_1.3 := $(BUILD)/spares/synth
FLOW_SYNTH_1.4 := $(FAST)/synth
FLOW_SYNTH_1.5 := $(COMPACT)/synth
FLOW_SYNTH_1.6 := $(WMEM)/synth
FLOW_SYNTH_1.7 := $(REPAIR)/synth
FLOW_SYNTH = $(FLOW_SYNTH_$(RELEASE))
FLOW_LIST_1.0 := rtl/alic.f
FLOW_LIST_1.1 := rtl/alic.f
FLOW_LIST_1.2 := $(RELEASE_LIST_1.2)
FLOW_LIST_1.3-base := $(RELEASE_LIST_1.3-base)
FLOW_LIST_1.3 := $(RELEASE_LIST_1.3-base)
FLOW_LIST_1.4 := $(RELEASE_LIST_1.4)
FLOW_LIST_1.5 := $(RELEASE_LIST_1.5)
FLOW_LIST_1.6 := $(RELEASE_LIST_1.6)
FLOW_LIST_1.7 := $(RELEASE_LIST_1.7)
FLOW_LIST = $(FLOW_LIST_$(RELEASE))
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG_1.0 := signoff/alic.toml
SIGNOFF_CONFIG_1.1 := signoff/alic_eco1.toml
SIGNOFF_CONFIG_1.2 := signoff/alic_lp.toml
SIGNOFF_CONFIG_1.3-base := signoff/alic_spares.toml
SIGNOFF_CONFIG_1.3 := signoff/alic_eco2.toml
SIGNOFF_CONFIG_1.4 := signoff/alic_fast.toml
SIGNOFF_CONFIG_1.5 := signoff/alic_compact.toml
SIGNOFF_CONFIG_1.6 := signoff/alic_wmem.toml
SIGNOFF_CONFIG_1.7 := signoff/alic_repair.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(RELEASE))
# the constraints of each mode, by grade
SDC_DIR_1.4 := constraints/fast
SDC_DIR = $(or $(SDC_DIR_$(RELEASE)),constraints)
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
# $(call synthesis,FOLDER,FILE_LIST,STAMP,MORE_PREREQUISITES,VARIANT_ENV)
define synthesis
$(1)/alic.v: $(STAMPS)/$(3).sum $(4)
	@mkdir -p $(1)
	rm -rf $(1)/stages
	$(5) ALIC_FILELIST=$(2) ALIC_SYNTH_DIR=$(1) ALIC_THREADS=$$(THREADS) \
	  $$(GATESYN) --run-record $(1)/record.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

$(eval $(call content,synth,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call synthesis,$(SYNTH),$(RTL_LIST),synth))

# layout stages
# $(call stage,NUMBER_NAME,SCRIPT,INPUT,MORE_FILES)
# checks through placement, with laypnr's own warnings for constraints that match nothing
CHECK_HOOK := tools/layout_checks.tcl
STAGE_CHECKS := flow/check_place.tcl $(CHECK_HOOK)
LAYOUT_ENV = ALIC_SDC=constraints/alic_flow.sdc ALIC_THREADS=$(THREADS) ALIC_CHECK_HOOK=$(CHECK_HOOK)

# $(call stage,FOLDER,NETLIST,STAMP_PREFIX,NUMBER_NAME,SCRIPT,INPUT,MORE_FILES,VARIANT_ENV)
define stage
$(eval $(call content,$(3)$(4),$(6) $(5) $(FLOW_SETTINGS) $(CONSTRAINTS) $(7)))
$(1)/$(4).odb: $(STAMPS)/$(3)$(4).sum
	@mkdir -p $(1)/reports
	$(LAYOUT_ENV) $(8) ALIC_REPORTS=$(1)/reports ALIC_NETLIST=$(2) ALIC_IN=$(6) ALIC_OUT=$(1)/$(4) \
	  $(LAYPNR) -log $(1)/$(4).log $(5) > /dev/null || { tail -20 $(1)/$(4).log; exit 1; }
endef

# $(call flow,FOLDER,NETLIST,STAMP_PREFIX,VARIANT_ENV,VARIANT_PLACE_FILES,VARIANT_FILES): every stage of the
# release flow, from a netlist to the ECO stage
define flow
$(call stage,$(1),$(2),$(3),1_floorplan,flow/floorplan.tcl,$(2),flow/scan_swap.tcl scripts/outline.py $(STAGE_CHECKS) $(6),$(4))
$(call stage,$(1),$(2),$(3),2_pdn,flow/pdn.tcl,$(1)/1_floorplan.odb,$(STAGE_CHECKS) $(6),$(4))
$(call stage,$(1),$(2),$(3),3_place,flow/place.tcl,$(1)/2_pdn.odb,flow/scan_stitch.tcl $(STAGE_CHECKS) $(5) $(6),$(4))
$(call stage,$(1),$(2),$(3),4_cts,flow/cts.tcl,$(1)/3_place.odb,$(6),$(4))
$(call stage,$(1),$(2),$(3),5_route,flow/route.tcl,$(1)/4_cts.odb,$(6),$(4))
$(call stage,$(1),$(2),$(3),6_final,flow/finish.tcl,$(1)/5_route.odb,$(6),$(4))
$(call stage,$(1),$(2),$(3),7_eco,flow/eco.tcl,$(1)/6_final.odb,$(6),$(4))

$(1)/%.def: $(1)/%.odb
	@test -f $$@

$(1)/%.gds: $(1)/%.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(1)/$$*.def $$@

# stitched netlist of the placed design, for the scan shift simulation
$(1)/3_place.v: $(1)/3_place.odb tools/netlist.tcl
	ALIC_IN=$$< ALIC_OUT=$$@ $$(LAYPNR) -log $(1)/3_place.netlist.log tools/netlist.tcl > /dev/null \
	  || { tail -20 $(1)/3_place.netlist.log; exit 1; }
endef

$(eval $(call flow,$(LAYOUT),$(SYNTH)/alic.v,))

# equivalence
# The checker refuses paths through links and inputs in its own folder, so each job runs in the real build
# folder with its inputs one level below. The scan ports are taken off both sides and scan_en is held low.
EQ_ROOT := $(shell realpath -m $(BUILD))/eqcheck
comma := ,
space := $(subst ,, )
EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))
EQ_IGNORED = 'TAPCELL*', 'FILLER*', 'DECAP*'

# $(call equivalence,JOB,NETLIST,SYNTHESIS_FOLDER,RTL_FILE_LIST)
define equivalence
$(BUILD)/eqcheck/$(1)/report.json: $(2) $(3)/alic.v $(4) tools/eqcheck/alic.yaml.in tools/eqcheck/drop_ports.py
	rm -rf $(EQ_ROOT)/$(1)
	mkdir -p $(EQ_ROOT)/$(1)/in
	$(GATESYN) ref --top alic $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_ROOT)/$(1)/in/findings.txt -o $(EQ_ROOT)/$(1)/in/alic_ref.v -f $(4) \
	  > $(EQ_ROOT)/$(1)/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $(2) $(EQ_ROOT)/$(1)/in/alic_net.v alic scan_out
	cp -r $(3)/stages $(EQ_ROOT)/$(1)/in/stages
	sed -e "s#@LIBERTY@#$(EQ_LIBS)#" -e "s/@IGNORED@/$(EQ_IGNORED)/" \
	  -e "s/@THREADS@/$(THREADS)/" tools/eqcheck/alic.yaml.in > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep Verdict $(EQ_ROOT)/$(1)/run.log
endef

$(eval $(call equivalence,synth,$(SYNTH)/alic.v,$(SYNTH),$(RTL_LIST)))
$(eval $(call equivalence,place,$(LAYOUT)/3_place.v,$(SYNTH),$(RTL_LIST)))
$(eval $(call equivalence,lp-synth,$(NETLIST_1.2),$(LP)/synth,$(RELEASE_LIST_1.2)))
$(eval $(call equivalence,lp-place,$(LP_LAYOUT)/3_place.v,$(LP)/synth,$(RELEASE_LIST_1.2)))
$(eval $(call equivalence,spares-synth,$(NETLIST_1.3-base),$(BUILD)/spares/synth,$(RELEASE_LIST_1.3-base)))
$(eval $(call equivalence,spares-place,$(SPARES_LAYOUT)/3_place.v,$(BUILD)/spares/synth,$(RELEASE_LIST_1.3-base)))
$(eval $(call equivalence,fast-synth,$(NETLIST_1.4),$(FAST)/synth,$(RELEASE_LIST_1.4)))
$(eval $(call equivalence,fast-place,$(FAST_LAYOUT)/3_place.v,$(FAST)/synth,$(RELEASE_LIST_1.4)))
$(eval $(call equivalence,compact-synth,$(NETLIST_1.5),$(COMPACT)/synth,$(RELEASE_LIST_1.5)))
$(eval $(call equivalence,compact-place,$(COMPACT_LAYOUT)/3_place.v,$(COMPACT)/synth,$(RELEASE_LIST_1.5)))
$(eval $(call equivalence,wmem-synth,$(NETLIST_1.6),$(WMEM)/synth,$(RELEASE_LIST_1.6)))
$(eval $(call equivalence,wmem-place,$(WMEM_LAYOUT)/3_place.v,$(WMEM)/synth,$(RELEASE_LIST_1.6)))
$(eval $(call equivalence,repair-synth,$(NETLIST_1.7),$(REPAIR)/synth,$(RELEASE_LIST_1.7)))
$(eval $(call equivalence,repair-place,$(REPAIR_LAYOUT)/3_place.v,$(REPAIR)/synth,$(RELEASE_LIST_1.7)))
EQ_JOB_1.0 :=
EQ_JOB_1.1 :=
EQ_JOB_1.2 := lp-
EQ_JOB_1.3-base := spares-
EQ_JOB_1.3 := spares-
EQ_JOB_1.4 := fast-
EQ_JOB_1.5 := compact-
EQ_JOB_1.6 := wmem-
EQ_JOB_1.7 := repair-
EQ_JOB = $(EQ_JOB_$(RELEASE))

# sign-off runs
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
# the stages up to placement of release 1.1 are release 1.0's flow, so their early runs take its configuration
EARLY_CONFIG_1.0 := $(SIGNOFF_CONFIG_1.0)
EARLY_CONFIG_1.1 := $(SIGNOFF_CONFIG_1.0)
EARLY_CONFIG_1.2 := $(SIGNOFF_CONFIG_1.2)
EARLY_CONFIG_1.3-base := $(SIGNOFF_CONFIG_1.3-base)
EARLY_CONFIG_1.3 := $(SIGNOFF_CONFIG_1.3-base)
EARLY_CONFIG_1.4 := $(SIGNOFF_CONFIG_1.4)
EARLY_CONFIG_1.5 := $(SIGNOFF_CONFIG_1.5)
EARLY_CONFIG_1.6 := $(SIGNOFF_CONFIG_1.6)
EARLY_CONFIG_1.7 := $(SIGNOFF_CONFIG_1.7)
EARLY = signoff run $(EARLY_CONFIG_$(RELEASE)) -j $(THREADS) --early
EARLY_NAME = $(basename $(notdir $(EARLY_CONFIG_$(RELEASE))))
# --release and --record for a release run
SIGNOFF_FLAGS ?=

signoff-early-synth: $(FLOW_SYNTH)/alic.v
	$(EARLY) $< --out $(BUILD)/signoff/$(EARLY_NAME).early-synth

signoff-early-place: $(FLOW_LAYOUT)/3_place.def
	$(EARLY) $< --out $(BUILD)/signoff/$(EARLY_NAME).early

signoff-bench: $(RELEASE_SOURCES)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(SIGNOFF_NAME).bench

signoff-full: $(FINAL).gds $(FINAL).def $(FLOW_SYNTH)/alic.v $(RELEASE_SOURCES) $(RELEASE_NETLIST)
	$(SIGNOFF) $(SIGNOFF_FLAGS)

# clock insertion and skew behind each OCC, on the routed design
CLOCK_CHECKS := $(foreach mode,func capture,$(foreach corner,ss ff,clock-$(mode)-$(corner)))

.PHONY: $(CLOCK_CHECKS)
$(CLOCK_CHECKS): clock-%: $(FINAL).odb
	@mkdir -p $(FLOW_LAYOUT)/reports
	ALIC_MODE=$(word 1,$(subst -, ,$*)) ALIC_CORNER=$(word 2,$(subst -, ,$*)) ALIC_SDC=$(SDC_DIR)/alic_$(word 1,$(subst -, ,$*)).sdc \
	  ALIC_IN=$(FINAL).odb ALIC_SPEF=$(FINAL).spef ALIC_REPORTS=$(FLOW_LAYOUT)/reports \
	  $(LAYPNR) -log $(FLOW_LAYOUT)/reports/clock_tree_$*.log scripts/clock_tree_report.tcl > /dev/null; \
	status=$$?; sed -n '/^clk_[a-z]* /,/left out/p' $(FLOW_LAYOUT)/reports/clock_tree_$*.log; exit $$status

.PHONY: eqcheck-synth eqcheck-place signoff-early-synth signoff-early-place signoff-bench signoff-full
eqcheck-synth: $(BUILD)/eqcheck/$(EQ_JOB)synth/report.json
eqcheck-place: $(BUILD)/eqcheck/$(EQ_JOB)place/report.json

# failing setup endpoints by unit and stage at SS in func, at any stage of the release's flow: ideal clocks at
# placement, propagated after the tree, extracted wires on the final database
ENDPOINT_STAGE ?= 3_place
# count endpoints under this slack, in ps
ENDPOINT_MARGIN ?= 0
ENDPOINT_MODE_3_place :=
ENDPOINT_MODE_7_eco := ALIC_SPEF=$(FLOW_LAYOUT)/7_eco.spef
ENDPOINT_MODE = $(if $(filter 1_% 2_% 3_%,$(ENDPOINT_STAGE)),,$(or $(ENDPOINT_MODE_$(ENDPOINT_STAGE)),ALIC_PROPAGATED=1))

.PHONY: endpoints
endpoints: $(FLOW_LAYOUT)/$(ENDPOINT_STAGE).odb
	@mkdir -p $(FLOW_LAYOUT)/reports
	$(ENDPOINT_MODE) ALIC_MARGIN=$(ENDPOINT_MARGIN) ALIC_IN=$< ALIC_SDC=$(SDC_DIR)/alic_func.sdc \
	  ALIC_OUT=$(FLOW_LAYOUT)/reports/endpoints_$(ENDPOINT_STAGE).txt \
	  $(LAYPNR) -log $(FLOW_LAYOUT)/reports/endpoints_$(ENDPOINT_STAGE).log scripts/endpoint_slacks.tcl > /dev/null \
	  || { tail -20 $(FLOW_LAYOUT)/reports/endpoints_$(ENDPOINT_STAGE).log; exit 1; }
	python3 scripts/endpoint_classes.py $(FLOW_LAYOUT)/reports/endpoints_$(ENDPOINT_STAGE).txt --unit ps \
	  --margin $(ENDPOINT_MARGIN)

# the weight read paths from each weight macro to the weight copies, and the hold buffers at its inputs, at any
# stage from the tree on
.PHONY: weight-paths
weight-paths: $(FLOW_LAYOUT)/$(ENDPOINT_STAGE).odb
	@mkdir -p $(FLOW_LAYOUT)/reports
	$(ENDPOINT_MODE) ALIC_IN=$< ALIC_SDC=$(SDC_DIR)/alic_func.sdc \
	  $(LAYPNR) -log $(FLOW_LAYOUT)/reports/weight_paths_$(ENDPOINT_STAGE).log scripts/weight_paths.tcl > /dev/null \
	  || { tail -20 $(FLOW_LAYOUT)/reports/weight_paths_$(ENDPOINT_STAGE).log; exit 1; }
	@grep '^weight read paths' $(FLOW_LAYOUT)/reports/weight_paths_$(ENDPOINT_STAGE).log
