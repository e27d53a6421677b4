source [file dirname [info script]]/../flow/settings.tcl

# one corner, SS, with clocks ideal before the tree and propagated after it
foreach file $lef_files {
  read_lef $file
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $::env(ALIC_IN)
set_parasitics
if {[info exists ::env(ALIC_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(ALIC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ALIC_SPEF)
} elseif {[info exists ::env(ALIC_PROPAGATED)]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_sdc $::env(ALIC_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  read_sdc $::env(ALIC_SDC)
}
