source [file dirname [info script]]/settings.tcl
load_checkpoint propagated

# extracted parasitics of the routed block, one set for both corners
set spef [file rootname $::env(ALIC_IN)].spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# repair on the routed database
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
# only real misses are repaired here, without the flow's margins, because every new cell costs a reroute
repair_timing -setup -hold
detailed_placement

# the nets of new, moved or resized cells lose their wires, so that the router takes them again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -output_drc [report_file eco_drc.rpt]

# fill and views
filler_placement $fill_cells
global_connect
check_placement
save_checkpoint
write_verilog -remove_cells $fill_cells $::env(ALIC_OUT).v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ALIC_OUT).spef
report_worst_slack -max
report_worst_slack -min
