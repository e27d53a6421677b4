include = ["signoff/alic_wmem.limits.toml", "signoff/alic.common.toml", "signoff/alic_compact.power.toml", "signoff/alic.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml", "signoff/alic_spares.faults.toml", "signoff/alic_compact.faults.toml", "signoff/alic_wmem.faults.toml", "signoff/alic_repair.faults.toml"]
design = "$build/repair/src/design.json"

# release 1.7: release 1.6's RTL with the port repairs and its own revision, laid out anew with release 1.6's
# settings, against release 1.6's limits
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.7"
final = "$build/repair/layout/7_eco"
scan_netlist = "$build/repair/layout/3_place.v"
flow_layout = "$build/repair/layout"
flow_netlist = "$build/repair/synth/alic.v"
src = "$build/repair/src"

[files]
synth = "$build/repair/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
