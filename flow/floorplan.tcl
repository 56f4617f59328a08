set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Macros go on the site grid, never past the core edge.
proc on_site {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

# Exactly one instance of the master whose path matches the pattern, or stop.
proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "expected one $master at $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_sram {inst x y orient} {
  global halo dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# MACRO ROWS
set link_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set link_width [expr {[[[ord::get_db] findMaster $link_sram] getWidth] / double($dbu)}]
set link_height [expr {[[[ord::get_db] findMaster $link_sram] getHeight] / double($dbu)}]
set bank_width [expr {[[[ord::get_db] findMaster $bank_sram] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_sram] getHeight] / double($dbu)}]

# Each link owns a quarter of the width, with its channel on the west side of its SRAMs.
set column [expr {($core_x1 - $core_x0) / 4.0}]
set channel [expr {floor(($column - $link_width) / $site_width) * $site_width}]
set link_band 130.0
set low_y $core_y0
set high_y [expr {$core_y0 + [snap [expr {$link_height + $link_band}] $row_height]}]
set band_y0 [expr {$high_y + $link_height}]
set bank_y [expr {$core_y1 - $bank_height}]

for {set i 0} {$i < 4} {incr i} {
  set x [on_site [expr {$core_x0 + $i * $column + $channel}]]
  place_sram [find_sram $link_sram "u_link$i*u_buffer_low*u_sram"] $x $low_y MX
  place_sram [find_sram $link_sram "u_link$i*u_buffer_high*u_sram"] $x $high_y R0
}

set bank_x [list $core_x0 \
  [expr {$core_x0 + $bank_width + 2 * $halo}] \
  [expr {$core_x1 - 2 * $bank_width - 2 * $halo}] \
  [expr {$core_x1 - $bank_width}]]
for {set i 0} {$i < 4} {incr i} {
  set x [on_site [lindex $bank_x $i]]
  place_sram [find_sram $bank_sram "u_table*bank*$i*u_sram"] $x $bank_y R0
}

# Standard-cell rows stop a halo short of every macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# The link channels carry the link buses north past both macro rows, so they are kept
# free of logic with soft blockages, which still admit repair buffers.
for {set i 0} {$i < 4} {incr i} {
  set x0 [expr {$core_x0 + $i * $column}]
  set x1 [expr {$x0 + $channel}]
  create_blockage -region [list $x0 $low_y $x1 [expr {$low_y + $link_height}]] -soft
  create_blockage -region [list $x0 $high_y $x1 [expr {$high_y + $link_height}]] -soft
}

# PINS
proc place_edge {ports edge layer from to} {
  global die_y1 site_width
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      south { set location [list [snap $position $site_width] 0] }
      north { set location [list [snap $position $site_width] $die_y1] }
      west  { set location [list 0 [snap $position 0.42]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.3 1.0} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] {$b getName}]] {
      if {[string match $pattern $bterm] && $bterm ni $names} { lappend names $bterm }
    }
  }
  return $names
}

for {set i 0} {$i < 4} {incr i} {
  set x0 [expr {$core_x0 + $i * $column + $halo}]
  place_edge [ports_like [list link${i}_clk link${i}_rst_n link${i}_valid link${i}_data* link${i}_overflow]] \
    south Metal2 $x0 [expr {$x0 + $channel - 2 * $halo}]
}

set centre_x0 [expr {[lindex $bank_x 1] + $bank_width + $halo}]
set centre_x1 [expr {[lindex $bank_x 2] - $halo}]
set data [ports_like out_data*]
set north [concat [lrange $data 0 31] [ports_like {out_valid core_clk core_rst_n out_ready}] [lrange $data 32 end]]
place_edge $north north Metal2 $centre_x0 $centre_x1

place_edge [ports_like {pulse_*}] west Metal3 $band_y0 [expr {$bank_y - $halo}]
place_edge [ports_like {ring_* test_mode scan_*}] west Metal3 [expr {$core_y0 + $halo}] [expr {$band_y0 - $halo}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 102 "ports without an edge: $unplaced"
}
