.DEFAULT_GOAL := synth

include tools/flow.mk

SCAN_NETLIST := $(LAYOUT)/3_place.v
SCAN_DIR := $(BUILD)/scan
include tools/occ.mk
include tools/taps.mk
include tools/x_state.mk
include tools/scan.mk
include tools/faults.mk
include tools/size.mk
include tools/mutants.mk

.PHONY: synth floorplan pdn place cts route finish eco signoff ci test model
.PHONY: gds lef lib netlist spef sdc views-check views-check-lef power-sources
.PHONY: occ taps xstate scan clocks vt outline floorplan-check

# flow stages
synth: $(SYNTH)/alic.v
floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
place: $(LAYOUT)/3_place.odb
cts: $(LAYOUT)/4_cts.odb
route: $(LAYOUT)/5_route.odb
finish: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.gds
eco: $(FINAL).odb $(FINAL).gds

# hand-off views
gds: $(VIEWS)/alic.gds
lef: $(VIEWS)/alic.lef
lib: $(foreach corner,$(CORNERS),$(VIEWS)/alic_$(corner).lib)
netlist: $(VIEWS)/alic.v
spef: $(VIEWS)/alic.spef
sdc: $(foreach mode,$(MODES),$(VIEWS)/alic_$(mode).sdc)

$(VIEWS)/alic.gds: $(FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/alic.v: $(FINAL).odb
	@mkdir -p $(VIEWS)
	cp $(FINAL).v $@

# view checks, against the layout, the port budgets and the last whole sign-off run
SIGNOFF_RUN ?= $(BUILD)/signoff/alic
MEMORIES := fakeregfile_64x64 fakeram7_64x256 fakeram_256x64
CHECK_VIEWS = python3 scripts/check_views.py check --limits signoff/alic.limits.toml --signoff $(SIGNOFF_RUN) \
  --signoff-report $(SIGNOFF_RUN)/report.json --def $(FINAL).def --lef $(VIEWS)/alic.lef --netlist $(VIEWS)/alic.v \
  --spef $(VIEWS)/alic.spef --sdc-func $(VIEWS)/alic_func.sdc --macro-dir $(PLATFORM) --memories $(MEMORIES) \
  --memory-count 12 --liberty $(foreach corner,$(CORNERS),$(corner)=$(VIEWS)/alic_$(corner).lib) \
  --model $(foreach corner,$(CORNERS),$(corner)=$(VIEW_CHECKS)/model_$(corner).txt) \
  --sdc $(foreach mode,$(MODES),$(mode)=$(VIEWS)/alic_$(mode).sdc) \
  --flat $(foreach report,$(FLAT_REPORTS),$(patsubst flat_%.txt,%,$(notdir $(report)))=$(report))

views-check: lef lib netlist spef sdc $(FLAT_REPORTS) $(MODEL_REPORTS)
	$(CHECK_VIEWS)

views-check-lef: lef
	$(CHECK_VIEWS) --sections lef

# feed points of the SoC bump grid, committed for sign-off
power-sources: $(FINAL).def
	python3 scripts/power_sources.py $< signoff/alic.power.toml

# own checks
test:
	python3 -m pytest -q tests/model

model:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

occ: occ-sim

taps: taps-sim

xstate: x-state-sim

scan-sim: $(SCAN_NETLIST)
scan: scan-sim

clocks:
	$(MAKE) --no-print-directory -k $(CLOCK_CHECKS)

vt: $(FINAL).def
	python3 scripts/vt_share.py $< --limit 25

outline: $(SYNTH)/alic.v
	python3 scripts/outline.py $<

# critical paths of the last sign-off run, and layout pictures
.PHONY: paths pictures
SIGNOFF_RUN := $(BUILD)/signoff/alic
PICTURES := $(BUILD)/pictures

paths:
	python3 scripts/path_record.py $(SIGNOFF_RUN) --def $(FINAL).def --out $(BUILD)/records/paths.rst \
	  --threads $(THREADS)

pictures: $(FINAL).def
	@mkdir -p $(PICTURES)
	ALIC_DEF=$(FINAL).def ALIC_PICTURES=$(PICTURES) ALIC_THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $(PICTURES)/pictures.log 2>&1 \
	  || { tail -20 $(PICTURES)/pictures.log; exit 1; }
	@grep '^wrote ' $(PICTURES)/pictures.log

floorplan-check: $(LAYOUT)/3_place.def
	python3 scripts/check_floorplan.py $(LAYOUT)/3_place.def --floorplan $(LAYOUT)/1_floorplan.def

# Every check runs even after one has failed, and the target fails if any did. The whole sign-off run goes on
# beside the own checks, and the view checks read it, so they come last.
OWN_CHECKS := test model mutants floorplan-check occ taps xstate scan clocks vt

signoff: eco
	@failed=""; \
	$(MAKE) --no-print-directory signoff-full > $(BUILD)/signoff-full.out 2>&1 & full=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$full || failed="$$failed signoff-full"; \
	cat $(BUILD)/signoff-full.out; \
	$(MAKE) --no-print-directory views-check || failed="$$failed views-check"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

ci: test signoff-bench place eqcheck-place signoff-early-place floorplan-check
