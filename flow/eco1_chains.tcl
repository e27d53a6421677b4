source [file dirname [info script]]/settings.tcl
read_libraries
read_db $::env(ALIC_IN)
set block [ord::get_db_block]

# scan chains of the released database, from each scan output back to its scan input, through the
# buffers, delay cells and inverter pairs that repair put on the chain
proc chain_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco chains: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && !$inverted} {
      return [list flop [$inst getName]]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "eco chains: [$inst getName] ($master) on a scan path"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco chains: no source within 32 cells of [$net getName]"
}

set out [open $::env(ALIC_CHAINS) w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set order {}
  lassign [chain_source [[$block findBTerm scan_out\[$index\]] getNet]] kind name
  while {$kind eq "flop"} {
    set order [linsert $order 0 $name]
    set inst [$block findInst $name]
    lassign [chain_source [[$inst findITerm SI] getNet]] kind name
  }
  if {$name ne "scan_in\[$index\]"} {
    error "eco chains: chain $index starts at $name"
  }
  puts $out [list $index $order]
  puts "eco chains: chain $index, [llength $order] flops"
}
close $out
