# pool mix, each cell by its master and count, in the main flavor
set spare_mix {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_columns 8
set spare_rows 5
# every standard cell within this distance of a cluster, in um
set spare_reach 30.0
# a grid point is dropped where less than this share of its grid cell is free for standard cells
set spare_min_free 0.2

proc spare_name {column row} {
  return spare_c${column}_r$row
}

# areas closed to standard cells: macros with their halo, and hard placement blockages. The channels between the
# capture memories are soft blockages, which repair buffers may still use, so they count as open.
proc closed_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_row_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# free share of a window, sampled on a 1 um grid
proc free_share {x0 y0 x1 y1 boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set free 0
  set total 0
  for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
    for {set y [expr {$y0 + $dbu / 2}]} {$y < $y1} {incr y $dbu} {
      incr total
      if {![inside_any $x $y $boxes]} {
        incr free
      }
    }
  }
  return [expr {$total == 0 ? 0.0 : double($free) / $total}]
}

# nearest free point to a grid point, searched in growing rings of one row height
proc nearest_free {x y boxes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  for {set ring 0} {$ring < 400} {incr ring} {
    set best ""
    set best_distance inf
    for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {-$ring}] $ring [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
          continue
        }
        if {[inside_any $px $py $boxes]} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "spares: no free place near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc nearest_register_clock {x y} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The pool goes in after the first global placement, so that its flops are stitched with the others. Its cells
# are held FIRM through the incremental placement and released before legalization, which puts each at the
# nearest legal place to its grid point.
proc insert_spare_pool {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes [closed_boxes]
  set scan_enable [$block findNet scan_en]
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($::spare_columns)}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($::spare_rows)}]
  set row_step [expr {round($::row_height * $dbu)}]
  set site_step [expr {round($::site_width * $dbu)}]
  set ::spare_clusters {}

  for {set row 0} {$row < $::spare_rows} {incr row} {
    for {set column 0} {$column < $::spare_columns} {incr column} {
      set x0 [expr {round([$core xMin] + $column * $pitch_x)}]
      set y0 [expr {round([$core yMin] + $row * $pitch_y)}]
      set x1 [expr {round($x0 + $pitch_x)}]
      set y1 [expr {round($y0 + $pitch_y)}]
      set share [free_share $x0 $y0 $x1 $y1 $boxes]
      if {$share < $::spare_min_free} {
        puts [format "spares: grid point %d %d dropped, %.0f%% of its cell free" $column $row [expr {100 * $share}]]
        continue
      }
      lassign [nearest_free [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $boxes] x y
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
      set name [spare_name $column $row]

      # ties first, then the gates, then the flop, side by side along the row
      set low_tie [odb::dbInst_create $block [$db findMaster $::spare_tie_low] ${name}_tie_low]
      set high_tie [odb::dbInst_create $block [$db findMaster $::spare_tie_high] ${name}_tie_high]
      set low [odb::dbNet_create $block ${name}_low]
      [$low_tie findITerm L] connect $low
      set cells [list $low_tie $high_tie]
      foreach {master count} $::spare_mix {
        regexp {^([A-Z]+[0-9]*)} $master -> kind
        for {set index 0} {$index < $count} {incr index} {
          set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_[string tolower $kind]_$index]
          foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          lappend cells $gate
        }
      }
      set flop [odb::dbInst_create $block [$db findMaster $::spare_flop] ${name}_flop]
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $scan_enable
      set clock [nearest_register_clock $x $y]
      if {$clock eq "NULL"} {
        error "spares: no clocked register near $name"
      }
      [$flop findITerm CLK] connect $clock
      lappend cells $flop

      # supplies of the new cells alone: a global connection would also mend any other cell's open supply pin,
      # which the placement checks must see
      foreach cell $cells {
        foreach iterm [$cell getITerms] {
          switch [$iterm getSigType] {
            POWER {
              $iterm connect [$block findNet VDD]
              $iterm setSpecial
            }
            GROUND {
              $iterm connect [$block findNet VSS]
              $iterm setSpecial
            }
          }
        }
      }

      set width 0
      foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
      }
      set cell_x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_step) * $site_step}]
      foreach cell $cells {
        $cell setLocation $cell_x $y
        $cell setPlacementStatus FIRM
        if {$cell ne $flop} {
          $cell setDoNotTouch 1
        }
        incr cell_x [[$cell getMaster] getWidth]
      }
      lappend ::spare_clusters [list $name $x $y $cells]
      puts [format "spares: %s at %.2f %.2f um, %d cells, flop on %s" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [llength $cells] [$clock getName]]
    }
  }
  puts "spares: [llength $::spare_clusters] clusters"
}

# released before legalization
proc release_spare_pool {} {
  foreach cluster $::spare_clusters {
    lassign $cluster name x y cells
    foreach cell $cells {
      $cell setPlacementStatus PLACED
    }
  }
}

# Every standard cell must lie within reach of a cluster. This is judged on legal places, repair buffers
# included, because global placement leaves a cell near a pin under a macro's edge far from where it lands.
proc check_spare_reach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach cluster $::spare_clusters {
    lassign $cluster name x y cells
    lappend centres [list $x $y]
  }
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "spares: farthest cell %s, %.1f um from a cluster" [plain_name $worst_name] [expr {$worst / $dbu}]]
  if {$worst / $dbu > $::spare_reach} {
    error [format "spares: %s lies %.1f um from the nearest cluster, more than %.0f um" [plain_name $worst_name] \
      [expr {$worst / $dbu}] $::spare_reach]
  }
}

# Each revision bit keeps both ties. The open one goes beside the one that drives the bit, so that a change of
# the bit moves its net by a short wire.
proc place_revision_cells {} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*g_revision\[\d+\]/u_cell)/u_(high|low)$} [plain_name [$inst getName]] -> cell side]} {
      dict set pairs $cell $side $inst
      $inst setDoNotTouch 1
    }
  }
  dict for {cell ties} $pairs {
    if {![dict exists $ties high] || ![dict exists $ties low]} {
      error "revision: $cell has lost a tie"
    }
    set high [dict get $ties high]
    set low [dict get $ties low]
    set high_net [[$high findITerm H] getNet]
    if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
      set driver $high
      set open $low
    } else {
      set driver $low
      set open $high
    }
    lassign [$driver getLocation] x y
    $open setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    puts "revision: $cell driven by [[$driver getMaster] getName]"
  }
  puts "revision: [dict size $pairs] cells"
}
