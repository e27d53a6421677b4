source flow/wmem.tcl

# the merged weight memory at the east place in R0, its pins facing west into the receive column; the freed west
# place is left to the filter and pairing logic nearest the FIFO's read side, and the correlation fence starts at
# its group's centroid after the first placement
set weight_arrangement merged_east
set fence_centre {}
