source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
# ROUNDS
# A round reads ECO_INPUT (5_3_fillcell, the routed and filled database) and writes
# ECO_OUTPUT (5_4_eco) with its extraction. A second round reads the first's result
# with the extraction that the first wrote after its reroute (ECO_ROUTED_PARASITICS), and
# so sees the nets that the first round added as they were routed.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco"}]
read_db $::env(RESULTS_DIR)/$eco_input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set parasitics $::env(RESULTS_DIR)/$eco_output

# TIMING AS ROUTED
# Only the functional mode is loaded. The constraints of one mode cannot be replaced by
# another's in a session, and the hold misses of bist and shift mode lie on scan data
# pins, which are timed in functional mode too.
if {[info exists ::env(ECO_ROUTED_PARASITICS)]} {
  set routed_parasitics $::env(RESULTS_DIR)/$::env(ECO_ROUTED_PARASITICS)
} else {
  set routed_parasitics ${parasitics}_routed
  extract_corners $routed_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(MALANGA_CONSTRAINTS)/func.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The clock trim below estimates each net that it changes on its own
# (est::estimate_parasitic_net), which stopped a session whose parasitics had only been read
# (signal 11 in computeAverageCutResistance). An estimate of every net ahead of the extracted
# parasitics sets the estimator up; the SPEF then replaces it on every net that it holds (on
# R43's final database the slack and the clock arrivals read the same as sign-off's).
if {[env_var_equals ECO_CLOCK_TRIM 1]
    || ![env_var_equals ECO_CLOCK_SPLIT 0]} {
  estimate_parasitics -placement
}
read_corner_parasitics $routed_parasitics
report_closure routed func

# CELLS AND NETS AS ROUTED
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Nets that repair changes are estimated from their placement, and the others keep their
# extracted parasitics. On a routed database repair_timing would take them from the global
# routes, and those read back from the database miss pins (RSZ-0074), so it is told that
# the design is not routed.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}
set_dont_use $::env(DONT_USE_CELLS)

# ANTENNA DIODES
# Repair may buffer a net that carries an antenna diode and leave the diode on the other side
# of a new buffer from the pin that it guards. Each diode's guarded pin is the nearest other
# input on its net (the SRAM input beside which the diode was placed, or the gate that an
# SRAM drives); after repair the diode joins that pin's net again. Run R20 kept such nets
# whole instead, and repair then left their slew and capacitance misses (33 and 27 at the
# slow corner, SRAM inputs driven by sg13g2_buf_1 and sg13g2_o21ai_1 among them).
proc eco_iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set diode_guards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set diode_pin [$inst findITerm A]
  set net [$diode_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [eco_iterm_center $diode_pin] diode_x diode_y
  set guard NULL
  set guard_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [eco_iterm_center $iterm] x y
    set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
    if {$guard eq "NULL" || $distance < $guard_distance} {
      set guard $iterm
      set guard_distance $distance
    }
  }
  if {$guard ne "NULL"} {
    lappend diode_guards [list $diode_pin $guard]
  }
}

