# clocks
# Each OCC passes launch and capture pulses of its own PLL clock, one domain in a pattern, and the ring domain
# stays on scan_clk, which the tester holds low through the pattern.
create_clock -name clk_dp -period 1000 [get_ports clk_dp]
create_clock -name clk_tx -period 1220.7 [get_ports clk_tx]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_dp scan_clk}]
set_clock_uncertainty -setup 37 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks {clk_dp clk_tx scan_clk}]

# test controls
# test_mode stays high through a capture pattern
set_case_analysis 1 [get_ports test_mode]
# scan_en stays low from before the first pulse until after the last
set_case_analysis 0 [get_ports scan_en]

# clock multiplexers
# Both OCCs are timed on their PLL clocks, and the ring multiplexer stays on scan_clk. The OCC registers drive
# the selects, so the case is set on the cells' own pins.
set_case_analysis 1 [get_pins {u_occ_dp.u_mux.u_cell/A2 u_occ_tx.u_mux.u_cell/A2 u_ring_clk_mux.u_cell/B2}]
# the other input of each multiplexer is deselected
set_case_analysis 0 [get_pins {u_occ_dp.u_mux.u_cell/B2 u_occ_tx.u_mux.u_cell/B2 u_ring_clk_mux.u_cell/A2}]

source constraints/alic_environment.sdc
source /opt/signoff/sdc.tcl

source constraints/alic_samples.sdc

# register ring
# The tester holds scan_clk low through a capture pattern, so the ring port registers capture nothing. One fast
# cycle bounds the port paths, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {ring_in_valid ring_in_data[*]}]
set_false_path -hold -from [get_ports {ring_in_valid ring_in_data[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {ring_out_valid ring_out_data[*]}]
set_false_path -hold -to [get_ports {ring_out_valid ring_out_data[*]}]

set ring_clock scan_clk
set static_inputs {occ_enable[*] occ_two_pulses}
source constraints/alic_static.sdc
source constraints/alic_resets.sdc
source constraints/alic_crossings.sdc

# scan ports
# With scan_en low the chains do not shift, so scan_in reaches only deselected scan inputs and scan_out follows
# the last register of its chain. A bound of one fast cycle keeps both paths timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
