source [file dirname [info script]]/settings.tcl

# A scratch session on the routed base, read from its DEF. Every net but the changed revision bits is held as
# special wiring, so that the router can neither rip it up nor move it, and the new wiring is kept to the lowest
# layers. The wiring of the changed nets is then spliced into the base DEF.
foreach file $lef_files {
  read_lef $file
}
read_def $::env(ALIC_IN)
set block [ord::get_db_block]

# revision cells by query
set revision [expr {$::env(ALIC_REVISION)}]
set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_revision\[(\d+)\]/u_cell/u_(high|low)$} [plain_name [$inst getName]] -> bit side]} {
    dict set ties $bit $side $inst
  }
}
if {[dict size $ties] != 8} {
  error "eco2: [dict size $ties] revision cells found, 8 wanted"
}
set changed {}
set moved {}
foreach bit [lsort -integer [dict keys $ties]] {
  set high [dict get $ties $bit high]
  set low [dict get $ties $bit low]
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  set loads_high [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
  set loads_low [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
  if {($loads_high > 0) == ($loads_low > 0)} {
    error "eco2: revision bit $bit has $loads_high loads on its TIEHI and $loads_low on its TIELO"
  }
  set wanted [expr {($revision >> $bit) & 1}]
  set now [expr {$loads_high > 0}]
  puts "eco2: revision bit $bit reads $now, wanted $wanted"
  if {$now == $wanted} {
    continue
  }

  # The bit's net moves from one tie to the other, and the open net of the other tie moves back, so that
  # both ties keep a net as in the base.
  if {$wanted} {
    set net $low_net
    set from [$low findITerm L]
    set to [$high findITerm H]
    set open_net $high_net
  } else {
    set net $high_net
    set from [$high findITerm H]
    set to [$low findITerm L]
    set open_net $low_net
  }
  if {$open_net eq "NULL"} {
    set open_net [odb::dbNet_create $block revision_${bit}_open]
  }
  $from disconnect
  $to disconnect
  $to connect $net
  $from connect $open_net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
  lappend moved $open_net
  puts "eco2: [$net getName] moved from [[$from getInst] getName] to [[$to getInst] getName]"
}
if {[llength $changed] == 0} {
  error "eco2: no revision bit changes for revision [format 0x%02x $revision]"
}

# every other routed net held as special wiring
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held nets held, [llength $changed] to route"

# the changed nets on the lowest signal layers
# The global router wants every pin below its top layer, and the memory pins are on M4, so the layers above M3
# are kept in range but given no capacity.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M4-$top_signal_layer 1.0
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -output_drc [report_file eco2_drc.rpt] -verbose 1

# the nets to splice into the base, with the open nets that only changed their tie
set file [open $::env(ALIC_OUT).nets w]
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "eco2: [$net getName] was not routed"
  }
  puts $file "[$net getName] routed"
}
foreach net $moved {
  puts $file "[$net getName] open"
}
close $file
write_def $::env(ALIC_OUT).def
