# scan chains stitched across clock domains
[[fault]]
name = "floorplan_scan_domains"
patch = "tests/faults/floorplan_scan_domains.patch"
build = "make -o $flow_netlist RELEASE=$release place"
command = "make -o $flow_layout/3_place.def -o $flow_layout/1_floorplan.def RELEASE=$release floorplan-check-place"
says = "clock domains dp, tx"
needs = ["$flow_netlist", "$flow_layout/1_floorplan.def", "$flow_layout/3_place.def"]

# one scan flop bypassed, so it is on no chain
[[fault]]
name = "scan_skipped_flop"
build = "python3 tests/faults/break_scan_chain.py $scan_netlist"
command = "make -o $scan_netlist RELEASE=$release scan"
says = "does not hold eight complete chains"
needs = ["$scan_netlist"]

# one scan flop with its scan enable tied low, so it captures instead of shifting
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/break_scan_chain.py $scan_netlist --tie-enable"
command = "make -o $scan_netlist RELEASE=$release scan"
says = "FAIL scan chain"
needs = ["$scan_netlist"]

# a third pulse in a two-pulse capture
[[fault]]
name = "occ_third_pulse"
patch = "tests/faults/occ_third_pulse.patch"
command = "make RELEASE=$release occ"
says = "got 3 capture pulses, expected 2"

# the last capture pulse cut short by the select
[[fault]]
name = "occ_truncated_pulse"
patch = "tests/faults/occ_truncated_pulse.patch"
command = "make RELEASE=$release occ"
says = "pulse 0 ps wide"

# clk_dp captures also pulse clk_tx
[[fault]]
name = "occ_other_domain"
patch = "tests/faults/occ_other_domain.patch"
command = "make RELEASE=$release occ"
says = "clk_tx got 1 capture pulses, expected 0"

# the transmit enable left out of reset, so TX_CTRL reads back unknown
[[fault]]
name = "xstate_tx_enable"
patch = "tests/faults/xstate_tx_enable.patch"
command = "make RELEASE=$release xstate"
says = "ring_out_data is 0000000X while ring_out_valid is high"

# a delay line fault that only filters of three taps have
[[fault]]
name = "taps_delay_line"
patch = "tests/faults/taps_delay_line.patch"
command = "make RELEASE=$release taps"
says = "FAIL TAPS=3"

# eight hold buffers ahead of one clk_dp register
[[fault]]
name = "clock_leaf_delay"
build = "make RELEASE=$release fault-clock-leaf"
command = "make -k -o $final.odb RELEASE=$release clock-func-ss clock-func-ff clock-capture-ss clock-capture-ff"
says = "MISSED"
needs = ["$final.odb", "$final.spef"]
release = true

# 30% of the standard cells of the final layout moved to SLVT
[[fault]]
name = "vt_slvt_share"
build = "python3 tests/faults/move_to_slvt.py $final.def"
command = "make -o $final.def RELEASE=$release vt"
says = "MISSED"
needs = ["$final.def"]
release = true

# a buffer of the SRAM-row flavor, which the GDS merge has no layout for
[[fault]]
name = "merge_missing_layout"
build = "python3 tests/faults/sram_flavor_cell.py $final.def"
command = "python3 scripts/merge_gds.py $final.def build/merge_check.gds"
says = "error: BUFx2_ASAP7_75t_SRAM has no layout"
needs = ["$final.def"]
release = true

# the VSS straps of M9 taken off the west half of the final grid, under a row of bumps
[[fault]]
name = "power_sources_strap"
build = "python3 tests/faults/drop_power_straps.py $final.def"
command = "make -o $final.def RELEASE=$release power-sources"
says = "lies over no strap of its rail"
needs = ["$final.def"]
release = true

# the model saturates one code below the positive limit
[[fault]]
name = "model_saturation"
patch = "tests/faults/model_saturation.patch"
command = "make test"
says = "test_output_saturates_at_both_ends"

# the model's fifth-order terms one bit off, so the committed cases are stale
[[fault]]
name = "model_fifth_order"
patch = "tests/faults/model_fifth_order.patch"
command = "make model"
says = "files changed"
