source flow/settings.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(ALIC_CORNER)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(ALIC_IN)
read_spef $::env(ALIC_SPEF)

# The constraints come without their driving cells, because the model would count the driver into every
# arc and the SoC adds its own.
set ::clock_tree_built 1
read_sdc $::env(ALIC_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name alic_$::env(ALIC_MODE)_$corner $::env(ALIC_OUT)
