source [file dirname [info script]]/settings.tcl
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# clock controllers at the centre of their domains' registers
foreach {controller output} {u_occ_dp u_occ_dp/u_mux/u_cell u_occ_tx u_occ_tx/u_mux/u_cell \
    u_ring_clk_mux u_ring_clk_mux/u_cell} {
  set net [[[find_instance $output] findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set centre_x [expr {round($sum_x / $count)}]
  set centre_y [expr {round($sum_y / $count)}]
  foreach inst [$block getInsts] {
    if {[string match $controller/* [plain_name [$inst getName]]]} {
      $inst setLocation $centre_x $centre_y
    }
  }
  puts [format "%s placed at %.1f %.1f um, centre of %d sinks" $controller \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $count]
}
detailed_placement

# the tree builder would give the memories a tree of their own, clocked apart from their registers,
# so their clock pins are taken off now and hung on the register tree afterwards. A memory behind its own
# clock gate is hung by the gate's clock pin.
set macro_clocks {}
foreach iterm [memory_clock_pins] {
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set iterm [[$driver getInst] findITerm CLK]
  }
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

set cts_options [expr {[info exists ::env(ALIC_CTS_OPTIONS)] ? $::env(ALIC_CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets {*}$cts_options

# Each memory clock pin gets a buffer of its own beside the pin, a twin of the nearest register leaf buffer of
# its clock and driven from the same net, so that the memory is clocked with the registers of that leaf. Hung on
# the leaf itself, a far memory put up to 70 um of wire on a small leaf buffer, over the clock slew limit. A
# memory clock gate, which stands beside its pin, takes the twin's place on that net.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set leaf_buffer [$driver getInst]
    lassign [$leaf_buffer getLocation] x y
    dict set leaves [$net getName] [list $x $y $leaf_buffer [[clock_root $net] getName]]
  }
}
set count 0
set gates {}
foreach macro_clock $macro_clocks {
  lassign $macro_clock iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf x y leaf_buffer leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of clock $root for [plain_name [[$iterm getInst] getName]]"
  }
  $iterm connect [[$best findITerm A] getNet]
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster $memory_gate_cell]
    lappend gates [list $iterm $best]
    puts [format "%s hung beside %s, which stands %.1f um away" [plain_name [[$iterm getInst] getName]] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
    continue
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pin \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_memory_$count -net_name clknet_memory_$count
  incr count
  puts [format "%s/%s beside a twin of %s, which stands %.1f um away" [plain_name [[$iterm getInst] getName]] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# timing with the tree in place
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# A gate can be slower than the leaf buffer whose place it takes, which clocks its memory pin late. Each gate
# is tried on the input net of its leaf buffer and on the nets up to two buffer levels above, and is kept on
# the one that brings its memory pin nearest the output of that leaf buffer.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

foreach gate $gates {
  lassign $gate iterm leaf
  set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
  foreach sink [$gated_net getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set memory_pin $sink
    }
  }
  set candidates {}
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    lappend candidates $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best_net ""
  set best_offset inf
  foreach net $candidates {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $memory_pin] - [pin_arrival [$leaf findITerm Y]]}]
    if {abs($offset) < abs($best_offset)} {
      set best_net $net
      set best_offset $offset
    }
  }
  $iterm disconnect
  $iterm connect $best_net
  puts [format "%s on %s, %d levels above its leaf: memory pin %+.1f ps from the leaf output" \
    [plain_name [[$iterm getInst] getName]] [$best_net getName] [lsearch $candidates $best_net] $best_offset]
}
if {[llength $gates] > 0} {
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_checkpoint
