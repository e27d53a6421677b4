foreach library $::env(ALIC_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ALIC_NETLIST)
link_design alic

# the effective constraints are written in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ALIC_SDC)
read_spef $::env(ALIC_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set folder $::env(ALIC_RECORDS)
report_worst_slack -max -digits 6 > $folder/worst.txt
report_worst_slack -min -digits 6 >> $folder/worst.txt

# correlation recursion
# Every enabled cycle the head entry ring[0] is decayed, accumulated and written into ring[35].
proc registers {prefix} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "no register starts with $prefix"
  }
  return $found
}
set accumulator [registers {u_eng.u_corr.ring[35]}]
set head [registers {u_eng.u_corr.ring[0]}]

set format {-format full_clock_expanded -fields {slew cap fanout} -digits 4}
report_checks -path_delay max -to $accumulator {*}$format > $folder/accumulator.rpt
report_checks -path_delay max -from $head -to $accumulator {*}$format > $folder/loop.rpt
