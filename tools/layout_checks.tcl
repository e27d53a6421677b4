# laypnr's own warnings for constraints that match nothing, added to those that flow/check_place.tcl counts

# a filter that keeps nothing
lappend unmatched_queries {^\[WARNING STA-3486\] }

# an exception with an empty list, or a command that names nothing
lappend empty_commands {^\[WARNING STA-047[12]\] } {^\[WARNING STA-9730\] }
