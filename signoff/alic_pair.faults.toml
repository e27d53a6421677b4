# the fault of the releases with a pair of weight memories (1.0 to 1.5), planted in a copy of the project

# the imaginary weight memory mirrored, its pins facing away from the receive column
[[fault]]
name = "floorplan_weight_orientation"
patch = "tests/faults/floorplan_weight_orientation.patch"
build = "make -o $flow_netlist RELEASE=$release place"
command = "make -o $flow_layout/3_place.def -o $flow_layout/1_floorplan.def RELEASE=$release floorplan-check-place"
says = "pin edge east, wanted west"
needs = ["$flow_netlist", "$flow_layout/1_floorplan.def", "$flow_layout/3_place.def"]
