source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MALANGA_ECO_FROM).odb
read_sdc $::env(MALANGA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# EDITS
if {[info exists ::env(MALANGA_ECO_EDITS)]} {
  source $::env(MALANGA_ECO_EDITS)
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(MALANGA_ECO_FROM)_eco.odb
