source [file dirname [info script]]/settings.tcl

# the spliced DEF becomes the release database, with its netlist and extracted parasitics
read_libraries
read_def $::env(ALIC_IN)
set_parasitics
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

write_db $::env(ALIC_OUT).odb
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
