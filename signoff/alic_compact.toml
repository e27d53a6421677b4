include = ["signoff/alic_compact.limits.toml", "signoff/alic.common.toml", "signoff/alic_compact.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml", "signoff/alic_spares.faults.toml", "signoff/alic_compact.faults.toml"]
design = "$build/compact/src/design.json"

# release 1.5: release 1.3's RTL with its own revision, laid out anew with the spare pool in the compact outline
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.5"
final = "$build/compact/layout/7_eco"
scan_netlist = "$build/compact/layout/3_place.v"
flow_layout = "$build/compact/layout"
flow_netlist = "$build/compact/synth/alic.v"
src = "$build/compact/src"

[files]
synth = "$build/compact/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
