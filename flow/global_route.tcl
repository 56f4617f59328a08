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
# Repair after global routing is off (SKIP_INCREMENTAL_REPAIR in the flow settings), so the
# incremental routes left are the antenna repair's. They get 100 congestion rounds rather
# than the 30 of the last full route.
rename ::global_route ::global_route_rounds
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
    lappend args -congestion_iterations 100
  }
  set result [::global_route_rounds {*}$args]
  grt::set_congestion_iterations 100
  return $result
}
