source flow/settings.tcl

foreach library [corner_libraries SS] {
  read_liberty $library
}
read_db $::env(ALIC_IN)
read_spef $::env(ALIC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ALIC_SDC)
set_propagated_clock [all_clocks]
set sdc $::env(ALIC_OUT)
write_sdc -map_hpins -digits 6 $sdc

# The driver is named by its cell alone, so that the timer takes it from whichever corner it has loaded.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line -- {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $sdc w]
puts -nonewline $file $text
close $file
