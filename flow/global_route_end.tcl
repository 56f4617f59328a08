# BUFFER CHAINS
# The repair after global routing builds chains as well. The nets that their removal joins
# are routed incrementally, and the stage's own full route follows as after every other change.
# Hold is not repaired again here. On run R25's global routes a hold repair after the removal
# added 236 buffers and took setup from -1.45 to -2.52 ns without clearing hold, which the ECO
# stage repairs on the extracted routes.
global_route -start_incremental
source [file join [file dirname [info script]] buffer_chains.tcl]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_buffer_chains.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source [file join [file dirname [info script]] guides.tcl]
clear_congested_guides [ord::get_db_block]
