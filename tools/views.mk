# hand-off views
# Every view is made from VIEW_DB (its .odb, .def and .v) and checked against the sign-off run in VIEW_SIGNOFF,
# so that another database can be handed off beside its own run.
VIEW_DB ?= $(FINAL)
VIEW_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
VIEWS ?= $(BUILD)/views
# the limits of the release's speed grade, which set every period, uncertainty, budget and bound that is checked
VIEW_LIMITS_1.4 := signoff/alic_fast.limits.toml
VIEW_LIMITS_1.5 := signoff/alic_compact.limits.toml
VIEW_LIMITS_1.6 := signoff/alic_wmem.limits.toml
VIEW_LIMITS_1.7 := signoff/alic_wmem.limits.toml
VIEW_LIMITS = $(or $(VIEW_LIMITS_$(RELEASE)),signoff/alic.limits.toml)
# the macros in the netlist view, 11 with the one weight memory from release 1.6
VIEW_MEMORY_COUNT_1.6 := 11
VIEW_MEMORY_COUNT_1.7 := 11
VIEW_MEMORY_COUNT = $(or $(VIEW_MEMORY_COUNT_$(RELEASE)),12)
# the grade's mode files source the shared environment, so both folders are copied
VIEW_CONSTRAINTS = $(sort $(CONSTRAINTS) $(wildcard $(SDC_DIR)/*.sdc))
MODES := func shift capture
CORNERS := SS TT FF
MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
VIEW_ENV = ALIC_IN=$(VIEW_DB).odb ALIC_SPEF=$(VIEWS)/alic.spef ALIC_THREADS=$(THREADS)
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
TIMER := sta -no_splash -exit

.PHONY: gds lef lib netlist spef sdc views-check views-check-lef views-check-typical

gds: $(VIEWS)/alic.gds
lef: $(VIEWS)/alic.lef
lib: $(foreach model,$(MODELS),$(VIEWS)/alic_$(model).lib)
netlist: $(VIEWS)/alic.v
spef: $(VIEWS)/alic.spef
sdc: $(foreach model,$(MODELS),$(VIEWS)/alic_$(model).sdc)

$(VIEWS)/alic.gds: $(VIEW_DB).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/alic.v: $(VIEW_DB).odb
	@mkdir -p $(VIEWS)
	cp $(VIEW_DB).v $@

# laypnr's own extraction gives a tenth more wire capacitance than sign-off's and no via resistance, so the
# SPEF comes from OpenROAD's extraction of the DEF, which sign-off runs. The kit has one set of rules, so
# one file serves every corner.
$(VIEWS)/alic.spef: $(VIEW_DB).def scripts/extract_parasitics.tcl
	@mkdir -p $(VIEWS)
	ALIC_DEF=$(VIEW_DB).def ALIC_SPEF=$@ ALIC_THREADS=$(THREADS) \
	  $(OPENROAD) -log $(VIEWS)/alic.spef.log scripts/extract_parasitics.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/alic.spef.log; exit 1; }

# The timing models are written one mode and corner a session, from a copy of that mode's constraints without
# driving cells, because the model would count the driver into every arc.
UNDRIVEN := $(VIEWS)/undriven

$(UNDRIVEN)/$(SDC_DIR)/alic_func.sdc: $(VIEW_CONSTRAINTS)
	@mkdir -p $(UNDRIVEN)/constraints $(UNDRIVEN)/$(SDC_DIR)
	for file in $(VIEW_CONSTRAINTS); do \
	  sed -e '/^[[:space:]]*set_driving_cell/d' -e 's#constraints/#$(UNDRIVEN)/constraints/#g' $$file > $(UNDRIVEN)/$$file; \
	done

define timing_model
$(VIEWS)/alic_$(1)_$(2).lib: $(VIEW_DB).odb $(VIEWS)/alic.spef tools/views.tcl $(UNDRIVEN)/$(SDC_DIR)/alic_func.sdc
	$(VIEW_ENV) ALIC_MODE=$(1) ALIC_CORNER=$(2) ALIC_SDC=$(UNDRIVEN)/$(SDC_DIR)/alic_$(1).sdc ALIC_OUT=$$@ \
	  $(LAYPNR) -log $$@.log tools/views.tcl > /dev/null || { tail -20 $$@.log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

$(VIEWS)/alic.lef: $(VIEW_DB).odb tools/abstract.tcl
	@mkdir -p $(VIEWS)
	ALIC_IN=$(VIEW_DB).odb ALIC_OUT=$@ $(LAYPNR) -log $(VIEWS)/alic.lef.log tools/abstract.tcl > /dev/null \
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

# The constraints are written flat at SS, then once for each corner, in which each clock's port delays count
# from the register that sign-off takes at that corner, nearest the mean arrival. One register for every
# corner came up to 1.1 ps off sign-off's at FF, since no register follows another's arrival from corner to
# corner, so each corner has a file of its own.
$(VIEWS)/work/alic_%.sdc: $(VIEW_DB).odb $(VIEWS)/alic.spef tools/constraints.tcl $(VIEW_CONSTRAINTS)
	@mkdir -p $(VIEWS)/work
	$(VIEW_ENV) ALIC_SDC=$(SDC_DIR)/alic_$*.sdc ALIC_OUT=$@ $(LAYPNR) -log $@.log tools/constraints.tcl > /dev/null \
	  || { tail -20 $@.log; exit 1; }

define arrivals
$(VIEWS)/work/arrivals_$(1)_$(2).tsv: $(VIEWS)/work/alic_$(1).sdc $(VIEWS)/alic.v $(VIEWS)/alic.spef scripts/time_views.tcl $(SEQUENTIAL_COPIES)
	$(VIEW_TIMER_ENV) ALIC_CORNER=$(2) ALIC_SDC=$$< ALIC_ARRIVALS=$$@ $(TIMER) scripts/time_views.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call arrivals,$(mode),$(corner)))))

define corner_constraints
$(VIEWS)/alic_$(1)_$(2).sdc: $(VIEWS)/work/alic_$(1).sdc $(VIEWS)/work/arrivals_$(1)_$(2).tsv scripts/reference_pins.py
	python3 scripts/reference_pins.py $$< $$@ --corner $(2) --arrivals $(VIEWS)/work/arrivals_$(1)_$(2).tsv
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call corner_constraints,$(mode),$(corner)))))

# view checks
# Each mode's constraints are read back with the netlist and SPEF at every corner. Each timing model is timed
# under a top that holds the block as one cell, with its mode's port budgets counted from the reference
# arrivals read back at the same corner.
VIEW_CHECKS := $(VIEWS)/check
MEMORIES := fakeregfile_64x64 fakeram7_64x256 fakeram_256x64
# ports with a budget in each mode, as the limits give them
BUDGETED_PORTS_func := rx_* tx_* out_* ring_*
BUDGETED_PORTS_shift := scan_in* scan_out* scan_en
BUDGETED_PORTS_capture := rx_* tx_* out_*
FLAT_REPORTS := $(foreach model,$(MODELS),$(VIEW_CHECKS)/flat_$(model).txt)
MODEL_REPORTS := $(foreach model,$(MODELS),$(VIEW_CHECKS)/model_$(model).txt)

define flat_report
$(VIEW_CHECKS)/flat_$(1)_$(2).txt: $(VIEWS)/alic_$(1)_$(2).sdc $(VIEWS)/alic.v $(VIEWS)/alic.spef scripts/time_views.tcl $(SEQUENTIAL_COPIES)
	@mkdir -p $(VIEW_CHECKS)
	$(VIEW_TIMER_ENV) ALIC_CORNER=$(2) ALIC_SDC=$$< ALIC_REPORT=$$@ ALIC_PORTS='$(BUDGETED_PORTS_$(1))' \
	  $(TIMER) scripts/time_views.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call flat_report,$(mode),$(corner)))))

$(VIEW_CHECKS)/wrapper.v: $(VIEWS)/alic.v scripts/check_views.py
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/check_views.py wrapper --netlist $(VIEWS)/alic.v --out $@

define model_report
$(VIEW_CHECKS)/budgets_$(1)_$(2).sdc: $(VIEWS)/alic.v $(VIEWS)/alic_$(1)_$(2).sdc $(VIEW_CHECKS)/flat_$(1)_$(2).txt \
    scripts/check_views.py $(VIEW_LIMITS)
	python3 scripts/check_views.py budgets --limits $(VIEW_LIMITS) --mode $(1) --netlist $(VIEWS)/alic.v --sdc-view $(VIEWS)/alic_$(1)_$(2).sdc \
	  --flat $(VIEW_CHECKS)/flat_$(1)_$(2).txt --out $$@

$(VIEW_CHECKS)/model_$(1)_$(2).txt: $(VIEWS)/alic_$(1)_$(2).lib $(VIEW_CHECKS)/wrapper.v $(VIEW_CHECKS)/budgets_$(1)_$(2).sdc \
    scripts/time_views.tcl $(SEQUENTIAL_COPIES)
	ALIC_LIBRARY_COPIES=$(LIBRARY_COPIES) ALIC_CORNER=$(2) ALIC_MODEL=$$< ALIC_TOP=alic_wrapper \
	  ALIC_NETLIST=$(VIEW_CHECKS)/wrapper.v ALIC_SDC=$(VIEW_CHECKS)/budgets_$(1)_$(2).sdc ALIC_REPORT=$$@ \
	  ALIC_PORTS='$(BUDGETED_PORTS_$(1))' $(TIMER) scripts/time_views.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call model_report,$(mode),$(corner)))))

CHECK_VIEWS = python3 scripts/check_views.py check --limits $(VIEW_LIMITS) --signoff $(VIEW_SIGNOFF) \
  --signoff-report $(VIEW_SIGNOFF)/report.json --def $(VIEW_DB).def --lef $(VIEWS)/alic.lef --netlist $(VIEWS)/alic.v \
  --spef $(VIEWS)/alic.spef --macro-dir $(PLATFORM) --memories $(MEMORIES) --memory-count $(VIEW_MEMORY_COUNT) \
  --liberty $(foreach model,$(MODELS),$(model)=$(VIEWS)/alic_$(model).lib) \
  --model $(foreach model,$(MODELS),$(model)=$(VIEW_CHECKS)/model_$(model).txt) \
  --sdc $(foreach model,$(MODELS),$(model)=$(VIEWS)/alic_$(model).sdc) \
  --flat $(foreach model,$(MODELS),$(model)=$(VIEW_CHECKS)/flat_$(model).txt)

views-check: lef lib netlist spef sdc $(FLAT_REPORTS) $(MODEL_REPORTS)
	$(CHECK_VIEWS)

views-check-lef: lef
	$(CHECK_VIEWS) --sections lef

# the Liberty items at TT, which compare the models with the flat read-back alone and need no sign-off run
views-check-typical: $(foreach mode,$(MODES),$(VIEW_CHECKS)/model_$(mode)_TT.txt)
	$(CHECK_VIEWS) --sections liberty --corners TT
