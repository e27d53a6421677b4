# modes
[[mode]]
name = "func"
sdc = ["$sdc_dir/alic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc_dir/alic_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$sdc_dir/alic_capture.sdc"]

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

# test controls and scan ports
# scan_en and scan_in have no entry. func and capture hold scan_en low, so scan_in reaches no register there,
# and shift times both ports against scan_clk, which that mode times together with the PLL clocks of the OCC
# synchronizers.
[[crossing]]
scheme = "static"
from = ["test_mode", "occ_enable*", "occ_two_pulses"]
reason = "set by the tester before a pattern and held through it"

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
