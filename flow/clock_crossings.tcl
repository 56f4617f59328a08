# CLOCK NETS ACROSS THE SRAM ROWS
# The SRAMs block Metal1 to Metal4 and Metal5 runs across them horizontally, so a clock net can
# only pass a row of SRAMs in a gap between two of them. The tree builder and the placement
# estimate take the straight distance. On run R25 most clock pins over the slew limit were on
# nets between the core band and the channel between the two rows of link SRAMs, routed round
# the upper row: 1.3 to 2.0 mm of wire where the pins were 300 to 530 um apart.
#
# A route is estimated with its vertical part outside every macro.
proc clock_route_walls {} {
  set walls {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $walls
}

# Length of the shortest route from one point to another with its vertical part outside every
# wall, and the x of that vertical part
proc clock_route_length {walls core px py qx qy} {
  set low [expr {min($py, $qy)}]
  set high [expr {max($py, $qy)}]
  set candidates [list $px $qx]
  foreach wall $walls {
    lassign $wall x0 y0 x1 y1
    foreach x [list [expr {$x0 - 1}] [expr {$x1 + 1}]] {
      if {$x > [$core xMin] && $x < [$core xMax]} {
        lappend candidates $x
      }
    }
  }
  set best -1
  set best_x $px
  foreach x $candidates {
    set free 1
    foreach wall $walls {
      lassign $wall x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y1 > $low && $y0 < $high} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set length [expr {abs($px - $x) + abs($x - $qx) + $high - $low}]
    if {$best < 0 || $length < $best} {
      set best $length
      set best_x $x
    }
  }
  list $best $best_x
}

proc clock_pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The net at the top of a chain of buffers, which names the tree that a net belongs to
proc clock_tree_top {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# LOADS TO A NET ON THEIR OWN SIDE
# The tree builder clusters clock gates and registers on both sides of a row into one net.
# A load whose route from its driver would run round the row moves to another net of the same
# tree, driven by a buffer on the load's side with an arrival within the tolerance, fewer than
# eight loads and a straight route within the limit. A driver keeps its last load.
proc move_clock_crossings {limit_um tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set walls [clock_route_walls]
  set core [$block getCoreArea]
  estimate_parasitics -placement

  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    lassign [net_driver_and_loads $net] driver loads
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set top [clock_tree_top $net]
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    lassign [$driver getLocation] x y
    dict set drivers [$net getName] [list $net $top $arrival $x $y]
    set ::clock_crossing_loads([$net getName]) $loads
  }

  set moved 0
  dict for {name item} $drivers {
    lassign $item net top arrival dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $::clock_crossing_loads($name) <= 1} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      set straight [expr {abs($dx - $lx) + abs($dy - $ly)}]
      set length [lindex [clock_route_length $walls $core $dx $dy $lx $ly] 0]
      if {$length <= $limit || $length <= $straight} {
        continue
      }
      set best ""
      set best_length $length
      dict for {other candidate} $drivers {
        lassign $candidate other_net other_top other_arrival ox oy
        if {$other eq $name || $other_top ne $top || $::clock_crossing_loads($other) >= 8
          || abs($other_arrival - $arrival) > $tolerance} {
          continue
        }
        set other_straight [expr {abs($ox - $lx) + abs($oy - $ly)}]
        set other_length [lindex [clock_route_length $walls $core $ox $oy $lx $ly] 0]
        if {$other_length <= $other_straight && $other_length <= $limit && $other_length < $best_length} {
          set best $other
          set best_length $other_length
        }
      }
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect [lindex [dict get $drivers $best] 0]
      incr ::clock_crossing_loads($name) -1
      incr ::clock_crossing_loads($best)
      incr moved
      utl::info FLW 161 [format "Clock load %s/%s: from %s to %s, %.0f um instead of %.0f um." \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $best \
        [expr {$best_length / double($dbu)}] [expr {$length / double($dbu)}]]
    }
  }
  utl::info FLW 161 "Clock loads moved to a net on their own side: $moved."

  # The moves leave the estimate of the old nets behind, and insert_buffer stops on it (EST-0104).
  estimate_parasitics -placement
  return $moved
}

# BUFFERS IN THE GAPS
# Where a load's route still runs longer than the limit, the loads of the net that take the same
# gap move behind a new buffer in that gap, halfway between the driver and the loads in y, so
# that each of the two nets is about half as long.
proc buffer_clock_crossings {limit_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set margin [expr {30 * $dbu}]
  set walls [clock_route_walls]
  set core [$block getCoreArea]

  # Nets and the loads that take a gap, by gap
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set gaps [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      lassign [clock_route_length $walls $core $dx $dy $lx $ly] length gap_x
      if {$length > $limit && $length > abs($dx - $lx) + abs($dy - $ly)} {
        dict lappend gaps $gap_x $iterm
      }
    }
    if {[dict size $gaps] > 0} {
      lappend work [list $net $dx $dy $gaps]
    }
  }

  set added 0
  foreach item $work {
    lassign $item net dx dy gaps
    dict for {gap_x loads} $gaps {
      # Just outside the wall edge that the route passes, clear of the macro halo
      set x [expr {$gap_x}]
      foreach wall $walls {
        lassign $wall x0 y0 x1 y1
        if {$gap_x == $x0 - 1} {
          set x [expr {$x0 - $margin}]
        } elseif {$gap_x == $x1 + 1} {
          set x [expr {$x1 + $margin}]
        }
      }
      set sy 0
      set pins {}
      foreach iterm $loads {
        set sy [expr {$sy + [lindex [[$iterm getInst] getLocation] 1]}]
        lappend pins [clock_pin_of $iterm]
      }
      set y [expr {($dy + $sy / [llength $loads]) / 2}]
      set name clock_crossing_[incr ::clock_crossing_count]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name

      # The new buffer takes a number after its name, so it is found through its first load.
      foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr added
      utl::info FLW 159 [format "Clock net %s: %d loads behind %s at (%.0f, %.0f) um." \
        [$net getName] [llength $loads] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  utl::info FLW 160 "Clock routes across the SRAM rows: $added buffers on [llength $work] nets (limit $limit_um um)."
  return $added
}
