# CLOCK CHAINS AT GLOBAL ROUTING
# Each gated subtree of the core clock hangs below a chain of delay buffers (clock_delay_*,
# behind its gate) that the tree builder sized from the placement estimate, and the
# registers that no gate drives hang below the builder's own chain (delaybuf_*). Inside a
# subtree the registers' arrivals lie within about 0.1 ns of each other, but at global
# routing of run R42 the subtrees themselves arrived between 2.65 and 3.31 ns at the slow
# corner (late derate), which gave 0.978 ns of core clock skew against 0.6 ns. The chains are
# therefore set again from the global-route parasitics: every chain whose subtree holds no
# other chain is lengthened or shortened by whole buffers, so that the middle of its
# registers' arrivals comes as close as it can to the target, the median of those middles.

proc clock_chain_element {inst} {
  set name [$inst getName]
  return [expr {[string match clock_delay_* $name] || [string match delaybuf_* $name]
    || [string match clock_balance_* $name]}]
}

proc clock_is_sink {master} {
  return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]]
    || [string match sg13g2_dl\[hl\]* [$master getName]]}]
}

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks and chain starts below a net, down to the next chain
proc clock_walk_below {net sinks_name chains_name} {
  upvar 1 $sinks_name sinks $chains_name chains
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    if {[clock_is_sink [$inst getMaster]]} {
      lappend sinks $iterm
    } elseif {[clock_chain_element $inst]} {
      lappend chains $inst
    } else {
      set output [clock_output_net $inst]
      if {$output ne "NULL"} {
        clock_walk_below $output sinks chains
      }
    }
  }
}

# A chain runs from its first element through elements that are the only load of the net
# before them.
proc clock_chain_from {first} {
  set chain [list $first]
  set inst $first
  while {1} {
    set output [clock_output_net $inst]
    if {$output eq "NULL"} {
      break
    }
    set loads [clock_net_loads $output]
    if {[llength $loads] != 1 || ![clock_chain_element [[lindex $loads 0] getInst]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
  }
  return $chain
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_late_arrival {iterm} {
  return [get_property [sta::find_pin [clock_pin_name $iterm]] arrival_max_rise]
}

proc balance_clock_chains {clock_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_name]

  # CHAINS
  # Every chain is found from the port down, with the sinks and chains below it.
  set pending {}
  set sinks {}
  set chains {}
  clock_walk_below [$port getNet] sinks chains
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
    }
  }

  # TARGET
  set middles {}
  set work {}
  foreach item $leaf_chains {
    lassign $item chain below_sinks
    set arrivals {}
    foreach iterm $below_sinks {
      lappend arrivals [clock_late_arrival $iterm]
    }
    set arrivals [lsort -real $arrivals]
    set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
    set start [clock_late_arrival [[lindex $chain 0] findITerm A]]
    set end [get_property [sta::find_pin [[lindex $chain end] getName]/X] arrival_max_rise]
    set step [expr {($end - $start) / [llength $chain]}]
    lappend middles $middle
    lappend work [list $chain $middle $step]
  }
  if {[llength $work] == 0} {
    utl::warn FLW 167 "Clock $clock_name: no delay chain to balance."
    return 0
  }
  set middles [lsort -real $middles]
  set target [lindex $middles [expr {[llength $middles] / 2}]]
  if {[info exists ::env(CLOCK_BALANCE_TARGET)]} {
    set target $::env(CLOCK_BALANCE_TARGET)
  }

  # LENGTHS
  # A chain loses buffers from its start, so that the last one, which the builder sized to
  # drive the subtree, stays; it gains copies of its first buffer at its start.
  set removed 0
  set added 0
  set changed 0
  set index 1
  foreach item $work {
    lassign $item chain middle step
    set count [expr {int(round(($target - $middle) / $step))}]
    if {$count == 0} {
      continue
    }
    incr changed
    set first [lindex $chain 0]
    set input_net [[$first findITerm A] getNet]
    if {$count < 0} {
      set count [expr {min(-$count, [llength $chain] - 1)}]
      foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
        set output_net [[$buffer findITerm X] getNet]
        set loads [clock_net_loads $output_net]
        odb::dbInst_destroy $buffer
        foreach iterm $loads {
          $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        incr removed
      }
    } else {
      set master [$first getMaster]
      set input [$first findITerm A]
      $input disconnect
      set net $input_net
      for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst clock_balance_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $master clock_balance_$index]
        incr added
        $buffer setLocation {*}[$first getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clock_balance_${index}_out]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
      }
      $input connect $net
    }
  }
  utl::info FLW 168 [format "Clock %s: %d leaf chains, target %.3f ns (middles %.3f to %.3f), %d changed, %d buffers removed, %d added." \
    $clock_name [llength $work] $target [lindex $middles 0] [lindex $middles end] $changed $removed $added]
  return [expr {$removed + $added}]
}
