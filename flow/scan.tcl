# SCAN REPLACEMENT
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace
# crashes on IHP once the grid exists. The chains are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Only scan flops (those with a scan data pin) take scan_en. The clock gates also have
# an SCE pin, which stays on test_mode.
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
    incr flops
  }
}
utl::info FLW 110 "scan flops: $flops, enables tied to scan_en"

# After scan_replace the loaded exceptions point at flops that no longer exist, and the
# SDC that the stage writes from memory loses their -from and -to lists. The stage
# writes the project's constraints instead, to be read afresh by the next stage.
proc orfs_write_sdc {file} {
  file copy -force $::env(MALANGA_SDC) $file
}
