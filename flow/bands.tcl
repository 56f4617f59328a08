# The upper row of link SRAMs splits the link band (south) from the core band (north).
# Returns its bottom and top edge and its halo above, in database units.
proc link_sram_row {block} {
  set row_bottom 0
  set row_top 0
  set halo 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $row_top} {
      set row_top [$box yMax]
      set row_bottom [$box yMin]
      set halo [[$inst getHalo] yMax]
    }
  }
  return [list $row_bottom $row_top $halo]
}
