source [file join [file dirname [info script]] guides.tcl]
clear_congested_guides [ord::get_db_block]

# CLOCK CHAINS
# The delay chains of the core clock's subtrees are set again from the global-route
# parasitics (clock_balance.tcl) once the repairs are done, and the changed nets are routed.
# Placed ahead of the repair, the step's edits stopped repair_design with EST-0104. The step
# runs only with CLOCK_BALANCE=1: the full route that follows the incremental one moved a leaf
# net across the link SRAM row in run R44 (u_link1.gen_entry[2], 0.145 to 0.287 ns at the slow
# corner), and six register clock pins went over 150 ps at the typical corner.
if {[env_var_equals CLOCK_BALANCE 1]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  ::global_route -start_incremental
  balance_clock_chains core_clk
  detailed_placement
  ::global_route -end_incremental
  clear_congested_guides [ord::get_db_block]
}
