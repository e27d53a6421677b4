source flow/settings.tcl

foreach library [corner_libraries SS] {
  read_liberty $library
}
read_db $::env(ALIC_IN)
read_spef $::env(ALIC_SPEF)

set ::clock_tree_built 1
read_sdc constraints/alic_$::env(ALIC_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(ALIC_VIEWS)/alic_$::env(ALIC_MODE).sdc
