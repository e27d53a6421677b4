source [file dirname [info script]]/settings.tcl
load_checkpoint propagated

# fill
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# views
save_checkpoint
write_verilog -remove_cells $fill_cells $::env(ALIC_OUT).v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ALIC_OUT).spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ALIC_OUT).spef
}

# results on extracted wires
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
