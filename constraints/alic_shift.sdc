# clocks
# Every register shifts on scan_clk. The OCC control registers stay on the PLL clocks, which are therefore
# created as well.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk_dp -period 1000 [get_ports clk_dp]
create_clock -name clk_tx -period 1220.7 [get_ports clk_tx]
set_clock_uncertainty -setup 30 [get_clocks {scan_clk clk_dp}]
set_clock_uncertainty -setup 37 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk clk_dp clk_tx}]

# test controls
# test_mode stays high through shift
set_case_analysis 1 [get_ports test_mode]

# Each clock multiplexer passes scan_clk. The OCC registers drive these selects, so the case is set on the
# cells' own pins.
set_case_analysis 0 [get_pins {u_occ_dp.u_mux.u_cell/A2 u_occ_tx.u_mux.u_cell/A2 u_ring_clk_mux.u_cell/A2}]
# scan_clk is selected at every multiplexer
set_case_analysis 1 [get_pins {u_occ_dp.u_mux.u_cell/B2 u_occ_tx.u_mux.u_cell/B2 u_ring_clk_mux.u_cell/B2}]

source constraints/alic_environment.sdc
source /opt/signoff/sdc.tcl

set static_inputs {occ_enable[*] occ_two_pulses}
source constraints/alic_static.sdc
source constraints/alic_resets.sdc

# scan ports
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]

# functional ports
# While scan_en is high the port registers take their scan inputs, so nothing is captured from the functional
# inputs and nothing reads the outputs. One fast cycle bounds these paths, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rx_* tx_* ring_in_*}]
set_false_path -hold -from [get_ports {rx_* tx_* ring_in_*}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {out_* ring_out_*}]
set_false_path -hold -to [get_ports {out_* ring_out_*}]

# scan enable
# The OCC waits a fixed number of PLL cycles after its own synchronizer sees scan_en fall, so every scan
# enable and clock-gate test enable must follow the port within that wait. One fast cycle bounds each path
# from the port, the synchronizers included. The input delay of zero only gives these paths a launch clock,
# since a delay at the port would count against the bound. The tester moves scan_en only while scan_clk is
# low, so hold does not apply.
set_input_delay -clock scan_clk 0 [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
