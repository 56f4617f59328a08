# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link*_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc budget {clock input output inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}

# Shift mode times every port at 40% of the 40 ns shift period.
proc limit {ns} {
  global mode
  return [expr {$mode eq "shift" ? 16.0 : $ns}]
}

# LINK INTERFACES
for {set i 0} {$i < 4} {incr i} {
  budget link${i}_clk [limit 6.4] [limit 6.4] [list link${i}_valid link${i}_data*] link${i}_overflow
}

# PULSE MARKERS AND OUTPUT
budget core_clk [limit 4.7] [limit 3.8] {pulse_valid pulse_time* pulse_id* out_ready} {out_valid out_data*}

# REGISTER RING
budget ring_clk [limit 25.0] [limit 25.0] {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}

# SCAN AND TEST
# Chains 0 to 10 run on core_clk, 11 to 14 on link0_clk to link3_clk, 15 on ring_clk.
set chain_clock [concat [lrepeat 11 core_clk] link0_clk link1_clk link2_clk link3_clk ring_clk]
for {set k 0} {$k < 16} {incr k} {
  set clock [lindex $chain_clock $k]
  set share [expr {0.4 * [get_property [get_clocks $clock] period]}]
  budget $clock $share $share "scan_in\[$k\]" "scan_out\[$k\]"
}
budget core_clk [expr {0.4 * [get_property [get_clocks core_clk] period]}] 0.0 {test_mode scan_en} {}

# RESETS
# Resets arrive with their own clock's edge. Outside shift mode the crossings file bounds them.
budget core_clk [limit 0.0] 0.0 core_rst_n {}
budget ring_clk [limit 0.0] 0.0 ring_rst_n {}
for {set i 0} {$i < 4} {incr i} {
  budget link${i}_clk [limit 0.0] 0.0 link${i}_rst_n {}
}
