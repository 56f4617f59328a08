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
# The supply via stacks from the Metal1 rails to each TopMetal1 strap take Metal5 tracks in the
# gcells under the strap. At 0.15 on Metal5, the centre straps (x = 1,598 and 1,612 um), where
# the east-west traffic is heaviest, kept 23 overflows in the clean run of c6e5d97 (1 to 2
# tracks a gcell), and global routing stopped the run. 0.10 routed it without overflow. The same
# column then kept one Metal3 overflow with the gated RTL of 5ce399a, which 0.45 on Metal3 cleared.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# ANTENNA DIODES
source [file join [file dirname [info script]] antenna.tcl]

# INCREMENTAL ROUTES
# The repair after global routing routes the nets that it changes incrementally, inside
# repair_design and in the incremental routes that follow. On the clock tree of the clean
# run of 7804c95, repair_design's own incremental route stopped the stage (GRT-0232), with
# the stage's 30 congestion rounds and with 100; with the overflow allowed throughout, the
# estimate after the antenna repair found no routes (EST-0005). The incremental routes now
# keep what overflow is left, and each one that ORFS ends is followed by a full route with
# the stage's own arguments, which must end without overflow (run R24).
rename ::global_route ::global_route_once
proc ::global_route {args} {
  if {"-end_incremental" ni $args} {
    set result [::global_route_once {*}$args]
    grt::set_allow_congestion 1
    return $result
  }
  ::global_route_once {*}$args -allow_congestion
  set full $::env(GLOBAL_ROUTE_ARGS)
  set report [lsearch $args -congestion_report_file]
  if {$report >= 0} {
    lappend full -congestion_report_file [lindex $args [expr {$report + 1}]]
  }
  ::global_route_once {*}$full
  grt::set_allow_congestion 1
}

