# CROSSING CONES
# The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so a wire from a link band to the
# core band crosses the SRAM row in a channel, up to 1.3 mm out of its way. The placer does not
# see that, and put the head queues' next-value muxes beside their link-side inputs, with the
# select from the merge. Logic that feeds only a core-band register moves up to that register,
# so that only register outputs cross the row.
set block [ord::get_db_block]
source [file join [file dirname [info script]] bands.tcl]
lassign [link_sram_row $block] row_bottom band_bottom halo

# HEAD QUEUES
# The head queues belong in the core band with the merge that reads them. The placer put
# some of their entries and fronts in the link band beside the capture registers that feed
# them (run R11), so that the merge's take crossed the SRAM row twice. Those registers move
# up to the lower rows of the core band at the same x, before their logic follows them.
# Run R12 showed that a lift after global placement packs them so tightly that global
# routing does not converge, so it is off unless HEAD_QUEUE_LIFT is 1.
set row_pitch [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set lifted 0
foreach flop [$block getInsts] {
  if {![env_var_equals HEAD_QUEUE_LIFT 1]} break
  if {![regexp {^u_link[0-3]\.(first_data|second_data|gen_entry)} [$flop getName]]} continue
  lassign [$flop getLocation] x y
  if {$y >= $band_bottom} continue
  $flop setLocation $x [expr {$band_bottom + $halo + ($lifted % 12) * 2 * $row_pitch}]
  incr lifted
}
utl::info FLW 151 "Head queues: $lifted registers lifted into the core band."

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

set moved 0
set registers 0
foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  lassign [$flop getLocation] flop_x flop_y
  if {$flop_y < $band_bottom} continue
  set d [$flop findITerm D]
  if {$d eq "NULL"} continue

  set cone [dict create]
  set queue [list [driver_of $d]]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$cell eq "NULL" || [dict exists $cone $cell]} continue
    set cell_master [$cell getMaster]
    if {[$cell_master isSequential] || [$cell_master isBlock] || [$cell isFixed]} continue
    if {[lindex [$cell getLocation] 1] >= $row_bottom} continue

    # Only logic whose every load is the register or logic already taken
    set own 1
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal]} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {$load_inst ne $flop && ![dict exists $cone $load_inst]} {
          set own 0
        }
      }
    }
    if {!$own} continue

    dict set cone $cell 1
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [driver_of $input]
      }
    }
  }

  if {[dict size $cone] == 0} continue
  incr registers
  dict for {cell unused} $cone {
    $cell setLocation $flop_x $flop_y
    incr moved
  }
}
utl::info FLW 150 "Crossing cones: moved $moved cells to $registers core-band registers."
