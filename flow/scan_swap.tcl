set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet scan_en]

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [plain_name $name]]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains"
foreach name [lsort $kept] {
  puts "  kept [plain_name $name]"
}
