# a hold exception on a port that the design does not have, in the constraints of both grades
[[fault]]
name = "stop_unmatched_port"
patch = "tests/faults/stop_unmatched_port.patch"
build = "python3 scripts/fast_constraints.py > /dev/null && make RELEASE=$release synth THREADS=2"
command = "make RELEASE=$release place THREADS=2"
says = "stop: 1 constraint query that matches nothing"

# the scan outputs without output delays, in the constraints of both grades
[[fault]]
name = "stop_scan_out_delay"
patch = "tests/faults/stop_scan_out_delay.patch"
build = "python3 scripts/fast_constraints.py > /dev/null && make RELEASE=$release synth THREADS=2"
command = "make RELEASE=$release place THREADS=2"
says = "stop: 8 unconstrained endpoints"

# a FIFO memory half a site off the macro grid
[[fault]]
name = "stop_macro_off_grid"
patch = "tests/faults/stop_macro_off_grid.patch"
build = "make RELEASE=$release synth THREADS=2"
command = "make RELEASE=$release place THREADS=2"
says = "stop: 1 illegal macro"

# a cell whose VDD pin is on no net
[[fault]]
name = "stop_supply_pin_cut"
patch = "tests/faults/stop_supply_pin_cut.patch"
build = "make RELEASE=$release pdn THREADS=2"
command = "make RELEASE=$release place THREADS=2"
says = "stop: 1 unconnected supply pin"
