# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MALANGA_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
