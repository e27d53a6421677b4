source [file dirname [info script]]/../../flow/settings.tcl

read_db $::env(ALIC_IN)
set block [ord::get_db_block]

# first register behind the data path controller, found through the buffers of the tree
set frontier [list [[[find_instance u_occ_dp/u_mux/u_cell] findITerm Y] getNet]]
set leaf NULL
while {$leaf eq "NULL" && [llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend frontier [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend frontier [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set leaf $iterm
      break
    }
  }
}
if {$leaf eq "NULL"} {
  error "clock leaf delay: no register behind u_occ_dp"
}

# a chain of hold buffers between the leaf net and the register's clock pin
set register [$leaf getInst]
set previous [$leaf getNet]
lassign [$register getLocation] x y
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set delay_stages 8
$leaf disconnect
for {set index 0} {$index < $delay_stages} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block fault_clock_delay_net_$index]
  [$buffer findITerm Y] connect $previous
}
$leaf connect $previous
puts "clock leaf delay: $delay_stages buffers ahead of [plain_name [$register getName]]/CLK"

write_db $::env(ALIC_OUT)
