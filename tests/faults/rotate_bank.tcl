# deliberate test bug: table bank 2 turned to MY in the globally placed database
set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/ihp-sg13g2/malanga_tof/base/3_3_place_gp.odb"}]
read_db $odb
set bank [[ord::get_db_block] findInst {u_table.gen_bank\[2\].u_sram.u_sram}]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM
write_db $odb
