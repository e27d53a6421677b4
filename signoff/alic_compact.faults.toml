# faults of the compact outline, planted in a copy of the built layout

# the rows stretched to the core that the outline script gives at 65% starting utilization
[[fault]]
name = "floorplan_compact_core"
build = "python3 tests/faults/outline_core.py $flow_layout/1_floorplan.def 193.104 128.790"
command = "make -o $flow_layout/3_place.def -o $flow_layout/1_floorplan.def RELEASE=$release floorplan-check-place"
says = "FAIL core 193.104 x"
needs = ["$flow_layout/1_floorplan.def", "$flow_layout/3_place.def"]
release = true
