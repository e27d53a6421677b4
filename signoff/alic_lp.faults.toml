# faults of the release 1.2 checks, planted in the built copy of the release's RTL

# a capture memory clock gate held open
[[fault]]
name = "gate_enable_high"
build = "python3 tests/faults/gate_enable_high.py $src/rtl/alic_ram_capture.sv"
command = "make RELEASE=$release gate-sim"
says = "GATE SIM FAIL"

# the mute bits acting while cancel_en is 0
[[fault]]
name = "mute_in_bypass"
build = "patch -s -d $src -p1 < tests/faults/mute_in_bypass.patch"
command = "make RELEASE=$release mute-sim"
says = "FAIL mute_bypass"

# the residual register of a muted channel taking rx, as the output register does
[[fault]]
name = "mute_residual_rx"
build = "patch -s -d $src -p1 < tests/faults/mute_residual_rx.patch"
command = "make RELEASE=$release mute-sim"
says = "FAIL mute_adapt"
