set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# the clock domain of a register is the clock controller or multiplexer at the root of its clock pin
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    set name [plain_name [$source getName]]
    foreach {pattern domain} {u_occ_dp/* dp u_occ_tx/* tx u_ring_clk_mux/* ring} {
      if {[string match $pattern $name]} {
        return $domain
      }
    }
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
    if {$iterm eq "NULL"} {
      return unknown:$name
    }
  }
  return unknown
}

# A first stage takes its data from a register of another domain, through buffers and inverters at most. The
# kit's flops have only an inverted output, so synthesis often puts an inverter after the sending register.
proc first_stage {inst domain} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_register [$source getMaster]]} {
      return [expr {[clock_domain $source] ne $domain}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set iterm [$source findITerm A]
  }
  return 0
}

# scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain ni {dp tx ring}} {
    error "scan stitch: [$inst getName] has no known clock domain ($domain)"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $x $y $inst]
}

# chains per domain: one each, the rest to the domain with the longest chains
set chains [dict create]
dict for {domain members} $flops {
  dict set chains $domain 1
}
for {set count [dict size $chains]} {$count < $scan_chain_count} {incr count} {
  set longest ""
  set length 0
  dict for {domain members} $flops {
    set domain_length [expr {double([llength $members]) / [dict get $chains $domain]}]
    if {$domain_length > $length} {
      set longest $domain
      set length $domain_length
    }
  }
  dict incr chains $longest
}

# order by location: each chain takes a vertical stripe of its domain, runs north on the
# stripe's west half and back south on its east half, so that both ends lie near the south pins
proc snake {members direction} {
  set band [expr {round(5.4 * [$::block getDbUnitsPerMicron])}]
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr {[lindex $member 1] / $band}] $member
  }
  set order {}
  set row_keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set row_keys [lreverse $row_keys]
  }
  set east 1
  foreach key $row_keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    set east [expr {!$east}]
    lappend order {*}$row
  }
  return $order
}

set chain_list {}
dict for {domain members} $flops {
  set members [lsort -integer -index 0 $members]
  set count [dict get $chains $domain]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] north] \
      [snake [lrange $stripe $half end] south]]
    set order [lmap member $order {lindex $member 2}]
    # never end a chain on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last] $domain]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chain_list [list [lindex [lindex $stripe 0] 0] $domain $order]
  }
}

# stitch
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

set index 0
foreach chain [lsort -integer -index 0 $chain_list] {
  lassign $chain position domain order
  set previous [port_net scan_in\[$index\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the scan output replaces the constant that the netlist drives
  set out_bterm [$block findBTerm scan_out\[$index\]]
  set out_net [$out_bterm getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [driver_of $out_net]}]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    $out_bterm disconnect
    $out_bterm connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "scan chain %d: %-4s %5d flops, first %s, last %s" $index $domain [llength $order] \
    [plain_name [[lindex $order 0] getName]] [plain_name [[lindex $order end] getName]]]
  incr index
}
