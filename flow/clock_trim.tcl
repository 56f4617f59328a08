# CLOCK TRIM ON EXTRACTED PARASITICS
# Run R43's sign-off SPEF gave 1.092 ns of core clock skew at the slow corner against 0.6 ns.
# Read with those parasitics, the registers' late arrivals spread from 2.49 to 3.38 ns: the
# leaf chains' subtrees (clock_delay_*, delaybuf_*) ended between 2.49 and 3.38 ns, since the
# builder sized the chains from the placement estimate, and the registers hung straight from
# the tree (no chain above them) between 2.55 and 2.83 ns. The trim reads the arrivals that the
# ECO round reads (extracted parasitics, slow corner, late derate) and sets them again in two
# steps, both below the clock gates where a gate lies above:
# - the target is the latest arrival that cannot be made earlier: that of a register with no
#   leaf chain above it, or of a leaf chain's subtree with all but its last buffer removed;
# - each leaf chain loses buffers from its start until its latest register is at most
#   CLOCK_TRIM_TOLERANCE (0.03 ns) after the target, or gains copies of its first buffer
#   while its latest register stays that close;
# - then, from the port down, a buffer whose latest register is still a whole buffer's delay
#   before the target gets sg13g2_buf_2 buffers ahead of its input, at most as many as keep
#   that register within the tolerance; nothing goes ahead of a clock gate, nor ahead of a
#   buffer that no gate lies above while a gate lies below it, so that no new buffer toggles
#   while the gates are closed in idle except on nets whose registers toggle anyway.
# The nets that change are estimated from placement (est::estimate_parasitic_net), so that the
# round's repairs after the trim time them; every other net keeps its extracted parasitics.

source [file join [file dirname [info script]] clock_balance.tcl]

proc clock_trim_is_gate {master} {
  return [string match sg13g2_*lgcp* [$master getName]]
}

proc clock_trim_is_buffer {master} {
  return [string match sg13g2_buf_* [$master getName]]
}

# Estimates one net from placement, found through its driver, and notes its name for
# clock_trim_settle.
proc clock_trim_estimate {net} {
  lappend ::clock_trim_touched [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [clock_pin_name $iterm]]
      if {$pin ne "NULL" && $pin ne ""} {
        est::estimate_parasitic_net [get_nets -of_objects $pin]
      }
      return
    }
  }
}

# SETUP ROOM
# Made earlier, a register captures earlier; made later, it launches later. On R43's routed
# database, before its ECO rounds, a trim without regard to slack took setup from -0.098 to
# -0.352 ns at the slow corner, since some late subtrees had been helping paths into them.
# A subtree therefore moves earlier by no more than its registers' worst capture slack less
# CLOCK_TRIM_SETUP_MARGIN (0.1 ns), and later by no more than their worst launch slack less
# the margin; a subtree whose slack is already under the margin does not move that way.
# Hold is left to the round's hold repair.
proc clock_trim_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# {capture launch}: the worst setup slack into and out of one sink
proc clock_trim_sink_slacks {clock_iterm} {
  set capture 1e6
  set launch 1e6
  set inst [$clock_iterm getInst]
  foreach iterm [$inst getITerms] {
    if {$iterm eq $clock_iterm || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getSigType] in {POWER GROUND}
        || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [sta::find_pin [clock_pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set launch [expr {min($launch, [clock_trim_slack $pin])}]
    } elseif {[$iterm isInputSignal]} {
      set capture [expr {min($capture, [clock_trim_slack $pin])}]
    }
  }
  set ::clock_trim_sink([clock_pin_name $clock_iterm]) [list $capture $launch]
  return [list $capture $launch]
}

# How far a subtree may move: {earlier later}
proc clock_trim_room {capture launch} {
  set margin [expr {[info exists ::env(CLOCK_TRIM_SETUP_MARGIN)] ? $::env(CLOCK_TRIM_SETUP_MARGIN) : 0.1}]
  return [list [expr {max(0.0, $capture - $margin)}] [expr {max(0.0, $launch - $margin)}]]
}

# Walks the tree below a net. For each instance that passes the clock on, ::clock_trim_node
# holds {hi lo has_gate below_gate}: the latest and earliest late arrival of the sinks below
# it, whether a gate lies at or below it, and whether one lies above it. Returns
# {hi lo has_gate} for the net.
proc clock_trim_walk {net below_gate} {
  set hi -1e9
  set lo 1e9
  set has_gate 0
  set capture 1e6
  set launch 1e6
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[clock_is_sink $master]} {
      set arrival [clock_late_arrival $iterm]
      set hi [expr {max($hi, $arrival)}]
      set lo [expr {min($lo, $arrival)}]
      lassign [clock_trim_sink_slacks $iterm] c l
      set capture [expr {min($capture, $c)}]
      set launch [expr {min($launch, $l)}]
      continue
    }
    set output [clock_output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set gate [clock_trim_is_gate $master]
    lassign [clock_trim_walk $output [expr {$below_gate || $gate}]] h l g c la
    set g [expr {$g || $gate}]
    set ::clock_trim_node([$inst getName]) [list $h $l $g $below_gate $c $la]
    set hi [expr {max($hi, $h)}]
    set lo [expr {min($lo, $l)}]
    set has_gate [expr {$has_gate || $g}]
    set capture [expr {min($capture, $c)}]
    set launch [expr {min($launch, $la)}]
  }
  return [list $hi $lo $has_gate $capture $launch]
}

