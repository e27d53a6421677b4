source flow/settings.tcl

set corner $::env(ALIC_CORNER)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(ALIC_IN)
read_sdc constraints/alic_func.sdc
set_propagated_clock [all_clocks]
set_parasitics

set views $::env(ALIC_VIEWS)
write_timing_model -library_name alic_$corner $views/alic_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/alic.lef
  write_sdc $views/alic_func.sdc
}
