# RESETS
# Every reset pin is asynchronous and reaches only synchronisers, so it is bounded and has no hold check.
set resets [get_ports {core_rst_n link0_rst_n link1_rst_n link2_rst_n link3_rst_n ring_rst_n}]
set_max_delay 8.51 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets ;# bounded above, no hold check

# LINK CROSSINGS
for {set i 0} {$i < 4} {incr i} {
  set to_core [get_pins "u_link$i.u_write_pointer_sync.stage*/D u_link$i.u_drop_count_sync.stage*/D u_link$i.u_drop_parity_sync.stage*/D"]
  set to_link_data [get_pins "u_link$i.u_read_pointer_sync.stage*/D"]
  set to_link_reset [get_pins "u_link$i.u_core_reset_sync.stage*/RESET_B u_link$i.u_hold_reset_sync.stage*/RESET_B"]

  # Gray write pointer, Gray drop count and drop parity flag into two-flop synchronisers on core_clk.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks link${i}_clk] -to $to_core
  set_false_path -hold -from [get_clocks link${i}_clk] -to $to_core ;# bounded above, no hold check

  # Gray read pointer into a two-flop synchroniser on the link clock.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to $to_link_data
  set_false_path -hold -from [get_clocks core_clk] -to $to_link_data ;# bounded above, no hold check

  # Core reset and BIST hold assert the link-side reset synchronisers asynchronously.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to $to_link_reset
  set_false_path -hold -from [get_clocks core_clk] -to $to_link_reset ;# bounded above, no hold check
}

# RING CROSSINGS
set to_core [get_pins {u_registers.u_req_sync.stage*/D}]
set to_ring [get_pins {u_ring.u_ack_sync.stage*/D u_ring.u_core_reset_sync.stage*/D}]
set ring_held [get_cells {u_ring.req_write* u_ring.req_addr* u_ring.req_wdata*}]
set core_held [get_cells {u_registers.ack_rdata* u_registers.ack_status*}]

# Request into a two-flop synchroniser on core_clk.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core ;# bounded above, no hold check

# Acknowledge and core-in-reset into two-flop synchronisers on ring_clk.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to $to_ring
set_false_path -hold -from [get_clocks core_clk] -to $to_ring ;# bounded above, no hold check

# Write, address and data are held from before the request rises until the acknowledge
# is seen, so the core samples them only after the synchronised request.
set_max_delay 8.51 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk] ;# bounded above, no hold check

# Read data and status are held from before the acknowledge rises until the request falls.
set_max_delay 8.51 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk] ;# bounded above, no hold check
