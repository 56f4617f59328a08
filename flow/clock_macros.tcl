# The tree builder balances each gated subtree on its own average, and gives the SRAM
# clock pins trees of their own, which arrived up to 0.6 ns before the registers. Every
# clock pin of the core clock that arrives more than the balance window before the latest
# register gets buffers in front of it: registers in groups on their leaf net, SRAM pins
# alone. The latest registers are left as they are.
set early_buffer sg13g2_buf_4
set early_step 0.12
set early_window $::env(CLOCK_EARLY_WINDOW)
set ::clock_early_buffers 0

proc core_clock_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [lsearch [get_property $clocks full_name] core_clk] < 0} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# GROUPS BY PLACE
# A group's buffers are placed at its registers' centre. Run R36 grouped by leaf net only,
# and three groups spread over 300 to 600 um, two of them across the upper row of link
# SRAMs (registers in the channel between the link rows and in the core band, the buffer
# legalised beside the row): those three buffers' nets gave 16 of the 24 clock pins over
# 150 ps at the typical corner and the latest register of the core clock. Registers of a
# group now also share the band between two macro rows, and lie within early_span um of
# the group's first register (in order of x).
set early_span 150
proc early_macro_rows {block} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [$box yMin] [$box yMax]
    }
  }
  return [lsort -integer -unique $edges]
}

# Index of the band between macro row edges that holds y
proc early_band {edges y} {
  set band 0
  foreach edge $edges {
    if {$y >= $edge} {
      incr band
    }
  }
  return $band
}

# Splits a list of register pins into groups by band and distance
proc early_place_groups {block edges span pins} {
  set dbu [$block getDbUnitsPerMicron]
  set located {}
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    lappend located [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [early_band $edges $y] $pin]
  }
  set seeds {}
  set groups {}
  foreach item [lsort -real -index 0 $located] {
    lassign $item x y band pin
    set found -1
    for {set i 0} {$i < [llength $seeds]} {incr i} {
      lassign [lindex $seeds $i] sx sy sband
      if {$sband == $band && abs($x - $sx) + abs($y - $sy) <= $span} {
        set found $i
        break
      }
    }
    if {$found < 0} {
      lappend seeds [list $x $y $band]
      lappend groups [list $pin]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $pin]]
    }
  }
  return $groups
}

set block [ord::get_db_block]
set early_edges [early_macro_rows $block]
set ::clock_early_split 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement

  # Clock pins of the core clock, with the latest register arrival
  set pins {}
  set latest 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_*df* [$master getName]]} {
      set names CLK
    } elseif {[$master isBlock]} {
      set names {}
      foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getMTerm] getName]
        }
      }
    } else {
      continue
    }
    foreach name $names {
      set pin [get_pins [$inst getName]/$name]
      set arrival [core_clock_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      lappend pins [list $pin $arrival [$master isBlock]]
      if {![$master isBlock]} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  set target [expr {$latest - $early_window}]

  # Groups of early pins on one net, by the number of buffers they lack
  set groups [dict create]
  foreach item $pins {
    lassign $item pin arrival macro
    # A step is longer than most buffers here, so a group is never pushed past the target.
    # The last part of a step is left for the next round.
    set missing [expr {$target - $arrival}]
    if {$missing < 0.03} {
      continue
    }
    set steps [expr {max(1, int($missing / $early_step))}]
    set net [get_full_name [get_nets -of_objects $pin]]
    set key [list $net $steps [expr {$macro ? [get_full_name $pin] : ""}]]
    dict lappend groups $key $pin
  }
  if {[dict size $groups] == 0} {
    break
  }

  dict for {key group} $groups {
    if {[lindex $key 2] eq ""} {
      set parts [early_place_groups $block $early_edges $early_span $group]
    } else {
      set parts [list $group]
    }
    incr ::clock_early_split [expr {[llength $parts] - 1}]
    foreach part $parts {
      for {set step 0} {$step < [lindex $key 1]} {incr step} {
        # Without a name of its own, insert_buffer crashes in this version.
        set name clock_early_[incr ::clock_early_buffers]
        insert_buffer -buffer_cell $early_buffer -load_pins $part -buffer_name $name -net_name $name
      }
    }
  }
  utl::info FLW 143 [format "Early clock pins, round %d: target %.3f ns, %d groups (%d more by place), %d buffers so far." \
    $round $target [dict size $groups] $::clock_early_split $::clock_early_buffers]
}
