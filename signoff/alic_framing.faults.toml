# the ring framing fault of releases 1.0 to 1.6, whose patch does not apply under release 1.7's repair

# the ring framing register left out of reset
[[fault]]
name = "xstate_ring_framing"
patch = "tests/faults/xstate_ring_framing.patch"
command = "make RELEASE=$release xstate"
says = "FAIL x_state"