# Each diode whose guarded pin is now on another net joins that net. A buffer that repair
# added and that is left driving nothing goes, and so on up its input (net_driver_and_loads
# is in clock_pins.tcl, sourced below).
proc eco_rejoin_diodes {block diode_guards} {
  set rejoined 0
  set left {}
  foreach guard $diode_guards {
    lassign $guard diode_pin pin
    set net [$pin getNet]
    set old [$diode_pin getNet]
    if {$net ne "NULL" && $old ne $net} {
      $diode_pin disconnect
      $diode_pin connect $net
      incr rejoined
      lappend left [$old getName]
    }
  }
  set removed 0
  while {[llength $left] > 0} {
    set name [lindex $left 0]
    set left [lrange $left 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [net_driver_and_loads $net] driver loads
    if {$loads > 0 || $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend left [$input getName]
    }
  }
  utl::info FLW 149 "Antenna diodes joined to their guarded pin's new net: $rejoined; buffers left without loads and removed: $removed."
}

# A setup iteration takes over a second against extracted parasitics. On R08's database
# the worst slack stopped improving after about 260, so the round is held to 300.
# A clock-gate input that the tree builder left unconnected joins the ungated tree again,
# with buffers behind the gate to the arrival of its siblings. A clock net whose loads see more
# than ECO_CLOCK_SLEW (0.22 ns at the slow corner, against the SDC's 0.24 ns) gets a repeater
# for its far loads (clock_pins.tcl, ECO_CLOCK_SPLIT=repeat, the default; 1 feeds a copy of the
# driver from the net above, 0 leaves the nets). On R45's and R43's routed databases four nets
# were split, and in run R46's rounds the worst clock-path slew at the slow corner went from
# 0.260 to 0.211 ns. The new nets are routed with the other changed nets.
# ALWAYS-ON CLOCK POWER
# The first round replaces the always-on clock tree's sg13g2_buf_16 by ECO_CLOCK_SIZE
# (sg13g2_buf_8 by default; 0 leaves them) wherever no pin that one drives then sees more
# than ECO_CLOCK_SIZE_SLEW (0.15 ns) at the slow corner (clock_power.tcl). The steps below
# then time the tree as sized, and the changed cells' nets are routed again with the others.
set clock_size [expr {[info exists ::env(ECO_CLOCK_SIZE)] ? $::env(ECO_CLOCK_SIZE) : "sg13g2_buf_8"}]
if {$clock_size ne "0" && ![info exists ::env(ECO_ROUTED_PARASITICS)]} {
  source [file join [file dirname [info script]] clock_power.tcl]
  size_always_on_clock_buffers $clock_size \
    [expr {[info exists ::env(ECO_CLOCK_SIZE_SLEW)] ? $::env(ECO_CLOCK_SIZE_SLEW) : 0.15}] \
    $::env(REPORTS_DIR)/${eco_output}_clock_power.rpt
  report_closure clock_power func
}

source [file join [file dirname [info script]] clock_pins.tcl]
reconnect_floating_gate_clocks
balance_joined_gates sg13g2_buf_4
set clock_split [expr {[info exists ::env(ECO_CLOCK_SPLIT)] ? $::env(ECO_CLOCK_SPLIT) : "repeat"}]
if {$clock_split eq "1" || $clock_split eq "repeat"} {
  set ::clock_split_nets {}
  split_slow_clock_leaves [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.22}] \
    [expr {$clock_split eq "repeat" ? "repeat" : "copy"}]
  source [file join [file dirname [info script]] clock_trim.tcl]
  foreach net [lsort -unique $::clock_split_nets] {
    clock_trim_estimate $net
  }
  if {![env_var_equals ECO_CLOCK_TRIM 1]} {
    clock_trim_settle $routed_parasitics
  }
}

# CLOCK TRIM
# With ECO_CLOCK_TRIM=1 the core clock's arrivals are set again from the extracted parasitics
# (clock_trim.tcl), and the repairs below time the new tree. On run R43's final database with
# sign-off's SPEF it took the late arrivals from 2.491 to 3.376 ns to 2.710 to 2.977 ns and the
# skew from 1.092 to 0.525 ns at the slow corner, as estimated. In run R46 the registers that
# the first round delayed arrived up to 0.17 ns later once routed than estimated, the second
# round's target rose with them (2.964 to 3.061 ns), and link 3's low buffer SRAM stayed at
# 2.589 ns, held by the setup slack of its read path. It is therefore off by default.
if {[env_var_equals ECO_CLOCK_TRIM 1]} {
  source [file join [file dirname [info script]] clock_trim.tcl]
  trim_clock_tree core_clk
  clock_trim_settle $routed_parasitics
  report_closure trimmed func
}

