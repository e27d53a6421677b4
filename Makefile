.DEFAULT_GOAL := synth

include tools/flow.mk
include tools/eco.mk
include tools/lp.mk
include tools/spares.mk
include tools/eco2.mk
include tools/fast.mk
include tools/compact.mk
include tools/wmem.mk
include tools/repair.mk
include tools/views.mk

# releases 1.0, 1.2, the 1.3 base and 1.4 to 1.7 shift their placed netlist, releases 1.1 and 1.3 their ECO netlist
SCAN_NETLIST_1.0 := $(LAYOUT)/3_place.v
SCAN_NETLIST_1.1 := $(FINAL_1.1).v
SCAN_NETLIST_1.2 := $(LP_LAYOUT)/3_place.v
SCAN_NETLIST_1.3-base := $(SPARES_LAYOUT)/3_place.v
SCAN_NETLIST_1.3 := $(FINAL_1.3).v
SCAN_NETLIST_1.4 := $(FAST_LAYOUT)/3_place.v
SCAN_NETLIST_1.5 := $(COMPACT_LAYOUT)/3_place.v
SCAN_NETLIST_1.6 := $(WMEM_LAYOUT)/3_place.v
SCAN_NETLIST_1.7 := $(REPAIR_LAYOUT)/3_place.v
SCAN_NETLIST := $(SCAN_NETLIST_$(RELEASE))
SCAN_DIR := $(BUILD)/scan
include tools/occ.mk
include tools/taps.mk
include tools/x_state.mk
include tools/gates.mk
include tools/mute.mk
include tools/scan.mk
include tools/faults.mk
include tools/size.mk
include tools/mutants.mk
include tools/fast_bench.mk
include tools/wire.mk

.PHONY: synth floorplan pdn place cts route finish eco signoff ci test model
.PHONY: power-sources
.PHONY: occ occ-power-up taps xstate gates mute scan scan-power-up clocks vt outline floorplan-check floorplan-check-place

# flow stages of the release's own flow
synth: $(FLOW_SYNTH)/alic.v
floorplan: $(FLOW_LAYOUT)/1_floorplan.odb
pdn: $(FLOW_LAYOUT)/2_pdn.odb
place: $(FLOW_LAYOUT)/3_place.odb
cts: $(FLOW_LAYOUT)/4_cts.odb
route: $(FLOW_LAYOUT)/5_route.odb
finish: $(FLOW_LAYOUT)/6_final.odb $(FLOW_LAYOUT)/6_final.gds
# the ECO stage of release 1.0
eco: $(RELEASED).odb $(RELEASED).gds

# feed points of the SoC bump grid, committed for sign-off; the compact outline has a file of its own, so that the
# drop figures of the earlier releases stay as they were signed off, and releases 1.6 and 1.7 keep release 1.5's grid
POWER_SOURCES_1.5 := signoff/alic_compact.power.toml
POWER_SOURCES_1.6 := signoff/alic_compact.power.toml
POWER_SOURCES_1.7 := signoff/alic_compact.power.toml
POWER_SOURCES = $(or $(POWER_SOURCES_$(RELEASE)),signoff/alic.power.toml)

power-sources: $(FINAL).def
	python3 scripts/power_sources.py $< $(POWER_SOURCES)

# Python packages that the checks import, with a plain message for each one that is missing
PYTHON_PACKAGES := pytest numpy klayout

.PHONY: python-packages
python-packages:
	@missing=""; \
	for package in $(PYTHON_PACKAGES); do \
	  python3 -c "import $$package" 2> /dev/null || missing="$$missing $$package"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "missing Python packages:$$missing (install them with: python3 -m pip install$$missing)"; exit 1; \
	fi

# own checks
test: python-packages
	python3 -m pytest -q tests/model

model:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

occ: $(RELEASE_SOURCES) occ-sim

occ-power-up: $(RELEASE_SOURCES) occ-power-up-sim

taps: $(RELEASE_SOURCES) taps-sim

xstate: $(RELEASE_SOURCES) x-state-sim

# the memory clock gates of release 1.2, and the mute of releases 1.1 and 1.2
gates: $(RELEASE_SOURCES) gate-sim

mute: $(RELEASE_SOURCES) mute-sim

# the FIFO level and restart causes through the workload run, at the grade's precision
.PHONY: fifo-level
fifo-level: $(RELEASE_SOURCES) fast-bench-sim

scan-sim: $(SCAN_NETLIST)
scan: scan-sim

scan-power-up: $(SCAN_NETLIST) scan-power-up-sim

clocks:
	$(MAKE) --no-print-directory -k $(CLOCK_CHECKS)

vt: $(FINAL).def
	python3 scripts/vt_share.py $< --limit 25

outline: $(FLOW_SYNTH)/alic.v
	python3 scripts/outline.py $<

# critical paths of the last sign-off run, and layout pictures
.PHONY: paths pictures
SIGNOFF_RUN = $(BUILD)/signoff/$(SIGNOFF_NAME)
PICTURES := $(BUILD)/pictures

paths:
	python3 scripts/path_record.py $(SIGNOFF_RUN) --def $(FINAL).def --out $(BUILD)/records/paths.rst \
	  --threads $(THREADS)

# power of the last sign-off run by part, with the macro estimates of the release's limits
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN)/power/instances.tsv --limits $(VIEW_LIMITS)

# the spare and revision cells of the release 1.3 base, a generated file that is committed
.PHONY: spare-table
spare-table: $(FINAL_1.3-base).def
	python3 scripts/spare_table.py $< runs/spares_table.rst

