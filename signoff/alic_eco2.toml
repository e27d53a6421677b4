include = ["signoff/alic_lp.limits.toml", "signoff/alic.common.toml", "signoff/alic.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml", "signoff/alic_lp.faults.toml", "signoff/alic_spares.faults.toml"]
design = "$build/eco2/src/design.json"

# release 1.3: ECO 2 on the routed base, with the patched RTL and testbench
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.3"
final = "$build/eco2/layout/8_eco2"
scan_netlist = "$final.v"
flow_layout = "$build/spares/layout"
flow_netlist = "$build/spares/synth/alic.v"
src = "$build/eco2/src"

[files]
synth = "$build/eco2/synth/alic.v"
def = "$final.def"
gds = "$final.gds"

# Only the wiring of the two changed revision bits differs from the base, on M1 to M3 and the vias between them.
[frozen]
start = "$build/spares/layout/7_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "ECO 2 moves two revision bits by new wiring on the lowest layers, and every cell, the power grid and the wiring above M3 stay as laid out in the base"

# a metal-only change: no cell added, removed, moved or resized, and no net rerouted but the two changed bits
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
