# release 1.6, one weight memory, in release 1.5's compact outline: 3,570 sites by 476 rows, 1.5:1, in the die of
# 197.100 x 132.840 um
set core_size {192.780 128.520}
# one fakeram7_64x256 less than release 1.5 (1,556 um2), measured at the floorplan
set utilization 0.59

# release 1.5's capture row: three pairs along the south edge with channels of the 14 um tap row, and the fourth
# pair stacked at the east edge, both pin edges facing west into one channel of the core
set capture_arrangement stacked
set min_tap_row 14.0

# the merged weight memory at the west place in MY, its pins facing east into the receive column, and the
# correlation group moved from the north-east corner into the freed east place
set weight_arrangement merged_west
# the centre of the freed east place (release 1.5's imaginary weight memory stood at 128.736 82.080 um, 33.250 x
# 46.800 um)
set fence_centre {145.361 105.480}

# The rows carry about 52% standard cells. At 0.90 the first global route had 4% less wire than at 0.80 and
# 13% less than at 0.70, and the routed block took 0.34 mW less than at 0.80, with its overflow as small.
set place_density 0.90
set fence_on_rows 1

# release 1.5's input port buffers, put back at their pins before legalization
set port_buffers_at_pins 1
