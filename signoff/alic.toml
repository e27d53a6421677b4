include = ["signoff/alic.limits.toml", "signoff/alic.common.toml", "signoff/alic.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml"]
design = "design.json"

# release 1.0, and the build folder for runs on a trial layout
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.0"
final = "$build/layout/7_eco"
scan_netlist = "$build/layout/3_place.v"
flow_layout = "$build/layout"
flow_netlist = "$build/synth/alic.v"

[files]
synth = "$build/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
