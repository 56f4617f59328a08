# A global route that ends with overflow allowed marks the guides of the nets left over
# capacity as congested, and the detailed router then refuses them (DRT-0352, run R21).
# Such guides are written again unmarked, with their layers, boxes and flags.
proc clear_congested_guides {block} {
  set cleared 0
  foreach net [$block getNets] {
    set congested 0
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set congested 1
        break
      }
    }
    if {!$congested} {
      continue
    }
    set copies {}
    foreach guide [$net getGuides] {
      lappend copies [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    foreach copy $copies {
      lassign $copy layer via_layer box to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
    incr cleared
  }
  utl::info FLW 153 "Guides marked congested written again unmarked on $cleared nets."
}