# Full setup repair runs only with ECO_SETUP=1. On run R15's database it stopped at
# -1.787 ns where the extracted figure had been -2.097 ns, but in its own view the total
# had gone from -83 to -1,157 ns: it estimates the nets that it touches from placement, and
# incremental global routing stopped in it (GRT-0703, no segment at a moved pin).
# Data nets are repaired to a transition of ECO_DATA_SLEW (1.0 ns, about an eighth of the core
# clock's period) rather than the standard cells' own limit of 2.507 ns at the slow corner.
# At 0.8 ns (run R21) about 3,000 nets changed and the incremental global route did not
# converge; at 1.0 ns 2,070 nets changed, it converged with no overflow in its 50 rounds,
# and the repair's estimate of setup was the same (-1.039 ns).
# On run R20 each of the five worst setup paths (-2.036 to -1.114 ns) ran through a
# sg13g2_nand3_1 of the head-load mux driving up to 185 fF at 1.03 to 2.50 ns of transition,
# just inside the cell's limit, so that repair_design had left it. The limit holds for this
# session's repair only: sign-off judges the constraints' limits, and the report after the
# ECO counts against the cells' own limit again.
# The round leaves repair_design out (unless ECO_REPAIR_DESIGN is 1) and mends only the nets whose
# extracted transition passes ECO_DATA_SLEW or whose load passes the library's limit
# (eco_limits.tcl). On run R32's routed database, repair_design saw 680 slew misses in its
# placement estimate where the extraction had 13, resized 455 cells and added 378 buffers, and
# setup went from -0.423 to -0.632 ns after the reroute. The worst of it was a sg13g2_buf_1 that
# it put behind a capture register's buf_4 to take eight of its nine loads (0.83 ns of
# transition, 0.85 ns of delay on the window check).
set data_slew [expr {[info exists ::env(ECO_DATA_SLEW)] ? $::env(ECO_DATA_SLEW) : 1.0}]
source [file join [file dirname [info script]] eco_limits.tcl]
if {![env_var_equals ECO_REPAIR_DESIGN 1]} {
  set_max_transition $data_slew [current_design]
  eco_repair_extracted_limits $::env(REPORTS_DIR)/${eco_output}_limits.rpt $data_slew
  set_max_transition 100 [current_design]
} else {
  set_max_transition $data_slew [current_design]
  repair_design_helper
  set_max_transition 100 [current_design]
  # Misses that repair_design did not see (eco_limits.tcl); ECO_EXTRACTED_LIMITS=0 leaves them.
  if {![env_var_equals ECO_EXTRACTED_LIMITS 0]} {
    eco_repair_extracted_limits $::env(REPORTS_DIR)/${eco_output}_limits.rpt $data_slew
  }
}
# SETUP BY SIZING
# A round that reads an earlier round's extraction sizes the cells of its failing setup paths
# (ECO_SETUP=size, its default there; 0 leaves setup alone). Sizing adds no net and moves only
# the resized cells. The first round leaves setup to the second, which sees the first's reroute.
if {[info exists ::env(ECO_SETUP)]} {
  set eco_setup $::env(ECO_SETUP)
} else {
  set eco_setup [expr {[info exists ::env(ECO_ROUTED_PARASITICS)] ? "size" : 0}]
}
if {$eco_setup eq "1"} {
  repair_timing_helper -setup -max_iterations 300
} elseif {$eco_setup eq "size"} {
  # The round's own reroute moves every signal net, and it took R38's sized paths from +0.028
  # to -0.084 ns; sized to a margin of 0.3 ns, the same round ended at +0.034 ns (run R41).
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.3}]
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -max_iterations 300 -verbose
  report_closure sized func
}
# Hold is repaired to ECO_HOLD_MARGIN (0.03 ns; the third round 0.06 ns, eco.mk).
repair_timing_helper -hold -hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
eco_rejoin_diodes $block $diode_guards
report_closure repaired func

rename design_is_routed {}
rename routed_design_check design_is_routed

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so that only the repaired cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
utl::info FLW 145 "ECO cells: $added added, $changed resized or moved, $removed removed."

