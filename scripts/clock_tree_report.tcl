source [file dirname [info script]]/../flow/settings.tcl

set mode $::env(ALIC_MODE)
set corner $::env(ALIC_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

# one corner a session, so that late and early arrivals are that corner's own
foreach file $lef_files {
  read_lef $file
}
foreach file [corner_libraries [string toupper $corner]] {
  read_liberty $file
}
read_db $::env(ALIC_IN)
read_sdc $::env(ALIC_SDC)
set_propagated_clock [all_clocks]
set_parasitics
if {[info exists ::env(ALIC_SPEF)]} {
  read_spef $::env(ALIC_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# every register and memory clock pin reached from the controller's output through the tree and its clock
# gates, each with the gate that it is behind, if any
proc clock_sinks {output} {
  set sinks {}
  set frontier [list [list [[[find_instance $output] findITerm Y] getNet] ""]]
  set seen {}
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net gate
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set pin_name [string map {\\ ""} [$inst getName]]/$pin
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] $gate]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend frontier [list [[$inst findITerm GCLK] getNet] [string map {\\ ""} [$inst getName]]]
      } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
        lappend sinks [list register $pin_name $gate]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [list memory $pin_name $gate]
      } else {
        lappend sinks [list other $pin_name $gate]
      }
    }
  }
  return $sinks
}

set failed 0
set listing [open [report_file clock_tree_${mode}_${corner}.txt] w]
foreach {domain controller} {clk_dp u_occ_dp clk_tx u_occ_tx} {
  set sinks [clock_sinks $controller/u_mux/u_cell]
  set counts [dict create register 0 memory 0 other 0]
  set latest -inf
  set earliest inf
  set gated {}
  foreach sink $sinks {
    lassign $sink kind name gate
    dict incr counts $kind
    if {$kind eq "memory" && $gate ne ""} {
      lappend gated [format "%s %.1f ps behind %s" $name [get_property [get_pins $name] arrival_max_rise] $gate]
    }
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts $listing [format "%s %-8s %8.1f %s" $domain $kind $arrival $name]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }

  # the controller's own registers run ahead of its gate and exchange no data with the domain
  set own {}
  foreach inst [$block getInsts] {
    if {[string match $controller/* [plain_name [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend own [string map {\\ ""} [$inst getName]]
    }
  }

  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "met" : "MISSED"}]
  if {$verdict ne "met"} {
    set failed 1
  }
  puts [format "%s %s %s: %d registers, %d memory pins, %d other pins behind %s/u_mux" $domain $mode $corner \
    [dict get $counts register] [dict get $counts memory] [dict get $counts other] $controller]
  puts [format "  insertion %.1f ps (at most %.0f) at %s" $latest $insertion_limit $latest_pin]
  puts [format "  earliest  %.1f ps at %s" $earliest $earliest_pin]
  puts [format "  skew      %.1f ps (at most %.0f): %s" $skew $skew_limit $verdict]
  puts "  memory pins behind a clock gate, counted above: [llength $gated]"
  foreach line $gated {
    puts "    $line"
  }
  puts "  left out, ahead of the gate: [join $own {, }]"
}
close $listing

if {$failed} {
  error "clock tree targets missed in $mode at $corner"
}
