source [file join [file dirname [info script]] clock_crossings.tcl]

# Moves each leaf buffer of the tree builder whose registers lie together across a macro row
# from it (their route runs more than limit_um round the row) to the centre of its registers,
# and returns the number moved.
proc move_leaf_drivers_to_loads {limit_um} {
  set block [ord::get_db_block]
  set walls [clock_route_walls]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0
        || ![string match clkbuf_* [$driver getName]]
        || [$driver getPlacementStatus] ne "PLACED"} {
      continue
    }
    set registers 1
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      if {![string match sg13g2_*df* [[$load getMaster] getName]]} {
        set registers 0
        break
      }
      lassign [$load getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {!$registers} {
      continue
    }
    set n [llength $loads]
    set cx [expr {int($sx / $n)}]
    set cy [expr {int($sy / $n)}]
    # Registers on both sides of a row stay with their driver
    set spread 0
    foreach load $loads {
      lassign [$load getLocation] x y
      lassign [clock_route_length $walls $core $cx $cy $x $y] length
      if {($length - abs($cx - $x) - abs($cy - $y)) / $dbu > $limit_um} {
        set spread 1
      }
    }
    if {$spread} {
      continue
    }
    lassign [$driver getLocation] dx dy
    lassign [clock_route_length $walls $core $dx $dy $cx $cy] length
    set detour [expr {double($length - abs($dx - $cx) - abs($dy - $cy)) / $dbu}]
    if {$detour <= $limit_um} {
      continue
    }
    utl::info FLW 164 [format "Clock leaf %s: %d registers %.0f um round a macro row, driver moved from (%.1f, %.1f) to (%.1f, %.1f) um." \
      [$net getName] $n $detour [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    $driver setLocation $cx $cy
    incr moved
  }
  utl::info FLW 165 "Clock leaves moved to their registers: $moved."
  return $moved
}
