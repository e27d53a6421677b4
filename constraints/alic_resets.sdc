# resets
# The three resets are asserted asynchronously and released through a synchronizer in their own domain, and in
# test mode they bypass it. The bound keeps each port's wire short, the hold check does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_dp_n rst_tx_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_dp_n rst_tx_n rst_ring_n}]