# release 1.1 also shows the cells that ECO 1 added to the release 1.0 layout
PICTURE_START_1.1 := ALIC_START_DEF=$(RELEASED).def
# release 1.3 also shows the spare pool and the revision bits that ECO 2 rerouted
PICTURE_START_1.3 := ALIC_ECO_NETS=$(ECO2)/layout/scratch.nets

pictures: $(FINAL).def
	@mkdir -p $(PICTURES)
	$(PICTURE_START_$(RELEASE)) ALIC_DEF=$(FINAL).def ALIC_PICTURES=$(PICTURES) ALIC_THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $(PICTURES)/pictures.log 2>&1 \
	  || { tail -20 $(PICTURES)/pictures.log; exit 1; }
	@grep '^wrote ' $(PICTURES)/pictures.log

# the check reads the settings of the release's outline, as its floorplan did
OUTLINE_1.5 := $(COMPACT_OUTLINE)
OUTLINE_1.6 := $(WMEM_OUTLINE)
OUTLINE_1.7 := $(WMEM_OUTLINE)
OUTLINE_ARGUMENT = $(if $(OUTLINE_$(RELEASE)),--outline $(OUTLINE_$(RELEASE)))

floorplan-check: $(FINAL).def $(FLOW_LAYOUT)/1_floorplan.def
	python3 scripts/check_floorplan.py $(FINAL).def --floorplan $(FLOW_LAYOUT)/1_floorplan.def $(OUTLINE_ARGUMENT)

floorplan-check-place: $(FLOW_LAYOUT)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_LAYOUT)/3_place.def --floorplan $(FLOW_LAYOUT)/1_floorplan.def \
	  $(OUTLINE_ARGUMENT)

# Every check runs even after one has failed, and the target fails if any did. The whole sign-off run goes on
# beside the own checks, and the view checks read it, so they come last, as four timer sessions side by side.
OWN_CHECKS_1.0 := test model mutants floorplan-check occ taps xstate scan clocks vt
OWN_CHECKS_1.1 := $(OWN_CHECKS_1.0) mute
OWN_CHECKS_1.2 := $(OWN_CHECKS_1.1) gates
OWN_CHECKS_1.3-base := $(OWN_CHECKS_1.2)
OWN_CHECKS_1.3 := $(OWN_CHECKS_1.2)
OWN_CHECKS_1.4 := $(OWN_CHECKS_1.2) fifo-level
OWN_CHECKS_1.5 := $(OWN_CHECKS_1.2) fifo-level
OWN_CHECKS_1.6 := $(OWN_CHECKS_1.5) wmem-pins wmem-feed-points
OWN_CHECKS_1.7 := $(OWN_CHECKS_1.6) occ-power-up scan-power-up
OWN_CHECKS = $(OWN_CHECKS_$(RELEASE))

# Release 1.3 signs off its base and then ECO 2 on it, one whole run at a time. The hand-off views are made from
# the ECO 2 database, so the base has no view checks.
SIGNOFF_PARTS_1.3 := 1.3-base 1.3
SIGNOFF_PARTS = $(or $(SIGNOFF_PARTS_$(RELEASE)),$(RELEASE))
VIEWS_CHECK = $(if $(filter 1.3-base,$(RELEASE)),,views-check)

# Everything that a planted fault needs is built before the whole run starts, since the run copies only the
# built files that it reads or that a fault names, and only those that exist by then.
FAULT_NEEDS = $(FINAL).odb $(FINAL).def $(FINAL).spef $(FINAL).v $(FINAL).gds $(SCAN_NETLIST) $(FLOW_SYNTH)/alic.v \
  $(FLOW_LAYOUT)/1_floorplan.def $(FLOW_LAYOUT)/3_place.def

signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory RELEASE=$$part signoff-part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed: $(SIGNOFF_PARTS)"

.PHONY: signoff-part
signoff-part: python-packages $(RELEASE_SOURCES) $(RELEASE_NETLIST) $(FAULT_NEEDS)
	@failed=""; \
	$(MAKE) --no-print-directory signoff-full > $(BUILD)/signoff-full-$(SIGNOFF_NAME).out 2>&1 & full=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$full || failed="$$failed signoff-full"; \
	cat $(BUILD)/signoff-full-$(SIGNOFF_NAME).out; \
	for check in $(VIEWS_CHECK); do \
	  $(MAKE) --no-print-directory -j 4 THREADS=2 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff $(RELEASE): failed:$$failed"; exit 1; fi; \
	echo "signoff $(RELEASE): every check passed"

# the configurations of the earlier releases on their own databases
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6
signoff-1.0:
	$(MAKE) --no-print-directory RELEASE=1.0 signoff

signoff-1.1:
	$(MAKE) --no-print-directory RELEASE=1.1 signoff

signoff-1.2:
	$(MAKE) --no-print-directory RELEASE=1.2 signoff

signoff-1.3:
	$(MAKE) --no-print-directory RELEASE=1.3 signoff

signoff-1.4:
	$(MAKE) --no-print-directory RELEASE=1.4 signoff

signoff-1.5:
	$(MAKE) --no-print-directory RELEASE=1.5 signoff

signoff-1.6:
	$(MAKE) --no-print-directory RELEASE=1.6 signoff

ci: test signoff-bench gates mute place eqcheck-place signoff-early-place floorplan-check-place
