# faults of the spare pool checks of release 1.3, planted in a copy of the built layout

# one input of a spare gate taken off its cluster's TIELO net, so it floats
[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_input_floating.py $final.def"
command = "make -o $final.def -o $flow_layout/1_floorplan.def RELEASE=$release floorplan-check"
says = "spare input floating"
needs = ["$final.def", "$flow_layout/1_floorplan.def"]
release = true
