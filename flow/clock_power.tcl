# ALWAYS-ON CLOCK BUFFERS
# The tree builder and the flow's tree steps place sg13g2_buf_16 throughout. Above the clock
# gates every buffer toggles at every edge in every workload, links idle or not, and on run
# R48's routed netlist these cells took 4.2 of the 5.3 mW that the block draws idle
# (typical corner), most of it the buffers' internal power: 155 buffers, 115 of them on
# core_clk, most driving one to four gates or a few synchronisers.
#
# Each always-on sg13g2_buf_16 is replaced by the smaller cell given (sg13g2_buf_8) where
# every pin it drives then sees at most the given transition at the slow corner on the
# extracted parasitics, and is put back where any pin would see more. A cell is judged
# with the cells before it already replaced, from the clock ports down. With 0.15 ns on
# R48's final database (sign-off's limit is 150 ps at the typical corner, and the tree's
# own 0.24 ns at the slow one), 130 of the 155 were replaced; in that session setup went
# from +0.071 to +0.083 ns and hold from +0.002 to +0.015 ns at the slow corner and from
# +0.009 to +0.003 ns at the fast one, and the power workloads' idle and full-load power
# both fell by 1.036 mW at the typical corner (netlist edited in the power session, R48's
# parasitics).

# Buffers reached from the clock ports without passing a clock gate, in the order found.
proc always_on_clock_buffers {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set found {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend found $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $found
}

# Worst transition over the pins that a buffer drives, in every scene
proc clock_power_load_slew {inst} {
  set worst 0.0
  set output [get_nets -quiet -of_objects [get_pins [$inst getName]/X]]
  if {$output eq ""} {
    return $worst
  }
  foreach pin [get_pins -quiet -of_objects $output -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc size_always_on_clock_buffers {target limit report} {
  set buffers [always_on_clock_buffers]
  set replaced {}
  set kept 0
  foreach inst $buffers {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      continue
    }
    set name [$inst getName]
    replace_cell [get_cells $name] $target
    set slew [clock_power_load_slew $inst]
    if {$slew > $limit} {
      replace_cell [get_cells $name] sg13g2_buf_16
      incr kept
    } else {
      lappend replaced [list $name [format %.3f $slew]]
    }
  }
  set out [open $report w]
  puts $out "# always-on clock buffers: [llength $buffers]; sg13g2_buf_16 replaced by $target: [llength $replaced]; kept (a load over $limit ns): $kept"
  foreach row $replaced {
    puts $out [join $row " "]
  }
  close $out
  utl::info FLW 172 [format "Always-on clock buffers: %d; %d sg13g2_buf_16 replaced by %s, %d kept (a load over %.3f ns at the slow corner)." \
    [llength $buffers] [llength $replaced] $target $kept $limit]
}
