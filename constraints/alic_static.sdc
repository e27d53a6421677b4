# static test controls
# The tester sets test_mode, occ_enable and occ_two_pulses before a pattern and holds them through it. They reach
# the OCC gates and state machines, the clock multiplexer selects and the reset bypasses. A bound of one fast
# cycle keeps each path timed, and hold does not apply to a level that does not move.
set_max_delay 1000 -ignore_clock_latency -from [get_ports $static_inputs]
set_false_path -hold -from [get_ports $static_inputs]
