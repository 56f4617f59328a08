# The SRAM abstracts carry no antenna values, so check_antennas cannot see a long net
# that ends on an SRAM input or starts at its DOUT. A diode is placed beside every SRAM
# input and beside every gate that an SRAM drives, ahead of global routing.
set block [ord::get_db_block]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set spots {}

foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  set halo [[$sram getHalo] yMin]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Gates on the read data
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink getInst] ne $sram && [$sink isInputSignal]} {
          lappend spots [list $net {*}[[$sink getInst] getLocation]]
        }
      }
      continue
    }

    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] < $middle} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    lappend spots [list $net $x $y]
  }
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach spot $spots {
  lassign $spot net x y
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$index"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr index
}
utl::info FLW 130 "Added $index antenna diodes at SRAM edges."

detailed_placement
check_placement
global_connect
