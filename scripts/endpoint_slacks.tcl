source [file dirname [info script]]/timing_session.tcl

# the worst path to every endpoint with less than the margin
set margin [expr {[info exists ::env(ALIC_MARGIN)] ? $::env(ALIC_MARGIN) : 0.0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
  -format end -digits 1 > $::env(ALIC_OUT)
report_worst_slack -max -digits 1
