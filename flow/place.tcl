source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/check_place.tcl
load_checkpoint

# first placement, for the scan order and the correlation fence
global_placement -timing_driven -routability_driven -density $place_density

# the spare pool of the variant that carries one, ahead of the scan chains
set spares [info exists ::env(ALIC_SPARES)]
if {$spares} {
  source [file dirname [info script]]/spares.tcl
  insert_spare_pool
}

source [file dirname [info script]]/scan_stitch.tcl

# a buffer at each input port that meets logic directly, the chain heads included
# buffer_ports leaves out inputs that a mode holds by case analysis, so these are inserted one by one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered]
  # timing repair removes buffers on paths with slack, these included
  set_dont_touch $buffer
  puts "input port [$bterm getName]: buffer added ahead of [llength $loads] pins"
}

# the correlation recursion closes in one cycle, so its unit is held together in a fence where the first
# placement put it, sized at half density so that repair buffers find room
set members {}
set member_area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match u_eng/u_corr/* [plain_name [$inst getName]]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}

# the parts of a box that lie on rows, merged where rows above each other give the same span
proc row_boxes {x0 y0 x1 y1} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set left [expr {max($x0, [$box xMin])}]
    set right [expr {min($x1, [$box xMax])}]
    set bottom [expr {max($y0, [$box yMin])}]
    set top [expr {min($y1, [$box yMax])}]
    if {$left < $right && $bottom < $top} {
      lappend spans [list $left $bottom $right $top]
    }
  }
  set boxes {}
  foreach span [lsort -integer -index 1 [lsort -integer -index 0 $spans]] {
    lassign $span left bottom right top
    set last [lindex $boxes end]
    if {$last ne "" && [lindex $last 0] == $left && [lindex $last 2] == $right && [lindex $last 3] == $bottom} {
      lset boxes end 3 $top
    } else {
      lappend boxes $span
    }
  }
  return $boxes
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

if {[llength $members] > 0} {
  set side [expr {round(sqrt($member_area / 0.5) * $dbu)}]
  set core [$block getCoreArea]
  if {[llength $fence_centre] == 2} {
    # an outline that moves the group gives the fence's centre
    lassign $fence_centre centre_x centre_y
    set centre_x [expr {round($centre_x * $dbu)}]
    set centre_y [expr {round($centre_y * $dbu)}]
  } else {
    set centre_x [expr {round($sum_x / [llength $members])}]
    set centre_y [expr {round($sum_y / [llength $members])}]
  }
  set x0 [expr {min(max($centre_x - $side / 2, [$core xMin]), [$core xMax] - $side)}]
  set y0 [expr {min(max($centre_y - $side / 2, [$core yMin]), [$core yMax] - $side)}]
  set needed [expr {2.0 * $member_area * $dbu * $dbu}]
  if {$fence_on_rows} {
    # Where the band between the memories is barely wider than the fence, a square at the centroid can reach
    # over a memory and its halo. The fence then takes only rows, at the nearest place, in steps of eight rows,
    # where at least twice the group's area is free.
    set side [expr {int(ceil(sqrt($member_area / 0.5) * $dbu))}]
    set step [expr {round(8 * $row_height * $dbu)}]
    set start_x $x0
    set start_y $y0
    set found 0
    for {set ring 0} {$ring <= 20 && !$found} {incr ring} {
      set candidates {}
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) == $ring} {
            lappend candidates [list [expr {$i * $i + $j * $j}] $i $j]
          }
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance i j
        set x [expr {min(max($start_x + $i * $step, [$core xMin]), [$core xMax] - $side)}]
        set y [expr {min(max($start_y + $j * $step, [$core yMin]), [$core yMax] - $side)}]
        set boxes [row_boxes $x $y [expr {$x + $side}] [expr {$y + $side}]]
        if {[boxes_area $boxes] >= $needed} {
          set x0 $x
          set y0 $y
          set found 1
          break
        }
      }
    }
    if {!$found} {
      set boxes [row_boxes $start_x $start_y [expr {$start_x + $side}] [expr {$start_y + $side}]]
    }
  } else {
    set boxes [list [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]]
  }
  set free [expr {[boxes_area [row_boxes $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]] / ($dbu * $dbu)}]
  puts [format "correlation fence: %d cells, %.1f um2, %.1f um square at %.1f %.1f um, %.1f um2 of rows free in %d boxes" \
    [llength $members] $member_area [expr {$side / double($dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] $free [llength $boxes]]
  if {$fence_on_rows && $free < 2.0 * $member_area} {
    error [format "correlation fence: %.1f um2 of rows free, under twice the group's %.1f um2" $free $member_area]
  }
  set region [odb::dbRegion_create $block correlation]
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
  }
  set group [odb::dbGroup_create $region correlation]
  foreach inst $members {
    $group addInst $inst
  }
}

global_placement -timing_driven -routability_driven -density $place_density -incremental

# each memory clock gate at its memory's clock pin, so that the gated net stays a short stub
foreach iterm [memory_clock_pins] {
  foreach driver [[$iterm getNet] getITerms] {
    set gate [$driver getInst]
    if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set gate_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [[$gate getMaster] getWidth] : [$box xMax]}]
    $gate setLocation $gate_x $pin_y
    puts [format "%s placed at %s/%s, %.1f %.1f um" [plain_name [$gate getName]] [plain_name [[$iterm getInst] getName]] \
      [[$iterm getMTerm] getName] [expr {$gate_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  }
}

# The global placer keeps out of the capture channels, so the buffers of south pins in a channel's mouth drift
# above the memories and leave the SoC's driver a long wire. An outline that wants them back puts each at its pin,
# for legalization to take the nearest free site.
if {$port_buffers_at_pins} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    set bterms [[[$inst findITerm A] getNet] getBTerms]
    if {[llength $bterms] != 1} {
      continue
    }
    set box [[lindex $bterms 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
}

if {$spares} {
  place_revision_cells
  release_spare_pool
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement
if {$spares} {
  check_spare_reach
}

# results
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file place_timing.rpt]

save_checkpoint
