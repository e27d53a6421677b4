# stage, by the name of its database
set check_stage [file tail $::env(ALIC_OUT)]
if {![regexp {^0*(\d+)_} $check_stage -> check_step]} {
  error "checks: $check_stage has no stage number"
}

# warnings of an object query that finds nothing, and of a command that is left with nothing
set unmatched_queries [list {^\[WARNING STA-\d+\] .* not found\.}]
set empty_commands {}
if {[info exists ::env(ALIC_CHECK_HOOK)]} {
  source $::env(ALIC_CHECK_HOOK)
}

proc counted {count singular plural} {
  return "$count [expr {$count == 1 ? $singular : $plural}]"
}

proc matches_any {patterns line} {
  foreach pattern $patterns {
    if {[regexp $pattern $line]} {
      return 1
    }
  }
  return 0
}

# constraints that match nothing
# The timer only warns when a query finds nothing, so the output of every read_sdc in the stage is kept and
# its warnings counted. This file is therefore sourced before the constraints are read. A command warning that
# follows a query warning belongs to the same constraint and is not counted again.
set unmatched_constraints {}

proc watch_constraints {args} {
  utl::teeStringBegin
}

proc count_unmatched {args} {
  set after_query 0
  foreach line [split [utl::teeStringEnd] \n] {
    if {[matches_any $::unmatched_queries $line]} {
      lappend ::unmatched_constraints $line
      set after_query 1
    } elseif {[matches_any $::empty_commands $line]} {
      if {!$after_query} {
        lappend ::unmatched_constraints $line
      }
      set after_query 0
    } else {
      set after_query 0
    }
  }
}

trace add execution read_sdc enter watch_constraints
trace add execution read_sdc leave count_unmatched

# unconstrained endpoints
# Scan inputs are open until the chains are stitched, so this is checked from placement on.
proc unconstrained_endpoints {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints}
  set count 0
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      if {![regexp {(\d+) unconstrained endpoint} $text -> number]} {
        error "checks: check_setup warns of something else: $text"
      }
      incr count $number
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $count} {
    error "checks: check_setup counts $count unconstrained endpoints and lists [llength $pins]"
  }
  return $pins
}

# macros
# A memory stands on the site grid and the macro pitch from the core origin, within the core, clear of the
# other memories, and fixed.
proc illegal_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step_x [expr {round($::site_width * $dbu)}]
  set step_y [expr {round($::macro_pitch_y * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $step_x != 0 || ([$box yMin] - [$core yMin]) % $step_y != 0} {
      lappend faults [format "%s at %.3f %.3f um is off the macro grid" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return [list [llength $macros] $faults]
}

# supplies
# Every supply pin is on a net of its own kind that has grid wires, and each of these nets passes
# check_power_grid. This is checked once the grid is built.
proc unconnected_supplies {} {
  set block [ord::get_db_block]
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} {
      dict set grid [$net getName] [$net getSigType]
    }
  }
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        lappend faults "$pin is on no net"
      } elseif {![dict exists $grid [$net getName]] || [dict get $grid [$net getName]] ne $type} {
        lappend faults "$pin is on [$net getName], which no [string tolower $type] grid reaches"
      }
    }
  }
  dict for {name type} $grid {
    if {[catch {check_power_grid -net $name} passed] || !$passed} {
      lappend faults "the grid of $name fails check_power_grid"
    }
  }
  return [list $pins $faults]
}

# the stop
# The checks run as save_checkpoint is called, so that a stage that fails them writes no database.
proc run_checks {args} {
  set start [clock milliseconds]
  set results {}
  set totals {}

  dict set results constraints $::unmatched_constraints

  lassign [illegal_macros] macro_count macro_faults
  dict set results macros $macro_faults
  lappend totals [counted $macro_count macro macros]

  if {$::check_step >= 2} {
    lassign [unconnected_supplies] supply_count supply_faults
    dict set results supplies $supply_faults
    lappend totals [counted $supply_count "supply pin" "supply pins"]
  }

  if {$::check_step >= 3} {
    dict set results endpoints [unconstrained_endpoints]
  }

  set names {
    constraints {"constraint query that matches nothing" "constraint queries that match nothing"}
    macros {"illegal macro" "illegal macros"}
    supplies {"unconnected supply pin" "unconnected supply pins"}
    endpoints {"unconstrained endpoint" "unconstrained endpoints"}
  }
  set listing [open [report_file ${::check_stage}_checks.rpt] w]
  set summary {}
  set stops {}
  dict for {check faults} $results {
    lassign [dict get $names $check] singular plural
    lappend summary [counted [llength $faults] $singular $plural]
    foreach fault $faults {
      puts $listing "$check: $fault"
    }
    if {[llength $faults] > 0} {
      foreach fault [lrange $faults 0 9] {
        puts "$check: $fault"
      }
      if {[llength $faults] > 10} {
        puts "$check: [expr {[llength $faults] - 10}] more in [report_file ${::check_stage}_checks.rpt]"
      }
      lappend stops "stop: [counted [llength $faults] $singular $plural]"
    }
  }
  close $listing

  puts [format "checks after %s (%s): %s, in %.1f s" $::check_stage [join $totals ", "] [join $summary ", "] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  foreach line $stops {
    puts $line
  }
  if {[llength $stops] > 0} {
    error "$::check_stage stopped by the checks"
  }
}

trace add execution save_checkpoint enter run_checks
