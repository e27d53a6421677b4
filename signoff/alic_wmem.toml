include = ["signoff/alic_wmem.limits.toml", "signoff/alic.common.toml", "signoff/alic_compact.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml", "signoff/alic_spares.faults.toml", "signoff/alic_compact.faults.toml", "signoff/alic_wmem.faults.toml"]
design = "$build/wmem/src/design.json"

# release 1.6: release 1.3's RTL with the two weight memories merged into one and its own revision, laid out anew
# with the spare pool in the compact outline
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.6"
final = "$build/wmem/layout/7_eco"
scan_netlist = "$build/wmem/layout/3_place.v"
flow_layout = "$build/wmem/layout"
flow_netlist = "$build/wmem/synth/alic.v"
src = "$build/wmem/src"

[files]
synth = "$build/wmem/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
