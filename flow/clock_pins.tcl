# FLOATING CLOCK-GATE INPUTS
# The tree builder splits the core clock into a tree for the SRAM clock pins and one for the
# registers, and counts a clock gate that drives only an SRAM pin among the SRAM sinks. In
# runs R15 and R17 it left the clock input of one or two of the table banks' BIST clock gates
# unconnected (u_table.gen_bank[0].u_bist_clock_gate.u_gate/CLK; the netlist before the tree
# had it on core_clk), which sign-off reads as an undriven pin. Each such gate is joined
# again to the ungated tree of its clock: the clock is the port above the register that
# drives the gate's enable, and the net is the ungated tree net with the nearest driver and
# fewer than eight loads, so that no gate comes below another.
proc clock_pins_ungated_nets {net clock visited} {
  upvar $visited seen
  if {[info exists seen([$net getName])]} {
    return
  }
  set seen([$net getName]) 1
  lappend ::clock_pins_nets($clock) $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        clock_pins_ungated_nets [$output getNet] $clock seen
      }
    }
  }
}

# The clock port above a clock net, through buffers, inverters and gates (each clock is
# named after its port).
proc clock_pins_port_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc clock_pins_enable_clock {gate} {
  set queue [list [[$gate findITerm GATE] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm ne "NULL"} {
          return [clock_pins_port_of [$clock_iterm getNet]]
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return ""
}

# The instance that drives a net (NULL if none) and the number of its input pins.
proc net_driver_and_loads {net} {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  list $driver $loads
}

proc reconnect_floating_gate_clocks {} {
  set block [ord::get_db_block]
  set floating {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend floating $inst
    }
  }
  if {[llength $floating] == 0} {
    utl::info FLW 147 "Floating clock-gate inputs: none."
    return 0
  }

  array unset ::clock_pins_nets
  set ::clock_pins_joined {}
  foreach gate $floating {
    set clock [clock_pins_enable_clock $gate]
    if {$clock eq "" || [$block findBTerm $clock] eq "NULL"} {
      utl::error FLW 148 "Floating clock-gate input [$gate getName]/CLK: no clock port found above its enable register."
    }
    if {![info exists ::clock_pins_nets($clock)]} {
      array unset visited
      clock_pins_ungated_nets [[$block findBTerm $clock] getNet] $clock visited
    }
    lassign [$gate getLocation] gate_x gate_y
    set best NULL
    set best_distance 0
    foreach net $::clock_pins_nets($clock) {
      lassign [net_driver_and_loads $net] driver loads
      if {$driver eq "NULL" || $loads >= 8} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 148 "Floating clock-gate input [$gate getName]/CLK: no ungated net of $clock with a free load."
    }
    [$gate findITerm CLK] connect $best
    lappend ::clock_pins_joined $gate
    utl::info FLW 147 [format "Floating clock-gate input %s/CLK joined to %s (%s), driver %.1f um away." \
      [$gate getName] [$best getName] $clock [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  return [llength $floating]
}

# LONG CLOCK LEAVES
# The tree builder clusters a gated branch's registers by count, and some leaf nets spread
# their eight loads over 350 to 680 um: on run R20 these gave every clock-pin slew above the
# limit (387 ps at typical at u_link2.link_overflow, the leaf
# clknet_2_0__leaf_u_link2.link_unit_clk_regs, 683 um of half-perimeter). Each clock net
# whose worst load slew (slow corner, extracted parasitics) exceeds the limit is split in
# two by location, and the far group gets a copy of the net's driver, fed from the driver's
# own input and placed at the group's centre. The copy adds one load and a longer wire to the
# net above, so a net whose parent already has eight loads, or is not driven by a buffer, is
# left as it is and counted. In run R21's first full try the split of u_link2.link_unit_clk
# loaded a clock gate's own output (sg13g2_slgcp_1, 1.35 ns at 294 fF) and the splits of
# two-load nets moved half their registers' clock: hold fell to -1.325 ns at the slow corner,
# which the ECO's hold repair, timing the new nets from placement, did not see. The split now
# estimates each net it changes (clock_trim_estimate) before the repairs, and by default feeds
# a repeater from the net itself (see below).
proc clock_split_groups {loads} {
  # Two groups by location: seeded with the two loads farthest apart, then five rounds of
  # moving each load to the nearer centre.
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set seed_a [lindex $points 0]
  set seed_b [lindex $points 1]
  set widest -1
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $widest} {
        set widest $d
        set seed_a $a
        set seed_b $b
      }
    }
  }
  set centres [list [lrange $seed_a 1 2] [lrange $seed_b 1 2]]
  for {set round 0} {$round < 5} {incr round} {
    set groups [list {} {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 0
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$index == 0 || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      return {}
    }
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  list $groups $centres
}

# With feed "repeat", the far group's buffer is fed from the net itself and placed halfway
# between the driver and the group's centre, so that the net above keeps its loads and each
# of the two nets spans about half the distance. With the copy fed from the net above, the
# copy's own input wire spanned the distance instead: on run R43's final database the split of
# clknet_3_4_0_core_clk moved its 0.263 ns to clock_split_3/A (0.269 ns).
proc split_slow_clock_leaves {limit {feed copy}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    lassign [net_driver_and_loads $net] driver count
    if {$driver eq "NULL" || $count < 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set worst 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      lappend candidates [list $net $driver $loads $worst]
    }
  }

  set split 0
  set skipped 0
  foreach candidate $candidates {
    lassign $candidate net driver loads worst
    set input [[$driver findITerm A] getNet]
    set parent NULL
    if {$input ne "NULL"} {
      lassign [net_driver_and_loads $input] parent parent_loads
    }
    if {$feed eq "repeat"} {
      set input $net
    } elseif {$parent eq "NULL" || $parent_loads >= 8 || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      incr skipped
      utl::info FLW 150 [format "Clock net %s: worst load slew %.3f ns, not split (the net above has eight loads or no buffer driving it)." \
        [$net getName] $worst]
      continue
    }
    set result [clock_split_groups $loads]
    if {$result eq ""} {
      incr skipped
      continue
    }
    lassign $result groups centres
    # The group nearer the driver stays on it.
    lassign [$driver getLocation] dx dy
    set far 1
    lassign [lindex $centres 0] c0x c0y
    lassign [lindex $centres 1] c1x c1y
    if {abs($c0x - $dx) + abs($c0y - $dy) > abs($c1x - $dx) + abs($c1y - $dy)} {
      set far 0
    }
    # The net takes a name of its own: a Verilog module's instances and nets share one name
    # space, and in run R46 the netlist with instance and net both named clock_split_3 failed
    # to build for the power workloads.
    set name clock_split_[incr ::clock_split_count]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
      set name clock_split_[incr ::clock_split_count]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_out]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach point [lindex $groups $far] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $centres $far] cx cy
    if {$feed eq "repeat"} {
      set cx [expr {($cx + $dx) / 2.0}]
      set cy [expr {($cy + $dy) / 2.0}]
    }
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    lappend ::clock_split_nets $net $copy_net $input
    lappend ::clock_trim_created [$copy_net getName]
    incr split
    utl::info FLW 150 [format "Clock net %s: worst load slew %.3f ns, %d of %d loads moved to %s." \
      [$net getName] $worst [llength [lindex $groups $far]] [llength $loads] $name]
  }
  utl::info FLW 151 "Long clock leaves: $split split, $skipped left (limit $limit ns)."
  return $split
}

