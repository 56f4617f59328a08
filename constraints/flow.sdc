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

# DATA TRANSITION
# The flow repairs data nets to 1.0 ns of transition at the slow corner (about an eighth of
# the core clock's period) rather than the library's 2.507 ns. Run R33b left the capture
# register of a link's SRAM driving 0.287 pF at 1.80 ns, and a buf_1 after it 0.304 pF at
# 1.71 ns, inside the library's limit, so that no repair before the ECO stage touched them;
# they took 3.3 ns of the window check's path. Sign-off judges the library's limits.
set_max_transition 1.0 [current_design]
