# ELECTRICAL LIMITS AS EXTRACTED
# repair_design in the ECO times each net that it examines from its placement, so a net
# whose route runs far longer than its Steiner estimate keeps its miss. Run R22's second
# round (variant r32) left 21 slew misses and 1 capacitance miss at the slow corner after
# repair_design: the scan-enable net of eight of bank 2's and bank 3's read-back registers
# (a sg13g2_buf_2, 0.653 pF of wire over 1.8 mm, 2.979 ns at the SCE pins against 2.507 ns),
# SRAM address and BIST inputs behind single-drive gates, and a read-back register's output
# with 0.638 pF against 0.6 pF.
# After repair_design, this step reads the misses from the timer, where nets that repair left
# alone keep their extracted parasitics, and mends each net once: a buffer or inverter
# driver is sized up to the 8 (or the 16) strength, any other driver gets a sg13g2_buf_8
# beside it that takes over every load. Clock nets and clock-gate outputs are left to the
# clock steps.
proc eco_limit_violator_pins {file} {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
  set pins {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# MACRO INPUTS WITH A MARGIN
# Each round routes every signal net again after its mending, and on run R38 the last round's
# reroute took six SRAM data and BIST inputs that had passed before it 1 to 13 ps past the
# SRAMs' limit of 0.595 ns at the slow corner (link 0's high buffer A_BIST_DIN[14] and [15]:
# one sg13g2_buf_1 driving 72 fF over 220 um, 0.608 ns). Macro input pins are therefore also
# mended when their extracted transition passes ECO_MACRO_SLEW (0.55 ns by default; none
# leaves it out): the design's limit is lowered to it for one listing, and of that listing
# only pins of macros are kept. The design's limit is data_slew again afterwards. The listing
# names instances without the database's escapes, so each pin is found through the timer: run
# R45's second round, which looked the names up in the database, kept only the 8 pins of link
# SRAMs of 33, and bank 3's A_DIN[33] (0.560 ns as extracted) ended at 0.629 ns.
proc eco_macro_margin_pins {report data_slew} {
  set macro_slew [expr {[info exists ::env(ECO_MACRO_SLEW)] ? $::env(ECO_MACRO_SLEW) : 0.55}]
  if {$macro_slew eq "none"} {
    return {}
  }
  set_max_transition $macro_slew [current_design]
  set pins {}
  foreach name [eco_limit_violator_pins $report] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $name
    }
  }
  set_max_transition $data_slew [current_design]
  utl::info FLW 166 "Macro input pins over $macro_slew ns as extracted: [llength $pins]."
  return $pins
}

proc eco_repair_extracted_limits {report {data_slew ""}} {
  set block [ord::get_db_block]
  set pins [eco_limit_violator_pins $report]
  if {$data_slew ne ""} {
    set pins [lsort -unique [concat $pins [eco_macro_margin_pins ${report}.macro $data_slew]]]
  }
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::warn FLW 156 "Limit miss on $name: no such pin in the timer."
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set resized 0
  set buffered 0
  set skipped 0
  foreach {name net} $nets {
    lassign [net_driver_and_loads $net] driver loads
    if {$driver eq "NULL" || $loads == 0} {
      incr skipped
      continue
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      incr skipped
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind strength]} {
      set target [expr {$strength < 8 ? 8 : 16}]
      if {$strength >= 16} {
        incr skipped
        continue
      }
      replace_cell [$driver getName] sg13g2_${kind}_$target
      incr resized
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -buffer_name eco_limit_buf -net_name eco_limit_net
      incr buffered
    }
  }
  utl::info FLW 157 "Limit misses as extracted: [llength $pins] pins on [dict size $nets] nets; $resized drivers sized up, $buffered buffered, $skipped left."
}
