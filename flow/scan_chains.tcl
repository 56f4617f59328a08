set block [ord::get_db_block]
set chain_domains [concat [lrepeat 11 core_clk] link0_clk link1_clk link2_clk link3_clk ring_clk]
set max_length 700

proc clock_of {inst} {
  set clocks [sta::pin_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 111 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A flop is known after reset when its RESET_B comes, through logic, only from ports and from
# reset synchroniser stages. A tie cell means no reset, and another flop (the ring node's
# held request, cleared by its own register) may leave it unknown after every reset.
proc known_after_reset {inst} {
  set queue [list [$inst findITerm RESET_B]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [$driver getMaster]
    if {[string match *tie* [$master getName]]} {
      return 0
    }
    if {[$master isSequential]} {
      if {![regexp {\.stage\\?\[} [$driver getName]]} {
        return 0
      }
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  return 1
}

# FLOPS BY DOMAIN
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set domain $inst [clock_of $inst]
  }
}

# A flop whose Q feeds only the D of another flop in its domain (a synchroniser stage, a
# shift register) keeps that flop as its chain successor. A synchroniser's first stage
# then feeds nothing but its second stage, and no chain ends on it.
set successor [dict create]
set has_predecessor [dict create]
dict for {inst clock} $domain {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $next] && [dict get $domain $next] eq $clock} {
    dict set successor $inst $next
    dict set has_predecessor $next 1
  }
}

# Runs of linked flops are placed by their first flop. A closed loop of links has no
# first flop, so its flops are picked up one by one afterwards.
# The link SRAMs' upper row splits the core band from the link band. Flops are ordered band by
# band, so that a chain crosses that row at most once and its hops need no detour.
source [file join [file dirname [info script]] bands.tcl]
lassign [link_sram_row $block] row_bottom row_top

set runs [dict create]
set covered [dict create]
foreach pass {heads rest} {
  dict for {inst clock} $domain {
    if {[dict exists $covered $inst]} continue
    if {$pass eq "heads" && [dict exists $has_predecessor $inst]} continue
    set run [list $inst]
    dict set covered $inst 1
    while {$pass eq "heads" && [dict exists $successor [lindex $run end]]} {
      set next [dict get $successor [lindex $run end]]
      if {[dict exists $covered $next]} break
      lappend run $next
      dict set covered $next 1
    }
    lassign [[lindex $run 0] getLocation] x y
    if {$y >= $row_bottom} {
      set x [expr {$x + 100000000}]
    }
    dict lappend runs $clock [list $x $y $run]
  }
}

# CHAINS
# Chains are filled in placement order, link band first, west to east, and snake through 50 um
# columns.
set stitched 0
foreach clock [lsort -unique $chain_domains] {
  set chains [lsearch -all $chain_domains $clock]
  set ordered [lsort -integer -index 0 [dict get $runs $clock]]
  set total 0
  foreach entry $ordered { incr total [llength [lindex $entry 2]] }
  set share [expr {int(ceil($total / double([llength $chains])))}]
  if {$share > $max_length} {
    utl::error FLW 112 "$clock has $total flops, over [llength $chains] chains of $max_length"
  }

  set groups {}
  set group {}
  set count 0
  foreach entry $ordered {
    lappend group $entry
    incr count [llength [lindex $entry 2]]
    if {$count >= $share && [llength $groups] < [llength $chains] - 1} {
      lappend groups $group
      set group {}
      set count 0
    }
  }
  lappend groups $group

  foreach chain $chains group $groups {
    set snake {}
    foreach entry $group {
      lassign $entry x y run
      set column [expr {$x / 50000}]
      lappend snake [list $column [expr {$column % 2 ? -$y : $y}] $run]
    }
    set flops {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $snake]] {
      lappend flops {*}[lindex $entry 2]
    }

    # A chain ends on a flop that reset sets, so that scan_out is known once reset is applied.
    # The nearest such flop that is not part of a linked run moves to the end.
    if {![known_after_reset [lindex $flops end]]} {
      set last [expr {[llength $flops] - 1}]
      for {set index $last} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {[known_after_reset $flop] && ![dict exists $successor $flop] && ![dict exists $has_predecessor $flop]} {
          set flops [linsert [lreplace $flops $index $index] end $flop]
          break
        }
      }
      if {![known_after_reset [lindex $flops end]]} {
        utl::error FLW 115 "chain $chain has no flop that reset sets to end on"
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $flops {
      [$flop findITerm SCD] connect $previous
      set previous [pin_net $flop Q]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
      foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie
    }
    utl::info FLW 113 "chain $chain on $clock: [llength $flops] flops"
    incr stitched [llength $flops]
  }
}
utl::info FLW 114 "stitched $stitched of [dict size $domain] scan flops"

# SCAN INPUT BUFFERS
# The flow buffers the ports before global placement, when the scan inputs have no load yet,
# so the stitching above joins each scan_in port straight to its chain's first flop. Run R25
# left 9 of the 16 ports with no buffer (sign-off's port buffer check; the others had hold or
# repair buffers by then). Each scan_in port that drives anything but a buffer gets a
# sg13g2_buf_4 at the port, which takes over every load; legalisation and repair follow.
proc port_buffer {block port master name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_scan_inputs {block chains} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [port_buffer $block $port $master scan_in_buffer_$chain]
    set out [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    incr added
  }
  utl::info FLW 158 "Scan input buffers added: $added of $chains ports."
}
buffer_scan_inputs $block [llength $chain_domains]

# SCAN OUTPUT BUFFERS
# Each scan_out port joins its chain's last Q net, which also feeds that flop's own loads. Run
# R32 left scan_out[11] on such a net with no buffer (sign-off's port buffer check), so every
# scan_out port that is not driven by a buffer alone gets a sg13g2_buf_4 of its own.
proc buffer_scan_outputs {block chains} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]
        && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [port_buffer $block $port $master scan_out_buffer_$chain]
    set out [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $port disconnect
    $port connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    incr added
  }
  utl::info FLW 163 "Scan output buffers added: $added of $chains ports."
}
buffer_scan_outputs $block [llength $chain_domains]

# Port buffers and the placer's repair buffers join the supply nets here.
global_connect
