include = ["signoff/alic.limits.toml", "signoff/alic.common.toml", "signoff/alic.power.toml", "signoff/alic.faults.toml", "signoff/alic_framing.faults.toml", "signoff/alic_pair.faults.toml", "signoff/alic.stop_faults.toml", "signoff/alic.views_faults.toml"]
design = "$build/eco1/src/design.json"

# release 1.1: ECO 1 on the release 1.0 database, with the patched RTL and testbench
[vars]
# the constraints of the 1.0 GHz grade
sdc_dir = "constraints"
build = "build"
release = "1.1"
final = "$build/eco1/layout/8_eco1"
scan_netlist = "$final.v"
flow_layout = "$build/layout"
flow_netlist = "$build/synth/alic.v"

[files]
synth = "$build/eco1/synth/alic.v"
def = "$final.def"
gds = "$final.gds"

# The placement, routing and clock tree of release 1.0 are kept. The ECO replaces six gates of the released
# cones, which the patched netlist no longer has, and hangs each of its 47 new flops on a leaf of its own
# clock's released tree.
[frozen]
start = "$build/layout/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_049224_", "_049225_", "_049226_", "_049240_", "_051864_", "_051867_",
  "u_ring.u_registers.mute*", "u_ring.u_registers.cfg_dp_bundle[18]*", "u_ring.u_registers.cfg_dp_bundle[19]*",
  "u_ring.u_registers.cfg_dp_bundle[20]*", "u_ring.u_registers.cfg_dp_bundle[21]*", "u_ring.u_dp_side.cfg_mute*",
  "u_rx.mute_pipe*", "u_rx.residual_*"]
reason = "the gates that the patched cones replace are removed, and the registers that the patch adds are new clock sinks"

# targets of the ECO, derived in its run record from the size of the patched cones
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 394

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 774
