source flow/compact.tcl

# the capture memories in one row with four channels of 14.256 um, whose rows of 12.096 um carry a tap at both
# ends, so that no cell stands more than about 6.1 um from one
set capture_arrangement row
set min_tap_row 12.0