# BALANCE OF A JOINED GATE
# A gate joined to a tree net after the tree was built is not balanced: run R20's bank 0 BIST
# clock gate, joined 330 um from a leaf driver, clocked its SRAM's A_BIST_CLK at 1.52 ns at
# the slow corner, where banks 1 to 3 had 2.39 to 2.57 ns, and so set the core clock's skew
# (1.433 ns). Where a joined gate's chain of single-load buffers ends on one instance pin that
# other instances of the same cell also have, buffers are added one at a time next to the load
# until its arrival reaches the mean of the others' less half a buffer's delay (at most
# sixteen). The buffers sit below the gate, so they stop when it closes.
proc balance_joined_gates {cell {estimate 0}} {
  set block [ord::get_db_block]
  if {![info exists ::clock_pins_joined]} {
    return 0
  }
  set added 0
  foreach gate $::clock_pins_joined {
    # The load at the end of the gate's chain of single-load buffers
    set net [[$gate findITerm GCLK] getNet]
    set load NULL
    while {$net ne "NULL"} {
      lassign [net_driver_and_loads $net] driver count
      if {$count != 1} {
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      set net NULL
      if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set net [[[$load getInst] findITerm X] getNet]
        set load NULL
      }
    }
    if {$load eq "NULL"} {
      utl::info FLW 152 "Joined gate [$gate getName]: not a chain to one load, not balanced."
      continue
    }
    set master [[$load getInst] getMaster]
    set terminal [[$load getMTerm] getName]
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master || $inst eq [$load getInst]} {
        continue
      }
      set other [$inst findITerm $terminal]
      if {[$other getNet] ne "NULL"} {
        lappend arrivals [get_property [get_pins [$inst getName]/$terminal] arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      utl::info FLW 152 "Joined gate [$gate getName]: no other [$master getName]/$terminal, not balanced."
      continue
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set pin [get_pins [[$load getInst] getName]/$terminal]
    set start [get_property $pin arrival_max_rise]
    set step 0
    set arrival $start
    for {set buffers 0} {$buffers < 16} {incr buffers} {
      if {$arrival + $step / 2.0 >= $target} {
        break
      }
      set name clock_balance_[incr ::clock_balance_count]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name
      if {$estimate} {
        estimate_parasitics -placement
      }
      set previous $arrival
      set arrival [get_property $pin arrival_max_rise]
      set step [expr {$arrival - $previous}]
      incr added
    }
    utl::info FLW 152 [format "Joined gate %s: %s from %.3f to %.3f ns with %d buffers, the other %d pins' mean %.3f ns." \
      [$gate getName] [$load getName] $start $arrival $buffers [llength $arrivals] $target]
  }
  return $added
}
