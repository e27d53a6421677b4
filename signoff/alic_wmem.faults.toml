# faults of releases 1.6 and 1.7, one weight memory, planted in a copy of the project or of the built layout

# the merged weight memory mirrored at its place, its pins facing away from the receive column
[[fault]]
name = "floorplan_merged_orientation"
patch = "tests/faults/floorplan_merged_orientation.patch"
build = "make -o $flow_netlist RELEASE=$release place"
command = "make -o $flow_layout/3_place.def -o $flow_layout/1_floorplan.def RELEASE=$release floorplan-check-place"
says = "pin edge west, wanted east"
needs = ["$flow_netlist", "$flow_layout/1_floorplan.def", "$flow_layout/3_place.def"]

# the placement of release 1.6 or 1.7 judged with release 1.5's outline settings, which expect a pair of weight memories and
# 65% starting utilization
[[fault]]
name = "floorplan_wmem_settings"
build = "cp flow/compact.tcl flow/wmem.tcl"
command = "make -o $flow_layout/3_place.def -o $flow_layout/1_floorplan.def RELEASE=$release floorplan-check-place"
says = "FAIL macros: 11 placed, 12 expected (pair)"
needs = ["$flow_layout/1_floorplan.def", "$flow_layout/3_place.def"]
release = true

# one feed point moved in the committed file that the feed points of releases 1.6 and 1.7 are compared with
[[fault]]
name = "feed_points_changed"
build = "sed -i '0,/\"M9\", /s//\"M9\", 1/' signoff/alic_compact.power.toml"
command = "make -o $final.def -o $final.odb RELEASE=$release wmem-feed-points"
says = "differ from signoff/alic_compact.power.toml"
needs = ["$final.def", "$final.odb"]
release = true
