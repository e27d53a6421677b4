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
# so their clock pins are taken off now and hung on the register tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

set cts_options [expr {[info exists ::env(ALIC_CTS_OPTIONS)] ? $::env(ALIC_CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets {*}$cts_options

# Each memory clock pin gets a buffer of its own beside the pin, a twin of the nearest register leaf buffer of
# its clock and driven from the same net, so that the memory is clocked with the registers of that leaf. Hung on
# the leaf itself, a far memory put up to 70 um of wire on a small leaf buffer, over the clock slew limit.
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
