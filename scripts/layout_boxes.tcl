read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# DIE AND INSTANCES
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[expr {[$master isBlock] ? "macro" : "cell"}] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
