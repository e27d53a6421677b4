# clocks
create_clock -name clk_dp -period 1000 [get_ports clk_dp]
create_clock -name clk_tx -period 1220.7 [get_ports clk_tx]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks {clk_dp clk_ring}]
set_clock_uncertainty -setup 37 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks {clk_dp clk_tx clk_ring}]

# test controls
# test_mode low holds each OCC gate open, selects the functional input of every clock multiplexer and takes each
# reset from the second stage of its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en stays low in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/alic_environment.sdc
source /opt/signoff/sdc.tcl

source constraints/alic_samples.sdc
set ring_clock clk_ring
source constraints/alic_ring.sdc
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
