# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MALANGA_SDC)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
# A joined input changes a net after the last estimate, and the timer then stops (EST-0104).
if {[reconnect_floating_gate_clocks] > 0} {
  estimate_parasitics -placement
}
balance_joined_gates sg13g2_buf_4 1

# DELAY BUFFERS BEHIND THE GATES
if {[env_var_equals CLOCK_DELAYS_BEHIND_GATES 1]} {
  source [file join [file dirname [info script]] clock_delays.tcl]
}

# CLOCK FANOUT
# The tree builder gave some of its root buffers 16 loads, twice the library's limit. Eight
# loads at a time, in order of x, move behind a new buffer until the net has eight or fewer.
set block [ord::get_db_block]
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  while {[llength $loads] > 8} {
    set pins {}
    foreach item [lrange $loads 0 7] {
      set iterm [lindex $item 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name clock_fanout_[incr fanout_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $name -net_name $name

    # The new buffer takes a number after its name, so it is found through its first load.
    foreach iterm [[[lindex $loads 0 1] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer_input [[$iterm getInst] findITerm A]
      }
    }
    set loads [concat [lrange $loads 8 end] [list [list 0 $buffer_input]]]
  }
}
utl::info FLW 144 "Clock fanout: $fanout_buffers buffers."

# LEAF DRIVERS ACROSS A MACRO ROW
# The tree builder moves a buffer that falls on a macro to the macro's nearest edge, and on
# run R36 some leaf buffers stood in the channel between the link SRAM rows while all their
# registers lay in the core band above the upper row (clknet_5_12__leaf_u_link1.head_clk:
# a sg13g2_buf_16 at y 332 um, five registers at y 601 to 608 um, 0.19 ns of clock-pin slew
# at the typical corner after routing round the row). A leaf buffer whose registers lie
# across a macro row from it, with a route more than 150 um longer than the straight one,
# moves to their centre; its input net crosses the row instead, as one load of the level above.
if {![env_var_equals CLOCK_LEAF_MOVE 0]} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  move_leaf_drivers_to_loads 150
}

# CLOCK LOADS ACROSS THE SRAM ROWS
# A load moves only to a net whose driver's arrival is within 0.1 ns of its own driver's, so
# that the alignment below still holds.
if {$::env(CLOCK_CROSSING_LIMIT) ne "none"} {
  source [file join [file dirname [info script]] clock_crossings.tcl]
  move_clock_crossings $::env(CLOCK_CROSSING_LIMIT) 0.1
}

# LONG CLOCK WIRES AND EARLY PINS
# The tree builder left clock wires of up to 1.1 mm (0.57 ns of slew at a bank gate). They
# get buffers before the early pins are aligned, and once more after it.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600
if {$::env(CLOCK_EARLY_WINDOW) ne "none"} {
  source [file join [file dirname [info script]] clock_macros.tcl]
}

# CLOCK NETS ACROSS THE SRAM ROWS
# These buffers go in after the alignment. The placement estimate sees their delay but not
# the detour that they replace, and ahead of the alignment they made their registers the
# latest, so that 730 early buffers were added to the others.
if {$::env(CLOCK_CROSSING_LIMIT) ne "none"} {
  buffer_clock_crossings $::env(CLOCK_CROSSING_LIMIT) sg13g2_buf_16
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
detailed_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# The gates that followed their registers leave long enable wires, which repair_design
# buffers first. On the tree of run R07 that took setup from -1.37 to -1.03 ns, and 3,000
# setup iterations from there to -0.38 ns, where 400 had stopped at -1.29 ns.
repair_design_helper
repair_timing_helper -setup -max_iterations 3000
source [file join [file dirname [info script]] buffer_chains.tcl]
repair_timing_helper -hold
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
