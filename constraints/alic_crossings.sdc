# Each pair of domain clocks below meets only in synchronizers, Gray pointers and data that a synchronized
# handshake qualifies. One fast cycle bounds each path so that held data settles before its request is seen,
# and hold does not apply between unrelated clocks.

# transmit to data path: FIFO Gray write pointer, transmit reset view, status handshake
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_dp]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_dp]

# data path to transmit: FIFO Gray read pointer and data path reset view
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_dp] -to [get_clocks clk_tx]

# ring to data path: configuration and command requests with held data, status acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks clk_dp]
set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks clk_dp]

# data path to ring: status snapshot and command results with held data, configuration acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks $ring_clock]
set_false_path -hold -from [get_clocks clk_dp] -to [get_clocks $ring_clock]

# ring to transmit: transmit configuration request with held data, status acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks clk_tx]

# transmit to ring: overflow count snapshot with held data, configuration acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks $ring_clock]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks $ring_clock]
