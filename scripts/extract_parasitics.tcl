source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(ALIC_DEF)

# The technology LEF gives the cut layers no resistance, so every via is taken at the kit's value from
# setRC.tcl, which is in kilohms.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ALIC_SPEF)
