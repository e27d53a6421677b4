# receive input and cancelled output
set dp_arrival [at_mean_arrival clk_dp]
set_input_delay {*}$dp_arrival -max 400 [get_ports {rx_valid rx_chan[*] rx_i[*] rx_q[*]}]
set_input_delay {*}$dp_arrival -min 0 [get_ports {rx_valid rx_chan[*] rx_i[*] rx_q[*]}]
set_output_delay {*}$dp_arrival -max 450 [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]
set_output_delay {*}$dp_arrival -min 0 [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]

# transmit input
set tx_arrival [at_mean_arrival clk_tx]
set_input_delay {*}$tx_arrival -max 650 [get_ports {tx_valid tx_chan[*] tx_occ[*] tx_i[*] tx_q[*]}]
set_input_delay {*}$tx_arrival -min 0 [get_ports {tx_valid tx_chan[*] tx_occ[*] tx_i[*] tx_q[*]}]
