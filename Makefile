.DEFAULT_GOAL := synth

include tools/flow.mk
-include tools/occ.mk
-include tools/taps.mk

.PHONY: synth floorplan pdn place cts route finish eco signoff ci test model occ taps
.PHONY: gds lef lib netlist spef sdc

# flow stages
synth: $(SYNTH)/alic.v
floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
place: $(LAYOUT)/3_place.odb
cts: $(LAYOUT)/4_cts.odb
route: $(LAYOUT)/5_route.odb
finish: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.gds
eco: $(LAYOUT)/7_eco.odb

# hand-off views
gds: $(LAYOUT)/6_final.gds
netlist: $(LAYOUT)/6_final.v
spef: $(LAYOUT)/6_final.odb
lef lib sdc: $(VIEWS)/alic.lef

# checks
test:
	python3 -m pytest -q tests/model

model:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

occ: occ-sim

taps: taps-sim

signoff: eco eqcheck-synth signoff-full occ taps

ci: signoff-bench place eqcheck-place signoff-early-place
	python3 scripts/check_floorplan.py $(LAYOUT)/3_place.def
