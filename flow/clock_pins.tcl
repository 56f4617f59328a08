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
    utl::info FLW 147 [format "Floating clock-gate input %s/CLK joined to %s (%s), driver %.1f um away." \
      [$gate getName] [$best getName] $clock [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  return [llength $floating]
}
