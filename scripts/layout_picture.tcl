source [file dirname [info script]]/../flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(ALIC_DEF)

set block [ord::get_db_block]
set folder [file normalize $::env(ALIC_PICTURES)]
file mkdir $folder
set views [expr {[info exists ::env(ALIC_VIEWS)] ? $::env(ALIC_VIEWS) : {placed routed routed_corner clocks}}]
if {[info exists ::env(ALIC_START_DEF)] && ![info exists ::env(ALIC_VIEWS)]} {
  lappend views eco
}
set width [expr {[info exists ::env(ALIC_PICTURE_WIDTH)] ? $::env(ALIC_PICTURE_WIDTH) : 1200}]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# clock nets by domain
# Each domain is traced forward from its port through buffers, gates and multiplexers. A net that two ports
# reach, such as an OCC output that scan_clk also drives, stays with the first port in this list. The highlight
# groups draw red, yellow, cyan and magenta.
set domains {clk_dp 4 clk_tx 1 clk_ring 2 scan_clk 3}
set clock_nets {}
set clock_cells {}
foreach {port group} $domains {
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          dict set clock_cells [[$iterm getInst] getName] $group
          lappend frontier $next
        }
      }
    }
  }
}
puts "clock nets: [dict size $clock_nets], clock tree cells: [dict size $clock_cells]"

# corner crop at the macro nearest the south-west corner of the die
# The window holds the top of that macro's pin edge, the channel beside it and the cells above.
set die [$block getDieArea]
set nearest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
set box [$nearest getBBox]
set pin_edge [expr {[$nearest getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
set corner_x [microns $pin_edge]
set corner_y [microns [$box yMax]]
set corner_area [lmap value [list [expr {$corner_x - 12}] [expr {$corner_y - 12}] [expr {$corner_x + 24}] [expr {$corner_y + 12}]] {
  format %.3f $value
}]
puts "corner crop at [$nearest getName]: $corner_area"

# cells that an ECO added, against the components of the DEF that it started from
set new_cells {}
if {[info exists ::env(ALIC_START_DEF)]} {
  set start [dict create]
  set def [open $::env(ALIC_START_DEF)]
  set in_components 0
  while {[gets $def line] >= 0} {
    if {[string match {COMPONENTS *} $line]} {
      set in_components 1
    } elseif {[string match {END COMPONENTS*} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set start $name 1
    }
  }
  close $def
  set changed_box {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]] || [dict exists $start $name]} {
      continue
    }
    lappend new_cells $name
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$changed_box eq ""} {
      set changed_box $corners
    } else {
      lassign $changed_box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set changed_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  puts "new cells: [llength $new_cells] within $changed_box"
}

# the spare pool and the revision cells, and the nets that a metal-only change rerouted
set spare_cells {}
set revision_cells {}
set revision_box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spare_cells $name
  } elseif {[regexp {g_revision.*u_cell} $name]} {
    lappend revision_cells $name
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$revision_box eq ""} {
      set revision_box $corners
    } else {
      lassign $revision_box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set revision_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
}
set rerouted_nets {}
if {[info exists ::env(ALIC_ECO_NETS)]} {
  set file [open $::env(ALIC_ECO_NETS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 1] eq "routed"} {
      lappend rerouted_nets [lindex $line 0]
    }
  }
  close $file
}
if {[llength $spare_cells] > 0 && ![info exists ::env(ALIC_VIEWS)]} {
  lappend views spares
}
puts "spare cells: [llength $spare_cells], revision cells: [llength $revision_cells] within $revision_box"

proc show {control visible} {
  gui::set_display_controls $control visible $visible
}

proc picture {view args} {
  set file $::folder/alic_$view.png
  file delete $file
  save_image -width $::width {*}$args $file
  if {![file isfile $file]} {
    error "no picture written for $view"
  }
  puts "wrote $file"
}

proc draw {} {
  gui::fit
  show {Instances/Physical/*} false
  show {Misc/Instances/Names} true
  show {Misc/Instances/Pins} false
  show {Misc/Scale bar} true
  show {Blockages/*} true
  show {Nets/Power} false
  show {Nets/Ground} false

  if {"placed" in $::views} {
    show {Nets/Signal} false
    show {Nets/Clock} false
    picture placed
  }

  show {Nets/Signal} true
  show {Nets/Clock} true
  if {"routed" in $::views} {
    picture routed
  }
  if {"routed_corner" in $::views} {
    show {Misc/Instances/Pins} true
    picture routed_corner -area $::corner_area
    show {Misc/Instances/Pins} false
  }

  # clock nets and tree cells in the colour of their domain over the bare cells
  if {"clocks" in $::views} {
    show {Nets/Signal} false
    dict for {name group} $::clock_nets {
      gui::highlight_net $name $group
    }
    dict for {name group} $::clock_cells {
      gui::highlight_inst $name $group
    }
    picture clocks
    gui::clear_highlights -1
  }

  # the cells that the ECO added, in red over the bare layout, on the whole die and around them
  if {"eco" in $::views} {
    show {Nets/Signal} false
    show {Nets/Clock} false
    foreach name $::new_cells {
      gui::highlight_inst $name 4
    }
    picture eco_cells
    lassign $::changed_box x0 y0 x1 y1
    picture eco_cells_zoom -area [list [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]]
    gui::clear_highlights -1
  }

  # spare cells in red and revision cells in yellow over the bare layout, and the revision cells close up with
  # the rerouted nets in cyan
  if {"spares" in $::views} {
    show {Nets/Signal} false
    show {Nets/Clock} false
    foreach name $::spare_cells {
      gui::highlight_inst $name 4
    }
    foreach name $::revision_cells {
      gui::highlight_inst $name 1
    }
    picture spares
    foreach name $::rerouted_nets {
      gui::highlight_net $name 2
    }
    lassign $::revision_box x0 y0 x1 y1
    picture revision_zoom -area [list [expr {$x0 - 3}] [expr {$y0 - 3}] [expr {$x1 + 3}] [expr {$y1 + 3}]]
    gui::clear_highlights -1
  }
}

# highlights need the viewer, which runs off screen here
gui::show draw false
