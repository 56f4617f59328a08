source [file join [file dirname [info script]] rc.tcl]

# CLOCK NET RULES
# With the tree's non-default rules kept, the repair's incremental global route stopped with
# GRT-0183 (heap underflow) on a gated clock net in run R15. The rules are taken off.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# LAYER ADJUSTMENTS
# Metal2 carries the pin access under the rows, so the router's guides are kept off it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ANTENNA DIODES
source [file join [file dirname [info script]] antenna.tcl]

# INCREMENTAL ROUTES
# The repair after global routing ends each of its incremental routes without the stage's
# arguments, so without an overflow allowance. In the clean run of 7804c95 the first one,
# after 262 buffers and the legalizer's moves, stopped the stage (GRT-0232), where the
# full route before it had ended with no overflow. Incremental routes keep what overflow
# is left, and the detailed router clears it from unmarked guides.
rename ::global_route ::global_route_without_allowance
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  ::global_route_without_allowance {*}$args
}
