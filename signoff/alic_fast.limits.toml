kind = "block"
kit = "asap7"

# release 1.4, the 1.1 GHz speed grade: both sample clocks 10% faster, everything else as release 1.2

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# estimated macro power for the drop analysis, the statement's figures scaled to the faster clocks
[power.macro_mw]
fakeram_256x64 = 2.2
fakeram7_64x256 = 3.3
fakeregfile_64x64 = 1.65

# crossing and asynchronous-input bounds kept under one clk_dp period
[timing]
max_delay_ns = 0.9

# clocks
[[timing.clock]]
name = "clk_dp"
modes = ["func", "shift", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tx"
modes = ["func", "shift", "capture"]
period_ns = 1.1097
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

# sample interfaces, the same budgets in ps as at 1.0 GHz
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

# sustained output rate at 82% valid of 1.1 GHz
[[goal]]
figure = "bench_throughput_msps"
min = 901.1

# receive input to cancelled output, clk_dp cycles
[[goal]]
figure = "bench_latency_cycles"
max = 10

# power of the workload run at SS: release 1.2's 60 mW at the same energy per sample
[[goal]]
figure = "power_mw"
max = 66.0

# the outline, pins and slot of release 1.2
[[goal]]
figure = "die_area_um2"
min = 32518
max = 32519
