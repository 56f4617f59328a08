# MERGE REGION
# The merge's one-cycle loop runs from the four head registers through the time compares,
# the choice and the marker check to the pop (before the recorded pop, the pop selected every
# head register's next value). Placed freely (runs R11 and R15), its registers and logic spread over 1.9 mm of the
# core band and the worst path crossed it five times (about 3 ns of wire at the slow corner).
# Lifting the registers after global placement (run R12) packed them so tightly that global
# routing did not converge, and a placement region did not serve: the global placer counted
# 482,580 um2 of fixed cells into a region of 213,430 um2 and its density there never fell
# (run R17). Here, after global placement, the loop moves into a window in the core band
# above the middle of the four links, and the global placer then spreads the rest of the
# design again around it. The loop is the merge, the head registers with
# their pointers and gates, the BIST hold register that stops the merge, and the logic that
# feeds only those. Each cell keeps its rank in x and in y, so the window is evenly filled.
# Enabled by MERGE_REGION=1; MERGE_REGION_DENSITY sets the loop's share of the window.
if {![env_var_equals MERGE_REGION 1]} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set member_pattern {^(u_merge\.|u_link[0-3]\.(first_data|second_data|popped|stored|head_clk|u_head_gate|back_read|back_write|credits|credit_refund)|u_mbist\.bist_hold)}

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp $member_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set members $inst 1
  }
}
set named [dict size $members]

# Logic whose every load lies in the group joins it, until nothing changes.
proc merge_region_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# The head registers' own next-value logic stays out: in run R17 it came along (6,222 cells
# with the rest), brought the queue entries' and capture words' 1,280 data wires from the
# four links into the window, and global routing overflowed beside it (7.79 m of wire
# against 5.58 m in R15, 10,292 overflows after 30 iterations). Logic joins only from the
# other members, so the pop select still starts in the window.
set frontier {}
foreach inst [dict keys $members] {
  if {![regexp {^u_link[0-3]\.(first|second)_data} [$inst getName]]} {
    lappend frontier $inst
  }
}
set rounds 0
while {[llength $frontier] > 0 && $rounds < 40} {
  incr rounds
  set next {}
  foreach inst $frontier {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set cell [merge_region_driver $input]
      if {$cell eq "NULL" || [dict exists $members $cell]} continue
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [$cell isFixed]} continue
      set own 1
      foreach output [$cell getITerms] {
        if {!$own} break
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set own 0
          break
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set own 0
            break
          }
        }
      }
      if {$own} {
        dict set members $cell 1
        lappend next $cell
      }
    }
  }
  set frontier $next
}

set area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The core band starts above the link SRAM row and its halo.
source [file join [file dirname [info script]] bands.tcl]
lassign [link_sram_row $block] row_bottom band_bottom halo
set core [$block getCoreArea]
set density [expr {[env_var_exists_and_non_empty MERGE_REGION_DENSITY] ? $::env(MERGE_REGION_DENSITY) : 0.45}]
set region_area [expr {$area / $density}]
set height [expr {min(300.0, sqrt($region_area / 1.6))}]
set width [expr {$region_area / $height}]
set row [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set x0 [expr {(($centre_x - round($width * $dbu / 2) - [$core xMin]) / $site) * $site + [$core xMin]}]
set x1 [expr {$x0 + (round($width * $dbu) / $site) * $site}]
set y0 [expr {((($band_bottom + $halo) - [$core yMin] + $row - 1) / $row) * $row + [$core yMin]}]
set y1 [expr {$y0 + (round($height * $dbu) / $row) * $row}]

set cells [dict keys $members]
set count [llength $cells]
set by_x [lsort -integer -index 1 [lmap inst $cells { list $inst [lindex [$inst getLocation] 0] }]]
set by_y [lsort -integer -index 1 [lmap inst $cells { list $inst [lindex [$inst getLocation] 1] }]]
set rank 0
foreach pair $by_x {
  dict set new_x [lindex $pair 0] [expr {$x0 + round(($rank + 0.5) * ($x1 - $x0 - 4 * $site) / $count)}]
  incr rank
}
set rank 0
foreach pair $by_y {
  dict set new_y [lindex $pair 0] [expr {$y0 + (round(($rank + 0.5) * ($y1 - $y0 - $row) / $count) / $row) * $row}]
  incr rank
}
foreach inst $cells {
  $inst setLocation [dict get $new_x $inst] [dict get $new_y $inst]
}
utl::info FLW 152 [format "Merge window: %d named cells and %d cells of their logic (%.0f um2) moved into %.1f x %.1f um at (%.1f, %.1f)." \
  $named [expr {$count - $named}] $area [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]

# The placer's incremental mode places only unplaced cells. Nesterov placement started again
# from these positions took the loop back to where it was, and with the loop held in place
# it oscillated between overflows of 0.4 and 0.84 for 2,300 iterations (run R17). The loop's
# cells are therefore held in the window while the rest of the design is placed again from
# the start, with the flow's own arguments, around them as around a macro. They are free
# again afterwards, for legalisation and repair.
foreach inst $cells {
  $inst setPlacementStatus LOCKED
}
do_placement $::global_placement_args
foreach inst $cells {
  $inst setPlacementStatus PLACED
}
set inside 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {$x >= $x0 - 50 * $dbu && $x <= $x1 + 50 * $dbu && $y >= $y0 - 50 * $dbu && $y <= $y1 + 50 * $dbu} {
    incr inside
  }
}
utl::info FLW 153 "Merge window: $inside of $count cells within 50 um of it after placement again."
