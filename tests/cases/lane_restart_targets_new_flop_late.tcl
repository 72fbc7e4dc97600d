# Deliberate bad input for the target report on release 1.3's layout: the clock wire to the second
# stage of receive lane 2's reset acknowledge synchronizer given 60 ps, which takes the insertion of the
# lane's new flops past the lane's 120 ps limit
# Expect: rx2 new flops insertion ps

set clock_pin [get_pins {g_rx_lane[2].u_rx_lane.u_reset_ack_sync.sync_second$_DFF_P_/CLK}]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] \
  -to $clock_pin 60
