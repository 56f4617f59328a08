set project [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$project/build/flow/results/ihp-sg13g2/malanga_tof/base/3_3_place_gp.odb"}]
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# FLOW SETTINGS
set settings [dict create]
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
result routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
result halo_setting [expr {[dict get $settings MACRO_PLACE_HALO] eq "20 20"}] "MACRO_PLACE_HALO [dict get $settings MACRO_PLACE_HALO]"

# OUTLINE AND UTILISATION
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 3.0) < 0.02}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilisation [expr {abs($utilisation - 52.0) <= 5.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation $cell_area $macro_area $core_area]

# MACROS
set column [expr {[$core dx] / 4.0}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^u_link(\d)\W.*u_buffer_low} $name -> link]} {
    set ok [expr {$orient eq "MX" && [$box yMin] == [$core yMin]}]
    set want "MX, flush south"
  } elseif {[regexp {^u_link(\d)\W.*u_buffer_high} $name -> link]} {
    set ok [expr {$orient eq "R0" && [$box yMin] > [$core yMin] + [$box getDY] && [$box yMax] < [$core yCenter]}]
    set want "R0, above the link band"
  } elseif {[regexp {^u_table\W} $name]} {
    set link ""
    set ok [expr {$orient eq "R0" && [$box yMax] == [$core yMax]}]
    set want "R0, flush north"
  } else {
    set link ""
    set ok 0
    set want "a known SRAM path"
  }
  if {$link ne ""} {
    set low [expr {[$core xMin] + $link * $column}]
    set ok [expr {$ok && [$box xMin] >= $low && [$box xMax] <= $low + $column}]
    append want " in column $link"
  }
  result macro_place $ok "$name $orient at ([um [$box xMin]], [um [$box yMin]]), wants $want"

  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL" && [um [$halo xMin]] >= 20 && [um [$halo yMin]] >= 20 && [um [$halo xMax]] >= 20 && [um [$halo yMax]] >= 20}]
  result macro_halo $ok "$name"
}

# KEEP-OUTS
set margin [expr {20 * $dbu}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMin] < [$keep xMax] + $margin && [$keep xMin] - $margin < [$box xMax]
        && [$box yMin] < [$keep yMax] + $margin && [$keep yMin] - $margin < [$box yMax]} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders rows within 20 um of a macro"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
result channels [expr {$soft >= 8}] "$soft soft blockages over the link channels"

# PINS
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[regexp {^link(\d)_} $name -> link]} {
    set low [expr {[$core xMin] + $link * $column}]
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $low && [$box xMax] <= $low + $column}]
  } elseif {[regexp {^(out_|core_clk|core_rst_n)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && abs((([$box xMin] + [$box xMax]) / 2) - [$die xCenter]) < [$die dx] / 6}]
  } elseif {[regexp {^(pulse_|ring_|scan_|test_mode)} $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } else {
    set ok 0
  }
  if {!$ok} { lappend misplaced $name }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# LAYERS
set high_signal 0
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "TopMetal2"} { incr top_metal2 }
      } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { incr high_signal }
      } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        incr high_signal
      }
    }
  }
}
result layers [expr {$high_signal == 0 && $top_metal2 == 0}] \
  "$high_signal pins off their layers, $top_metal2 shapes on TopMetal2"

# SCAN CHAINS
# A chain is followed from scan_in through buffers and flops to scan_out. The clock of a
# flop is traced back through buffers and clock gates to its port.
# Scan inputs and scan_out ports reached from a net through buffers.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_loads $output] }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} break
    set net [[$driver findITerm $input] getNet]
  }
  return "unknown"
}

set chains 0
set longest 0
set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set stitched 0
for {set k 0} {$k < 16} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set clocks {}
  set reached 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      set reached [expr {[$load getName] eq "scan_out\[$k\]"}]
      break
    }
    set inst [$load getInst]
    incr length
    lappend clocks [clock_port $inst]
    set net [[$inst findITerm Q] getNet]
  }
  set domains [lsort -unique $clocks]
  if {!$reached} {
    lappend problems "chain $k does not reach scan_out\[$k\] ($length flops)"
  } elseif {[llength $domains] != 1} {
    lappend problems "chain $k crosses clocks: $domains"
  } elseif {$length > 700} {
    lappend problems "chain $k has $length flops"
  } else {
    incr chains
  }
  incr stitched $length
  set longest [expr {max($longest, $length)}]
  puts "      chain $k: $length flops on [join $domains {, }]"
}
result scan_chains [expr {$chains == 16 && $stitched == $scan_flops}] \
  "$chains of 16 chains good, longest $longest, $stitched of $scan_flops scan flops stitched [join $problems {; }]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
