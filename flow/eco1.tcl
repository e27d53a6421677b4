source [file dirname [info script]]/settings.tcl
load_checkpoint propagated

# the released block, timed on its extracted wires
set spef [file rootname $::env(ALIC_IN)].spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set routed_nets [dict create]
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [pin_list $net]
}

# new logic
# The patched netlist holds every released register with its scan chain, so only the cones of the changed
# registers differ. Cells that still serve stay; the new ones are dropped near their loads.
remove_fillers
global_route -start_incremental
set changed [update_netlist $::env(ALIC_TARGET)]
puts "eco: $changed nets with other pins"

# every released cell stays where it stands, also where the netlist update gave it a new function
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    lappend new_cells $inst
    continue
  }
  lassign [dict get $released $name] location orient
  if {[$inst getLocation] ne $location} {
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  $inst setPlacementStatus LOCKED
}
set removed {}
dict for {name place} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"
foreach name $removed {
  puts "eco: removed [plain_name $name]"
}

# legal places for the new cells alone
detailed_placement
foreach inst $new_cells {
  set name [$inst getName]
  puts "eco: new [[$inst getMaster] getName] [plain_name $name] at [$inst getLocation]"
}

# scan
# Each new scan flop goes into the chain just ahead of the nearest chained flop on its own clock leaf, so it
# shifts in its own domain and adds one short wire to the chain.
set chain_of [dict create]
set chain_file [open $::env(ALIC_CHAINS)]
foreach line [split [string trim [read $chain_file]] \n] {
  lassign $line index order
  set position 0
  foreach name $order {
    dict set chain_of $name [list $index $position]
    incr position
  }
}
close $chain_file

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched 0
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set next NULL
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {[dict exists $chain_of [$sink getName]] &&
        ($next eq "NULL" || [distance $inst $sink] < [distance $inst $next])} {
      set next $sink
    }
  }
  if {$next eq "NULL"} {
    error "eco: no chained flop on the clock leaf [$leaf getName] of [$inst getName]"
  }
  set scan_in [$next findITerm SI]
  set scan_net [$scan_in getNet]
  [$inst findITerm SI] connect $scan_net
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  lassign [dict get $chain_of [$next getName]] index position
  puts "eco: scan chain $index, [plain_name [$inst getName]] ahead of [plain_name [$next getName]] (position $position), leaf [$leaf getName]"
  incr stitched
}
puts "eco: $stitched new scan flops stitched"

# route the nets whose pins changed
proc route_changes {} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::routed_nets $name] && [dict get $::routed_nets $name] eq [pin_list $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer \
    -output_drc [report_file eco1_drc.rpt]
  foreach net [$block getNets] {
    dict set ::routed_nets [$net getName] [pin_list $net]
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
}

route_changes

# repair
# The new cells are repaired on the routed and extracted wires, without the flow's margins, because every
# new cell costs a reroute. The released cells are held, so repair can only size the new cells and buffer
# nets. A round sees no wires on the nets that it buffers, so rounds repeat until nothing is left to repair.
proc violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

for {set round 1} {$round <= 4} {incr round} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set electrical [violations]
  puts [format "eco: repair round %d, setup %.1f ps, hold %.1f ps, %d slew and load violations" $round \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    break
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  if {$electrical > 0} {
    repair_design
  }
  repair_timing -setup -hold
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  route_changes
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# fill
filler_placement $fill_cells
global_connect
check_placement

# every released cell in its place
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    continue
  }
  incr kept
  if {[$inst getLocation] ne [lindex [dict get $released $name] 0]} {
    puts "eco: moved [plain_name $name]"
    incr moved
  }
}
puts "eco: [expr {[dict size $released] - $kept}] released cells removed, $moved moved"
if {$moved > 0} {
  error "eco: $moved released cells moved"
}

save_checkpoint
write_verilog -remove_cells $fill_cells $::env(ALIC_OUT).v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ALIC_OUT).spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ALIC_OUT).spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
