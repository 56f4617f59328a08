set mode func
set constraints [expr {[info exists ::env(MALANGA_CONSTRAINTS)] ? $::env(MALANGA_CONSTRAINTS) : "constraints"}]

source $constraints/clocks.sdc

# CASE ANALYSIS
# Test mode off: clock gates and reset synchronisers work normally.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: every SRAM on its functional port.
set_case_analysis 0 [get_pins {*/A_BIST_EN *u_buffer_*/B_BIST_EN}]

source $constraints/ports.sdc
source $constraints/crossings.sdc