# Leaf chains: {chain sinks} for every chain whose subtree holds no other chain, and the
# names of the sinks below them.
proc clock_trim_leaf_chains {port_net covered_name} {
  upvar 1 $covered_name covered
  set sinks {}
  set chains {}
  clock_walk_below $port_net sinks chains
  set pending $chains
  set leaf_chains {}
  while {[llength $pending] > 0} {
    set first [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set chain [clock_chain_from $first]
    set below_sinks {}
    set below_chains {}
    clock_walk_below [clock_output_net [lindex $chain end]] below_sinks below_chains
    if {[llength $below_chains] > 0} {
      set pending [concat $pending $below_chains]
    } elseif {[llength $below_sinks] > 0} {
      lappend leaf_chains [list $chain $below_sinks]
      foreach iterm $below_sinks {
        set covered([clock_pin_name $iterm]) 1
      }
    }
  }
  return $leaf_chains
}

# A buffer added to a chain is named clock_balance_N, so that a later pass counts it in
# the chain; one added elsewhere is named clock_trim_N.
proc clock_trim_new_buffer {block master near {prefix clock_trim}} {
  while {[$block findInst ${prefix}_$::clock_trim_index] ne "NULL"
         || [$block findNet ${prefix}_${::clock_trim_index}_out] ne "NULL"} {
    incr ::clock_trim_index
  }
  set buffer [odb::dbInst_create $block $master ${prefix}_$::clock_trim_index]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_${::clock_trim_index}_out]
  lappend ::clock_trim_created [$net getName]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

# Puts count buffers of master between an instance's input A and its net. Returns the nets
# that changed.
proc clock_trim_insert_ahead {block inst master count {prefix clock_trim}} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set changed [list $net]
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [clock_trim_new_buffer $block $master $inst $prefix]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm X] getNet]
    lappend changed $net
  }
  $input connect $net
  return $changed
}

# Removes the first count buffers of a chain. Returns the net that changed.
proc clock_trim_remove_start {chain count} {
  set input_net [[[lindex $chain 0] findITerm A] getNet]
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    set output_net [[$buffer findITerm X] getNet]
    set loads [clock_net_loads $output_net]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
  return [list $input_net]
}

proc clock_trim_raise {block net target tolerance step master inserted_name changed_name} {
  upvar 1 $inserted_name inserted $changed_name changed
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![info exists ::clock_trim_node($name)]} {
      continue
    }
    lassign $::clock_trim_node($name) hi lo has_gate below_gate capture launch
    set master_here [$inst getMaster]
    if {[clock_trim_is_buffer $master_here] && ($below_gate || !$has_gate) && $hi > -1e8} {
      set later [lindex [clock_trim_room $capture $launch] 1]
      set count [expr {int(floor(min($target + $tolerance - $hi, $later) / $step))}]
      if {$count >= 1} {
        lappend changed {*}[clock_trim_insert_ahead $block $inst $master $count]
        incr inserted $count
        continue
      }
    }
    set output [clock_output_net $inst]
    if {$output ne "NULL"} {
      clock_trim_raise $block $output $target $tolerance $step $master inserted changed
    }
  }
}

