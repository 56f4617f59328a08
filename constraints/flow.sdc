set mode func
set constraints [expr {[info exists ::env(MALANGA_CONSTRAINTS)] ? $::env(MALANGA_CONSTRAINTS) : "constraints"}]

source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# STATIC TEST CONTROLS
# The sign-off modes hold test_mode and scan_en by case analysis. The flow leaves them free,
# because under case analysis the placer gives their nets no buffer tree and the scan data
# paths no hold repair. Being static, they start no timed path here.
set_false_path -from [get_ports {test_mode scan_en}]
