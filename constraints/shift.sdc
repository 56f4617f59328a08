set mode shift
set constraints [expr {[info exists ::env(MALANGA_CONSTRAINTS)] ? $::env(MALANGA_CONSTRAINTS) : "constraints"}]

source $constraints/clocks.sdc

# CASE ANALYSIS
# Test mode on: clock gates open and the reset synchronisers pass their pins through.
set_case_analysis 1 [get_ports test_mode]

# Scan enable on: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: resets held inactive, so no flop clears while a chain shifts.
set_case_analysis 1 [get_ports {core_rst_n link0_rst_n link1_rst_n link2_rst_n link3_rst_n ring_rst_n}]

source $constraints/ports.sdc
source $constraints/crossings.sdc
