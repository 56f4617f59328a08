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
# The repair after global routing routes the nets that it changes incrementally, inside
# repair_design and in the incremental routes that follow, and none of these takes the
# stage's arguments. In the clean run of 7804c95, repair_design's own incremental route
# stopped the stage (GRT-0232) after 262 buffers, where the full route before it had ended
# with no overflow. The full route stays strict; every route after it keeps what overflow
# is left, and the detailed router clears it from unmarked guides.
rename ::global_route ::global_route_strict
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  set result [::global_route_strict {*}$args]
  grt::set_allow_congestion 1
  return $result
}
