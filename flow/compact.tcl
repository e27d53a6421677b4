# compact outline: 3,570 sites by 476 rows, 1.5:1, in the die of 197.100 x 132.840 um
set core_size {192.780 128.520}
set utilization 0.65

# Three capture pairs along the south edge keep channels of the 14 um tap row, and the fourth pair stands at the
# east edge, stacked, with both pin edges facing west into one channel of the core. Four narrow channels in one
# row gave twelve times the first global route's overflow at the placement density below.
set capture_arrangement stacked
set min_tap_row 14.0

set place_density 0.80
set fence_on_rows 1

# The ring inputs' buffers drifted about 45 um north of their pins in the channel mouths, and the Liberty views
# then read up to 5.3 ps optimistic on those inputs' hold at SS, because they leave out the derate of the SoC's
# driver on that wire.
set port_buffers_at_pins 1