# TOUCHED NETS
# Every signal net loses its wires and keeps its guide; the changed nets get new guides from
# incremental global routing. Kept wires failed twice: as initial routing the router's
# first passes leave them in place (run R13: 522,446 violations after the first pass; run
# R20's first try, with only the changed and the SRAM and block-pin nets cleared: 611,484
# and then 603,707), and kept wires to off-grid SRAM and block pins read back bent and stop
# it (DRT-1010). New global routes for every net (run R18) moved the clock tree's wires and
# lost 1 ns of setup and 0.45 ns of hold.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$dirty} {
      break
    }
    set inst [$iterm getInst]
    set dirty [expr {![dict exists $cells_before [$inst getName]]
                     || [dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
  }
  if {$dirty} {
    incr touched
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 146 "ECO nets: $touched changed, all signal wires to route again from their guides."

# ROUTING
# With about 3,000 changed nets (ECO_DATA_SLEW 0.8), the incremental global route with its
# default 50 congestion rounds was still in maze routing after 53 minutes on R15's database;
# held to 5 rounds with the overflow allowed (R21), it left 295 overflows, and the antenna
# rounds then stopped on congestion. With 2,070 changed nets (1.0 ns) the 50 rounds ended
# with no overflow in about ten minutes. ECO_GRT_ITERATIONS (50) sets the rounds; overflow is
# still allowed, and the check of unrouted nets after routing stops the stage if any is left.
set grt_rounds [expr {[info exists ::env(ECO_GRT_ITERATIONS)] ? $::env(ECO_GRT_ITERATIONS) : 50}]
global_route -end_incremental -congestion_iterations $grt_rounds -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$eco_output.rpt

# Each antenna round routes the nets with new diodes again globally, without the allowance
# above, and marks their guides congested where overflow is left; the detailed router then
# refuses every guide (DRT-0352, run R21's first try after the first antenna round). The
# allowance is set again for those rounds, and any guide still marked is written again
# unmarked, with its layers, box and flags, before each detailed route.
grt::set_allow_congestion 1
source [file join [file dirname [info script]] guides.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
clear_congested_guides $block
detailed_route {*}$route_args
# Run R21's second routed try stopped inside the first antenna round on the same allowance
# (GRT-0232, routing congestion too high, after its diodes were placed): the allowance is
# set again before each round, and a round that still stops ends the rounds; the router then
# routes once more from the guides it has. In variant r27 that left the stopped round's 117
# nets without guides and so without wires (the check below); this is not solved yet.
# repair_antennas returns true after a round that found no violation, and each such round
# routed every net again in detail (three times in R36's second round), so the check decides.
# Its own allowance flag is needed too: without it, the command clears the allowance.
set rounds 0
while {[incr rounds] <= 3 && [check_antennas] > 0} {
  if {[catch {repair_antennas -allow_congestion} found]} {
    utl::warn FLW 154 "Antenna round $rounds stopped: $found"
    clear_congested_guides $block
    detailed_route {*}$route_args
    break
  }
  clear_congested_guides $block
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_output}_antennas.log

# A stopped antenna round can leave the nets that it touched without guides, and the router
# then leaves them without wires: run R21 (variant r27) wrote 117 such nets, which sign-off's
# parasitics check found open. The stage fails on any signal net with loads and no wire.
proc eco_unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set pins 0
    foreach iterm [$net getITerms] {
      incr pins
    }
    incr pins [llength [$net getBTerms]]
    if {$pins > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [eco_unrouted_nets $block]
if {[llength $unrouted] > 0} {
  utl::error FLW 155 "[llength $unrouted] signal nets without wires after the ECO's routing: [lrange $unrouted 0 9]"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# TIMING AFTER THE ECO
# The database is written first: extraction drops the router's minimum-area patches, and
# run R20's database, written after it, failed sign-off's routing check on 7,916 Metal2,
# 1,261 Metal3 and 584 Metal4 minimum-area markers.
write_db $::env(RESULTS_DIR)/$eco_output.odb
extract_corners ${parasitics}_final
report_closure eco func
