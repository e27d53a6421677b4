# faults of release 1.7, planted in a copy of the project

# the ring framing register left out of reset and out of the count of dropped words, so the node does not know
# whether a header or a data word comes next
[[fault]]
name = "xstate_ring_framing_window"
build = "sed -i 's/expect_data <= 1.b0;/expect_data <= expect_data;/' rtl/alic_ring_node.sv repair/rtl_repair.patch && sed -i 's/end else if (reset_before) begin/end else if (1'\\''b0) begin/' repair/rtl_repair.patch"
command = "make RELEASE=$release xstate"
says = "FAIL x_state"
