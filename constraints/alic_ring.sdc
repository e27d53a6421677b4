# register ring, on whichever clock drives the ring domain in this mode
set ring_arrival [at_mean_arrival $ring_clock]
set_input_delay {*}$ring_arrival -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
