source [file dirname [info script]]/settings.tcl
load_checkpoint propagated

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [report_file congestion.rpt] -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repaired.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(ALIC_OUT)_global.odb
# a floorplan trial is judged on its global routes
if {[info exists ::env(ALIC_GLOBAL_ONLY)]} {
  exit
}

# detailed route
detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -save_guide_updates -verbose 1
check_antennas

save_checkpoint
