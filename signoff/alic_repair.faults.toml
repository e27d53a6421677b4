# faults of release 1.7, planted in a copy of the project

# the ring framing register left out of reset and out of the count of dropped words, so the node does not know
# whether a header or a data word comes next
[[fault]]
name = "xstate_ring_framing_window"
build = "sed -i 's/expect_data <= 1.b0;/expect_data <= expect_data;/' rtl/alic_ring_node.sv repair/rtl_repair.patch && sed -i 's/end else if (reset_before) begin/end else if (1'\\''b0) begin/' repair/rtl_repair.patch"
command = "make RELEASE=$release xstate"
says = "FAIL x_state"

# the controllers never held at rest by scan_en, so a power-up state in test mode is kept into the first pattern
[[fault]]
name = "occ_power_up_rest"
build = "sed -i 's/^+    end else if (scan_en_seen) begin/+    end else if (1'\\''b0) begin/' repair/rtl_repair.patch"
command = "make RELEASE=$release occ-power-up"
says = "FAIL occ power-up"
