include = ["signoff/alic_fast.limits.toml", "signoff/alic.common.toml", "signoff/alic.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml", "signoff/alic_spares.faults.toml"]
design = "$build/fast/src/design.json"

# release 1.4: release 1.3's RTL with the patches of the 1.1 GHz grade, laid out anew with the spare pool
[vars]
sdc_dir = "constraints/fast"
build = "build"
release = "1.4"
final = "$build/fast/layout/7_eco"
scan_netlist = "$build/fast/layout/3_place.v"
flow_layout = "$build/fast/layout"
flow_netlist = "$build/fast/synth/alic.v"
src = "$build/fast/src"

[files]
synth = "$build/fast/synth/alic.v"
def = "$final.def"
gds = "$final.gds"
