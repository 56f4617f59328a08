foreach liberty $::env(GATING_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(GATING_NETLIST)
link_design $::env(GATING_TOP)

set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# CLOCK TRACE
# Each answer is {source gates}: the clock port reached, and the number of clock gates passed on the way.
# A cell that is neither a buffer, an inverter nor a clock gate stops the trace, because its clock
# cannot be judged from structure alone.
array set net_source {}

proc trace_pin {pin} {
  global net_source gate_cells
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list "unconnected [get_full_name $pin]" 0]
  }
  set key [get_full_name $net]
  if {[info exists net_source($key)]} {
    return $net_source($key)
  }

  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] == 0 && [llength $ports] == 1} {
    set answer [list "port [get_full_name $ports]" 0]
  } elseif {[llength $drivers] != 1 || [llength $ports] != 0} {
    set answer [list "net $key has [llength $drivers] drivers and [llength $ports] ports" 0]
  } else {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet */$master]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[lsearch -exact $gate_cells $master] >= 0} {
      set answer [trace_pin [get_pins [get_full_name $cell]/CLK]]
      set answer [list [lindex $answer 0] [expr {[lindex $answer 1] + 1}]]
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]) && [llength $inputs] == 1} {
      set answer [trace_pin $inputs]
    } else {
      set answer [list "cell $master ([get_full_name $cell])" 0]
    }
  }
  set net_source($key) $answer
  return $answer
}

# A register named by Yosys without renames has no hierarchy in its instance name, so its output net is used.
proc module_prefix {cell} {
  set name [get_full_name $cell]
  if {![regexp {[./]} $name]} {
    set outputs [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction==output"]]
    if {[llength $outputs] > 0} {
      set name [get_full_name [lindex $outputs 0]]
    }
  }
  if {[regexp {^\\?([^./]+)[./]} $name -> prefix]} {
    return $prefix
  }
  return "(top)"
}

# SEQUENTIAL CELLS
set flops 0
set latches 0
set gated 0
set macros 0
set macro_clock_pins 0
set macro_gated_pins 0
set failures 0
array set ungated {}
array set total {}
array set sources {}
set level_sensitive {}
foreach cell [all_registers -cells -level_sensitive] {
  lappend level_sensitive [get_full_name $cell]
}

foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  set is_macro [expr {$library_cell ne "" && [get_property $library_cell is_memory]}]
  # SRAM BIST clocks are clock pins without register checks, so both properties are read.
  set clock_pins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    puts "GATING no clock pin on [get_full_name $cell] ($master)"
    incr failures
    continue
  }

  set behind_gate 1
  foreach pin $clock_pins {
    lassign [trace_pin $pin] source gates
    if {![string match "port *" $source]} {
      puts "GATING clock of [get_full_name $pin] not traced: $source"
      incr failures
    }
    incr sources($source)
    if {$is_macro} {
      incr macro_clock_pins
      if {$gates > 0} {
        incr macro_gated_pins
      }
    }
    if {$gates == 0} {
      set behind_gate 0
    }
  }

  if {$is_macro} {
    incr macros
    continue
  }
  if {[lsearch -exact $level_sensitive [get_full_name $cell]] >= 0} {
    incr latches
  } else {
    incr flops
  }
  set prefix [module_prefix $cell]
  incr total($prefix)
  if {$behind_gate} {
    incr gated
  } else {
    incr ungated($prefix)
  }
}

# REPORT
puts "GATING clock sources:"
foreach source [lsort [array names sources]] {
  puts [format "GATING   %-24s %6d clock pins" $source $sources($source)]
}
puts "GATING ungated registers by module prefix:"
foreach prefix [lsort [array names total]] {
  set count [expr {[info exists ungated($prefix)] ? $ungated($prefix) : 0}]
  puts [format "GATING   %-24s %6d of %6d" $prefix $count $total($prefix)]
}
set registers [expr {$flops + $latches}]
puts "GATING macros $macros, clock pins $macro_clock_pins, behind a gate $macro_gated_pins"
set gate_count 0
foreach master $gate_cells {
  incr gate_count [llength [get_cells -quiet -filter "ref_name==$master" *]]
}
puts "GATING clock gate cells $gate_count"
puts "GATING flops $flops, latches $latches, gated $gated, untraced $failures"
if {$registers > 0} {
  puts [format "GATING share %.2f %%" [expr {100.0 * $gated / $registers}]]
} else {
  puts "GATING share none"
}
