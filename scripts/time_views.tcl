# the stand-alone timer sets no thread count
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source flow/settings.tcl

# sequential libraries from the copies whose ICG clock arcs have no when condition
set corner $::env(ALIC_CORNER)
foreach library [corner_libraries $corner] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set library $::env(ALIC_LIBRARY_COPIES)/[file tail $library]
  }
  read_liberty $library
}

# the block's own timing model, under a top that holds it as one cell
if {[info exists ::env(ALIC_MODEL)]} {
  read_liberty $::env(ALIC_MODEL)
}
read_verilog $::env(ALIC_NETLIST)
link_design [expr {[info exists ::env(ALIC_TOP)] ? $::env(ALIC_TOP) : "alic"}]

# A load set after the parasitics is timed wrongly, so the SPEF is read after the constraints.
read_sdc $::env(ALIC_SDC)
if {[info exists ::env(ALIC_SPEF)]} {
  read_spef $::env(ALIC_SPEF)
}

# Times in ns to the attosecond: the reference register is the one nearest the mean arrival, and two registers
# can lie within a femtosecond of it, so a rounded arrival can pick another register than sign-off does.
proc ns {time} {
  format %.9f [expr {$time / 1000.0}]
}

proc arrival_text {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  return [sta::redirect_string_end]
}

# early and late arrival at every register clock pin, macros and clock gates aside
if {[info exists ::env(ALIC_ARRIVALS)]} {
  set out [open $::env(ALIC_ARRIVALS) w]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {$master in $::macro_masters || [string match ICG* $master]} {
        continue
      }
      set text [arrival_text $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        puts $out [join [list $name [get_full_name $pin] [ns $early] [ns $late]] \t]
      }
    }
  }
  close $out
}

# read-back report
if {[info exists ::env(ALIC_REPORT)]} {
  set out [open $::env(ALIC_REPORT) w]
  puts $out "corner\t$corner"
  puts $out "worst\tsetup\t[ns [worst_slack -max]]"
  puts $out "worst\thold\t[ns [worst_slack -min]]"

  # reference pins of the port delays, with their arrivals
  set file [open $::env(ALIC_SDC)]
  set text [read $file]
  close $file
  set references {}
  foreach {match clock pin} [regexp -all -inline -- {get_clocks \{([^\}]+)\}[^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  dict for {clock pin} $references {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [arrival_text [get_pins $pin]] -> early late]} {
      puts $out [join [list reference $clock $pin [ns $early] [ns $late]] \t]
    }
  }

  # worst slack of each budgeted port, setup and hold
  if {[info exists ::env(ALIC_PORTS)] && $::env(ALIC_PORTS) ne ""} {
    foreach port [get_ports $::env(ALIC_PORTS)] {
      set name [get_full_name $port]
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
        if {[llength $paths]} {
          puts $out [join [list port $check $name [ns [get_property [lindex $paths 0] slack]]] \t]
        }
      }
    }
  }
  puts $out end
  close $out
}
