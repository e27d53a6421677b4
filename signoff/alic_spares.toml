include = ["signoff/alic_lp.limits.toml", "signoff/alic.common.toml", "signoff/alic.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml", "signoff/alic_spares.faults.toml"]
design = "$build/spares/src/design.json"

# release 1.3 base: release 1.2's RTL with the revision cells, laid out anew with the spare pool
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.3-base"
final = "$build/spares/layout/7_eco"
scan_netlist = "$build/spares/layout/3_place.v"
flow_layout = "$build/spares/layout"
flow_netlist = "$build/spares/synth/alic.v"
src = "$build/spares/src"

[files]
synth = "$build/spares/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
