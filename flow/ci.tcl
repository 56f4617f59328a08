source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set mode $::env(MALANGA_MODE)
read_sdc $::env(MALANGA_CONSTRAINTS)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Names that match nothing are caught from the log by the Makefile. check_setup prints
# only what it finds, so any text it prints is a failure.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup in $mode: [lindex [split $findings \n] 0]"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$inst getName] < [$other getName] && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# Every SRAM supply pin must take at least one Metal4 to Metal5 via of its own net.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {10 * $dbu}]
set vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      dict lappend vias $net,[expr {$x / $bucket}] [list $x $y]
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    set hits 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      for {set column [expr {[$rect xMin] / $bucket}]} {$column <= [$rect xMax] / $bucket} {incr column} {
        if {![dict exists $vias $net,$column]} continue
        foreach point [dict get $vias $net,$column] {
          lassign $point x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} { incr hits }
        }
      }
    }
    if {$hits == 0} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no via to the $net grid"
    }
  }
}

# Cells sit on rows only after detailed placement, so the grid itself is traced with the
# fixed macros alone. The loops above cover the supply pins of cells and SRAMs.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures { puts "CI FAIL: $failure" }
if {[llength $failures]} {
  puts "CI checks on $mode: FAIL ([llength $failures])"
  exit 1
}
puts "CI checks on $mode: PASS"
