include = ["signoff/alic_lp.limits.toml", "signoff/alic.common.toml", "signoff/alic.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml"]
design = "$build/lp/src/design.json"

# release 1.2: release 1.1's RTL with a clock gate at each memory clock pin, laid out anew by the release flow
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.2"
final = "$build/lp/layout/7_eco"
scan_netlist = "$build/lp/layout/3_place.v"
flow_layout = "$build/lp/layout"
flow_netlist = "$build/lp/synth/alic.v"
src = "$build/lp/src"

[files]
synth = "$build/lp/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
