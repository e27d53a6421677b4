include = "signoff/alic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alic.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/alic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alic_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alic_capture.sdc"]

# memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_dp_n", "rst_tx_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that sees it"

[[crossing]]
scheme = "other"
from = ["rst_dp_n", "rst_tx_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives each domain's reset directly while its clock is stopped"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing for each write or read"

# handshakes between the ring and the data path and transmit domains
[[crossing]]
scheme = "synchroniser"
from = ["*u_cfg_dp.req", "*u_cfg_tx.req", "*u_cmd.req", "*u_status_dp.req", "*u_status_tx.req", "*u_cfg.ack", "*u_cmd.ack", "*u_status.ack"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.*"]
reason = "configuration, command and status words held stable from request to acknowledge and read only after the synchronized request"

# OCC scan enable
[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
to = ["u_occ_dp.u_sync.*", "u_occ_tx.u_sync.*"]
modes = ["shift"]
reason = "each OCC sees scan_en through a two-stage synchronizer on its PLL clock"

[[crossing]]
scheme = "other"
from = ["scan_en"]
modes = ["shift"]
reason = "scan enables and clock-gate test enables follow the port within one fast cycle, and the tester moves scan_en only while scan_clk is low"

# test controls and scan ports
[[crossing]]
scheme = "static"
from = ["test_mode", "occ_enable*", "occ_two_pulses"]
reason = "set by the tester before a pattern and held through it"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func", "capture"]
reason = "with scan_en low the scan inputs of the chain heads are deselected"

[[crossing]]
scheme = "other"
from = ["rx_*", "tx_*", "ring_in_*"]
modes = ["shift"]
reason = "with scan_en high the port registers take their scan inputs and capture nothing from these ports"

[[crossing]]
scheme = "other"
from = ["ring_in_*"]
modes = ["capture"]
reason = "the tester holds scan_clk low through a capture pattern, so the ring port registers capture nothing"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the others after the floorplan and the chains are stitched after global placement"

# The SoC grid feeds each rail through a bump array of 43.2 um pitch: every second M9 strap of the rail (the
# mesh pitch is 21.6 um) in rows 43.2 um apart. The points follow the outline frozen at RTL freeze.
[power.sources]
VDD = [
  ["M9", 8.36, 12.96], ["M9", 51.56, 12.96], ["M9", 94.76, 12.96], ["M9", 137.96, 12.96], ["M9", 181.16, 12.96],
  ["M9", 8.36, 56.16], ["M9", 51.56, 56.16], ["M9", 94.76, 56.16], ["M9", 137.96, 56.16], ["M9", 181.16, 56.16],
  ["M9", 8.36, 99.36], ["M9", 51.56, 99.36], ["M9", 94.76, 99.36], ["M9", 137.96, 99.36], ["M9", 181.16, 99.36],
  ["M9", 8.36, 142.56], ["M9", 51.56, 142.56], ["M9", 94.76, 142.56], ["M9", 137.96, 142.56], ["M9", 181.16, 142.56],
]
VSS = [
  ["M9", 33.16, 12.96], ["M9", 76.36, 12.96], ["M9", 119.56, 12.96], ["M9", 162.76, 12.96], ["M9", 205.96, 12.96],
  ["M9", 33.16, 56.16], ["M9", 76.36, 56.16], ["M9", 119.56, 56.16], ["M9", 162.76, 56.16], ["M9", 205.96, 56.16],
  ["M9", 33.16, 99.36], ["M9", 76.36, 99.36], ["M9", 119.56, 99.36], ["M9", 162.76, 99.36], ["M9", 205.96, 99.36],
  ["M9", 33.16, 142.56], ["M9", 76.36, 142.56], ["M9", 119.56, 142.56], ["M9", 162.76, 142.56], ["M9", 205.96, 142.56],
]
