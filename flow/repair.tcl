source [file join [file dirname [info script]] rc.tcl]

# Setup and hold repair at both corners on the legal placement, so that the clock
# tree starts from a repaired database. New cells are legalised and join the supplies.
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] buffer_chains.tcl]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