# Early sinks on one net: the registers near a long leaf net's driver arrive up to 0.3 ns
# before those at its far end, so the buffer that drives them cannot be delayed as a whole.
# On each net, the sinks that are at least a buffer's delay before the target are moved
# together below count sg13g2_buf_2 buffers at their centre, as many as keep the latest of
# them within the tolerance.
proc clock_trim_raise_sinks {block net target tolerance step master inserted_name changed_name} {
  upvar 1 $inserted_name inserted $changed_name changed
  set early {}
  set latest -1e9
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    if {[clock_is_sink [$inst getMaster]]} {
      set arrival [clock_late_arrival $iterm]
      lassign [clock_trim_sink_slacks $iterm] capture launch
      set gap [expr {min($target + $tolerance - $arrival, [lindex [clock_trim_room $capture $launch] 1])}]
      if {$gap >= $step} {
        lappend early $iterm
        set latest [expr {max($latest, $target + $tolerance - $gap)}]
      }
      continue
    }
    set output [clock_output_net $inst]
    if {$output ne "NULL"} {
      clock_trim_raise_sinks $block $output $target $tolerance $step $master inserted changed
    }
  }
  if {[llength $early] == 0} {
    return
  }
  set count [expr {int(floor(($target + $tolerance - $latest) / $step))}]
  set sx 0
  set sy 0
  foreach iterm $early {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {int($sx / [llength $early])}]
  set y [expr {int($sy / [llength $early])}]
  lappend changed $net
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [clock_trim_new_buffer $block $master [[lindex $early 0] getInst]]
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $input
    set input [[$buffer findITerm X] getNet]
    lappend changed $input
  }
  foreach iterm $early {
    $iterm disconnect
    $iterm connect $input
  }
  incr inserted $count
}

# Every sink that no leaf chain covers
proc clock_trim_fixed {net covered_name fixed_name pin_name} {
  upvar 1 $covered_name covered $fixed_name fixed $pin_name fixed_pin
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    if {[clock_is_sink [$inst getMaster]]} {
      set name [clock_pin_name $iterm]
      if {![info exists covered($name)]} {
        set arrival [clock_late_arrival $iterm]
        if {$arrival > $fixed} {
          set fixed $arrival
          set fixed_pin $name
        }
      }
      continue
    }
    set output [clock_output_net $inst]
    if {$output ne "NULL"} {
      clock_trim_fixed $output covered fixed fixed_pin
    }
  }
}

