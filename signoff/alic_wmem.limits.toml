kind = "block"
kit = "asap7"

# release 1.6, one weight memory: release 1.5 with its two weight memories merged into one

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# estimated macro power for the drop analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 3.0
fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk_dp"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tx"
modes = ["func", "shift", "capture"]
period_ns = 1.2207
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample interfaces
[[timing.port]]
name = "rx_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tx_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# drivers and loads, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained output rate at 82% valid
[[goal]]
figure = "bench_throughput_msps"
min = 819.2

# receive input to cancelled output, clk_dp cycles
[[goal]]
figure = "bench_latency_cycles"
max = 10

# power of the workload run at SS: release 1.5's 57.8 mW less one weight memory's 3.0 mW estimate and about
# 2.3 mW of its Liberty power, with about 1.5 mW for longer read wires
[[goal]]
figure = "power_mw"
max = 54.0

# release 1.5's compact outline: die 197.100 x 132.840 um, core 192.780 x 128.520 um
[[goal]]
figure = "die_area_um2"
min = 26182
max = 26183
