source [file dirname [info script]]/settings.tcl
read_libraries
read_verilog $::env(ALIC_NETLIST)
link_design alic

# the scan flops of the released design, swapped in as the flow swaps them after the floorplan
source [file dirname [info script]]/scan_swap.tcl

# every released register keeps its chain, place and neighbours, so the layout keeps its scan wiring
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [plain_name [$inst getName]]_scan]
    $iterm connect $net
  }
  return $net
}

set chained [dict create]
set chain_file [open $::env(ALIC_CHAINS)]
foreach line [split [string trim [read $chain_file]] \n] {
  lassign $line index order
  set previous [port_net scan_in\[$index\]]
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco netlist: the released scan flop $name is gone"
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    dict set chained $name $index
  }

  # the scan output replaces the constant that the netlist drives
  set out_bterm [$block findBTerm scan_out\[$index\]]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
close $chain_file

# new scan flops are stitched in the layout, beside their nearest chained neighbour
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend new_flops [$inst getName]
  }
}
puts "eco netlist: [dict size $chained] chained flops, [llength $new_flops] new"
foreach name [lsort $new_flops] {
  puts "  new [plain_name $name]"
}
write_verilog $::env(ALIC_OUT)