proc trim_clock_tree {clock_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_name] getNet]
  set tolerance [expr {[info exists ::env(CLOCK_TRIM_TOLERANCE)] ? $::env(CLOCK_TRIM_TOLERANCE) : 0.03}]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  if {![info exists ::clock_trim_index]} {
    set ::clock_trim_index 1
  }

  array unset ::clock_trim_node
  lassign [clock_trim_walk $port_net 0] hi_before lo_before

  # TARGET
  array unset covered
  set leaf_chains [clock_trim_leaf_chains $port_net covered]
  set fixed -1e9
  set fixed_pin ""
  clock_trim_fixed $port_net covered fixed fixed_pin
  set work {}
  set steps {}
  set floor_chain ""
  set target $fixed
  foreach item $leaf_chains {
    lassign $item chain sinks
    set hi -1e9
    set capture 1e6
    set launch 1e6
    foreach iterm $sinks {
      set hi [expr {max($hi, [clock_late_arrival $iterm])}]
      lassign [clock_trim_sink_slacks $iterm] c l
      set capture [expr {min($capture, $c)}]
      set launch [expr {min($launch, $l)}]
    }
    set start [clock_late_arrival [[lindex $chain 0] findITerm A]]
    set end [get_property [sta::find_pin [[lindex $chain end] getName]/X] arrival_max_rise]
    set step [expr {($end - $start) / [llength $chain]}]
    lappend steps $step
    lassign [clock_trim_room $capture $launch] earlier later
    lappend work [list $chain $hi $step $earlier $later]
    set lowest [expr {$hi - min(([llength $chain] - 1) * $step, $earlier)}]
    if {$lowest > $target} {
      set target $lowest
      set floor_chain [[lindex $chain 0] getName]
    }
  }
  if {[info exists ::env(CLOCK_TRIM_TARGET)]} {
    set target $::env(CLOCK_TRIM_TARGET)
  }
  set steps [lsort -real $steps]
  set step [expr {[llength $steps] > 0 ? [lindex $steps [expr {[llength $steps] / 2}]] : 0.13}]
  utl::info FLW 169 [format "Clock %s trim: late arrivals %.3f to %.3f ns; target %.3f ns (latest fixed sink %.3f ns at %s%s); %d leaf chains, median buffer %.3f ns." \
    $clock_name $lo_before $hi_before $target $fixed $fixed_pin \
    [expr {$floor_chain ne "" ? ", shortest reach of chain $floor_chain" : ""}] [llength $work] $step]

  # CHAINS
  set changed {}
  set removed 0
  set added 0
  set chains_changed 0
  foreach item $work {
    lassign $item chain hi chain_step earlier later
    set count 0
    if {$hi > $target + $tolerance} {
      set count [expr {-min([llength $chain] - 1, int(ceil(($hi - $target - $tolerance) / $chain_step)),
                            int(floor($earlier / $chain_step)))}]
    } else {
      set count [expr {int(floor(min($target + $tolerance - $hi, $later) / $chain_step))}]
    }
    if {$count < 0} {
      lappend changed {*}[clock_trim_remove_start $chain [expr {-$count}]]
      incr removed [expr {-$count}]
      incr chains_changed
    } elseif {$count > 0} {
      lappend changed {*}[clock_trim_insert_ahead $block [lindex $chain 0] [[lindex $chain 0] getMaster] $count clock_balance]
      incr added $count
      incr chains_changed
    }
  }
  foreach net [lsort -unique $changed] {
    clock_trim_estimate $net
  }

  # RAISE
  # Up to three passes, each on arrivals timed again; a pass counts a buffer as 1.25 median
  # chain buffers, so that it does not pass the target on a heavier load.
  set inserted 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    array unset ::clock_trim_node
    clock_trim_walk $port_net 0
    set before $inserted
    set changed {}
    clock_trim_raise $block $port_net $target $tolerance [expr {1.25 * $step}] $master inserted changed
    foreach net [lsort -unique $changed] {
      clock_trim_estimate $net
    }
    if {$inserted == $before} {
      break
    }
  }

  # EARLY SINKS
  # Two passes, each on arrivals timed again.
  set sink_buffers 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set before $sink_buffers
    set changed {}
    clock_trim_raise_sinks $block $port_net $target $tolerance [expr {1.25 * $step}] $master sink_buffers changed
    foreach net [lsort -unique $changed] {
      clock_trim_estimate $net
    }
    if {$sink_buffers == $before} {
      break
    }
  }

  array unset ::clock_trim_node
  lassign [clock_trim_walk $port_net 0] hi_after lo_after
  utl::info FLW 170 [format "Clock %s trim: %d leaf chains changed (%d buffers removed, %d added), %d buffers ahead of early subtrees, %d ahead of early registers; late arrivals %.3f to %.3f ns (before %.3f to %.3f ns)." \
    $clock_name $chains_changed $removed $added $inserted $sink_buffers $lo_after $hi_after $lo_before $hi_before]
  return [expr {$removed + $added + $inserted + $sink_buffers}]
}

# SETTLING THE PARASITICS
# Once the estimator has been set up, every edit of the database marks its nets, and the next
# repair stops on the marks (EST-0104, inconsistent parasitics state) until a full estimate
# clears them. So the trim ends with a full estimate and reads the extracted parasitics again.
# The nets that the trim or the split changed are renamed first (NAME_trim), so that the SPEF,
# which holds them with their old pins, does not replace their estimate. Nets made in this
# session are in no SPEF yet.
proc clock_trim_settle {stem} {
  set block [ord::get_db_block]
  set renamed 0
  if {[info exists ::clock_trim_touched]} {
    foreach name [lsort -unique $::clock_trim_touched] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ([info exists ::clock_trim_created] && $name in $::clock_trim_created)} {
        continue
      }
      $net rename ${name}_trim
      incr renamed
    }
  }
  set ::clock_trim_touched {}
  estimate_parasitics -placement
  read_corner_parasitics $stem
  utl::info FLW 171 "Clock trim: $renamed changed nets renamed and estimated from placement, every other net read again from $stem."
}
